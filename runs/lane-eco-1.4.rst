Hold after routing in the lane ECO: release 1.4
===============================================

Run ``signoff-f1`` failed ``rmc_lane_eco`` on sign-off's slack check alone: output
``out_bin[18]`` missed hold at FF by 0.024 ps. Its path runs from the convolver's output
register through an inverter that the ECO put after it and the port buffer. The patch's own
hold repair left it because it reads the ports on estimated wires against the budgets' mean
clock arrival: there the port's setup read a few ps short, and a hold buffer would have taken
setup that sign-off reads as +207 ps.

Change
------

The ECO stage now runs the top's hold rounds after routing (*Floorplan and clocking*, Hold
after routing) on its routed patch, before the final report: one round at FF and one at SS,
each on the parasitics extracted from the patch's DEF as sign-off extracts them, and with
sign-off's reference register for the port budgets (``u_buffer.word[16]``). The margin is
2 ps (``ECO_ROUTE_HOLD_MARGIN``). The rounds' Makefile function takes the folder, the
constraints and the margin as arguments; the top's rounds are unchanged.

Result
------

``make eco-lane`` in the working build folder, then ``signoff run signoff/rmc_lane_eco.toml
--only timing -j 6`` on its layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff-f1``)
     - After
   * - Round at FF: ends short of the margin, worst
     - -
     - 38, -14.9 ps; 38 ``HB1xp67`` added
   * - Round at SS
     - -
     - none short (worst +12.7 ps)
   * - Stage's own hold after the patch (FF)
     - -17.5 ps, 38 failing
     - +3.6 ps, none failing
   * - Stage's own setup after the patch (SS)
     - -14.0 ps (``scan_out[7]``)
     - -14.0 ps (``scan_out[7]``)
   * - Sign-off timing: setup at SS, hold at FF
     - +11.0 ps, -0.024 ps
     - +11.0 ps, +6.4 ps
   * - Cells added, nets rerouted, utilization
     - 1,820, 1,262, 52.14%
     - 1,858, 1,300, 52.15%

The extracted round read the port's hold 15 ps worse than sign-off's timer did (-14.9 ps
against -0.024 ps, the same reference register and the same margin of the budgets); the
cause was not looked into, and the 38 buffers are more than sign-off needed. The frozen
items of the stage's record all pass as before (only new cells placed, pins, macros, supply
wiring and taps unchanged). The whole sign-off of the revised lane is in run record
``signoff-g1``.
