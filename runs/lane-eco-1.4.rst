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
sign-off's reference register for the port budgets (``u_buffer.word[16]``). The rounds'
Makefile function takes the folder, the constraints, the margin and the cells that the
repair may use as arguments; the top's rounds are unchanged.

Trials
------

Each trial ran ``make eco-lane`` in the working build folder, then sign-off's timing group
alone (``signoff run signoff/LEVEL.toml --only timing``) on the revised lane and on the ECO's
top with it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Round at FF
     - ``rmc_lane_eco`` setup / hold
     - ``rmc_top_eco``
   * - none (run ``signoff-f1``)
     - -
     - +11.0 / -0.024 ps
     - passes
   * - margin 2 ps, the flow's delay cells freed as at the top
     - 38 ends short, worst -14.9 ps; 38 ``HB1xp67``, 34 of them between a port buffer and
       its output port
     - +11.0 / +6.4 ps
     - in run ``signoff-g1``'s first pass: setup -61.8 ps (``u_lane0/out_bin[16]`` to the
       status store) and 24 pins over the slew limit at SS (0.531 ns at ``rebuffer3444/A``):
       the delay cells drove the top's long wires from the lane's ports
   * - the same, each port pad then put ahead of its port buffer
     - as above
     - -160.7 ps / +6.8 ps: a delay cell costs 179 ps at SS there
     - setup +128.2 ps, hold +5.3 ps, no electrical violation (the lane's ports now failed
       instead)
   * - margin -13 ps, the flow's buffers only (committed)
     - 2 ends short (``out_bin[18]``, ``out_bin[29]``); 2 ``BUFx2``
     - +11.0 / +3.0 ps
     - setup +153.0 ps, hold +5.3 ps, no electrical violation

The margin. On the patch's extraction the round reads the output ports' hold 14.9 ps worse
than sign-off's timer does, alike on the five worst ports (``out_bin[18]``, ``[29]``,
``[31]``, ``[11]`` and ``[9]``: -14.9 to -10.3 ps against -0.024 to +4.6 ps). On
``out_bin[18]`` the round takes the reference register's clock at 210.8 ps less 14.3 ps of
common path, where sign-off takes it at 181.6 ps with none: the router's timer takes a port
delay against its reference register's late clock arrival for output hold, where sign-off's
takes the early one (*Team tools*, Place and route). A margin of -13 ps
here is 2 ps against sign-off. The worst ends that are not ports read 4.6 ps and more in
sign-off, so the negative margin leaves none of them short.

Result: 1,822 cells added and 1,069 removed, 1,264 nets rerouted, utilization 52.14%; the
stage's frozen items all pass as before. The whole sign-off of the revised lane and of the
ECO's top is in run record ``signoff-g1``.
