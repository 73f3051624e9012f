Top with the stronger M8 and M9 mesh, whole sign-off
====================================================

M8 and M9 straps stand 20 um apart and 2 um wide (the widest that pdngen takes, PDN-0107
refused 3.2 um on M8), and each strap's first bump is 12.5 um from its end. The project's
solve of the grid (``make top-ir``) reads 1.29% (VDD) and 0.93% (VSS). The whole run took 74
minutes, 61 of them in DRC over 356 windows.

::

    FAIL  clocks  fail port_skew/func/SS/clk: 0.047925 ns (at most 0.04705), u_status.out_bin[81]
                  at 0.4339, mean 0.4818; 14 of 548 port registers over
    FAIL  ir      fail drop/VDD: 8.8083 % (at most 1.5), 61.7 mV at u_lane0 [open: tool: ...]
    FAIL  drc     fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' ...
    SIGNOFF FAIL rmc_top (not signed off): 26 passed; failed: drc, clocks; open: ir

The three items are in ``signoff/pending``. The DRC markers lie inside the lanes at the
pin edges of the east SRAMs of buffer pairs 2 and 3, which the lane's sampled run missed.
Setup was +40.1 ps at SS and hold +4.0 ps at FF; coverage, mutants, the levels and the
goals passed.
