Lane without noise cures, first whole sign-off
==============================================

The router's noise cures were turned off for every level (they buffer every net over a
hardened block), and the lane's outputs now hold 50 ps after the mean clock arrival so
that the top needs fewer hold buffers. The lane routed with no violation at 51.8%, and its
first whole sign-off run failed on four checks.

::

    FAIL  structure  fail constant_output: 32 constant outputs not listed ... row_data[128] ...
    FAIL  ir         fail drop/VDD: 1.0694 % (at most 1), 7.49 mV at clkbuf_leaf_7_clk (148.338, 78.57)
    FAIL  mutants    fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record     runs/signoff.csv has no row for rmc_lane

Setup was +16.5 ps at SS and hold +9.7 ps at FF. The drop was read fed over all 17 M6
pins, before the feed points of the top's M7 straps were given. Fixes: the constant row
bits of slot 4 are listed under [[allow]] with their reason, the M5 straps were brought to
2.7 um (``lane-r12``), the misaligned case was extended for the mutants, and the runs
record their figures.
