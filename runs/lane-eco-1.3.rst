Lane ECO on release 1.3's lane
==============================

The widened blocker mask (*Revised lane: widened blocker mask*) was brought again into the
routed lane of release 1.3, whose base carries spare cells, by ``make eco-lane`` in a trial
folder whose base layouts are identical to those of the release runs (the routed DEF of each
level has the same MD5). Run ``lane-eco-2``; commits 1a01bb9, e3741cc and 59566e3.

Comparison
----------

The stage's first comparison, of the frozen and the patched lane's synthesised netlists,
stopped there in release 1.3's first release run: on this machine the equivalence checker
stops at the first frame that differs and leaves most points undecided (``tools/``, ECO
comparison on this machine). The points now come from the open tools
(``scripts/eco_points.py``): both netlists are cut open at their registers, clock gates and
macros, Yosys builds a miter with one output a point, and ABC sweeps it and solves every
output that is left. On these netlists it lists 831 of 5,404 points, every point decided,
in about 50 s; the 829 points that the checker's log names are among them, and the checker's
own sweep counts "831 compare points seem to differ". Release 1.2's run found 830 points on
the lane without spares. The checker still runs beside it for the witnesses that its report
keeps.

Patch
-----

The patch converged in two rounds, as in release 1.2 (4 points still differed after the
first): 578 endpoints rewired, 215 flops and three clock gates added, 35 registers and gates
removed, 1,151 cells of the new netlist copied in. The routed netlist was proved equal to the
patched RTL, with ``scan_en`` held at 0 and the scan outputs left out, and the 12 chains
shifted a pattern end to end.

Lines from the record (``build/eco/lane/eco_report.txt``)::

    added 1738, removed 1081, resized 0, moved 0
    rerouted 1252 of 25049, new 1796, removed 1139
    215 new flops stitched, each after its nearest chain flop, or before it where that flop
      ends its chain: chain 3 +39, chain 4 +39, chain 7 +19, chain 9 +39, chain 10 +39, chain 11 +40
    scan chains of rmc_lane: 3672 flops on 12 chains, limit 380
    before 51.74%, after 52.06%, limit 53%
    PASS  pins: names, nets, layers and shapes (653 pins, 0 differ)
    PASS  macros: names, places, orientations (9 macros in the frozen lane, 0 differ)
    PASS  placement: only new and resized cells moved (0 other cells moved)

Every spare cell of the base stays in the ECO lane, unused: the ECO is its own design and not
a metal revision, so its new cells are placed, not taken from the spares.

What failed on the way
----------------------

* The patch counted the twelve spare flops as registers that the new synthesis lacks and
  removed them (47 removals, 12 of them spares). Spare cells are now no endpoint of the patch
  (``--spares`` of ``scripts/eco_patch.py``), and the patch rounds' netlist copies leave them
  out as the placed lane's proof does.
* The first layout (``lane-eco-2a``) failed sign-off's port skew: 62.6 ps at SS and 48.0 ps at
  TT (limit 47.05 ps), at ``u_rows.g_held[6].slot_value[9]`` and two more, all new flops that
  had become the last flop of their chain. A chain's last flop drives a scan output, which
  makes it a port register in the functional mode, and these new flops arrived 63 ps before
  the registers' mean. A new flop now goes in before a chain's last flop instead of after it,
  so every chain still ends on a frozen flop; port skew then read 19.4 ps at SS
  (``lane-eco-2b``, sign-off's clocks group alone).
* With the spares kept, a new flop's nearest chain flop lay on a chain net that timing repair
  had split with an inverter, and the chain tracing stopped there. It now follows inverters as
  well as buffers.

Timing of the stage's own sessions
----------------------------------

The stage's own timing reads each database with its extracted SPEF and the lane's SDC, one
session a mode and corner. Setup falls from +21.2 to +10.1 ps; at the patch's own endpoints
setup is +98.6 ps and hold +5.0 ps. It counts the 50 ps output hold of the SDC at the ports
and reads the frozen lane's ports short by 1.4 ps and the ECO lane's by 10.7 ps (38 endpoints,
``out_bin[16]`` the worst), where sign-off passes them (+4.9 ps, below); only sign-off's reading
is used to judge hold at the ports.

Sign-off
--------

``rmc_lane_eco`` was judged by a whole run of the command with ``--record`` in the trial
folder, whose code equals commit 59566e3 (run ``eco-s1``; excerpt in
``runs/signoff/rmc_lane_eco.txt``): SIGNOFF PASS, its [frozen] check included.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO lane of 1.2 (``signoff-c6``)
     - ECO lane of 1.3 (``eco-s1``)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed cells; cells added, removed, resized, frozen cells moved
     - 22,426; 1,870, 1,060, 0, 0
     - 22,360 (168 spares); 1,738, 1,081, 0, 0
   * - utilization
     - 52.10%
     - 52.06% (limit 53%)
   * - setup at SS / hold at FF
     - +16.1 / +6.4 ps
     - +16.5 / +4.9 ps
   * - port skew at SS / clock skew
     - 
     - 15.3 / 96.3 ps
   * - power on the workload at TT
     - 39.76 mW
     - 39.71 mW
   * - static drop
     - 
     - 0.38%
   * - mutants, all / control
     - 
     - 29 of 30 / 19 of 20
   * - lines / branches covered
     - 
     - 99.6% / 99.4%

The clock skew of the ECO lane reads 96.3 ps against the base lane's 38.8. Its cause was
found on the ECO lane of release run ``signoff-e1`` (the same layout as ``eco-s1``), from the
``sink`` arrivals of sign-off's timing at SS (3,672 clock pins, mean 350.9 ps, 302.8 to
399.1 ps), each traced up the tree in the routed netlist. It lies where the stage hangs the
new clock loads on the frozen tree:

* The three new clock gates (``u_rows.g_held[6]``, ``u_rows.u_first_gate``,
  ``u_rows.u_lead_gate``) hang through one added ``BUFx6f`` on ``clknet_2_0__f_clk``, a net
  two buffer levels above the leaves that feed the frozen slots' gates (``g_held[5]``'s gate
  sits below ``clkbuf_3_0__f_clk``, ``clkbuf_leaf_4_clk`` and ``clkbuf_leaf_9_clk``). Their
  163 registers arrive at 302.8 to 321.4 ps, up to 48 ps before the mean.
* The 32 new ``u_output.u_convolver.lead_bin`` registers hang on two added ``BUFx6f`` (20 and
  12 loads) on the root net of the window gate's subtree, beside that subtree's own leaf
  buffers, and arrive at 394.1 to 399.1 ps. The added load makes the whole subtree about
  20 ps later than in the base; its latest frozen register, ``window_blocker[0]``, moves from
  351.1 to 389.5 ps.

The 3,457 registers that both lanes have arrive 1.6 to 38.5 ps later than in the base, 7.7 ps
on average. Without the three gates' registers, the new ``lead_bin`` registers and the 14
``window_blocker`` registers (209 in all) the spread is 47.3 ps. The port registers lie within 15.3 ps of their mean, which is port
skew, the limited figure; setup and hold pass. Clock skew is a figure, not a
limit, and the stage's clock attachment (new gates on leaf-level nets, new registers on the
leaf buffers of their gate's subtree) was not changed for it.
Release 1.2's run did not record the ECO lane's skew, drop, mutants or coverage in this form.
