Lane with supply vias kept clear of the SRAM pins
=================================================

The top's run of ``top-r19`` found 54 markers of rule M4.S.2 inside the lanes. Each lay
between the end of a signal wire on an SRAM's pin, 56 nm inside the macro's pin edge, and
the M4 pad of an M4 to M5 supply via 38 nm further in, where one of the lane's M5 straps
crossed the SRAM's supply bars right at that edge. The SRAM's LEF has its supply bars
begin 24 nm from its pins, so any strap that lands within about 0.1 um of the pin edge
does this. It happened at the pin edges of two of the eight buffer SRAMs, and a third strap
stood 60 nm clear.

After the grid is built, ``scripts/pdn_pin_clearance.tcl`` now takes out every supply via
with a pad within 0.12 um of a block's signal pin on the pad's layer: 300 vias along
three pin edges in the lane, none in the estimator or the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-r12``
     - ``lane-r13``
   * - setup at SS, sign-off
     - +14.5 ps
     - +11.6 ps
   * - hold at FF, sign-off
     - +7.9 ps
     - +9.9 ps
   * - drop
     - 0.48%
     - 0.48%
   * - utilization
     - 51.8%
     - 51.7%
   * - M4.S.2 markers in the top's run
     - 54 (``top-r19``)
     - none (``top-r21``)

The lane's whole run from a clean checkout ended SIGNOFF PASS in 9 minutes on 12 cores.
Its DRC again drew 70 of the 350 windows. A one-off pass of the flow's deck over all 350
windows of the lane's wiring, outside the project, found markers only in rules that stock
blocks break too (*Layout runs*, Whole run from a clean checkout).
