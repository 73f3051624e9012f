Top with hold repaired on the routed layout
===========================================

Layout ``top-r21`` had 7,242 hold buffers, and the endpoints that they led to held by
13.5 ps to 175.6 ps at FF (median 79.0 ps), so most of them were not needed. The
paths were read class by class before changing anything (``flow/scripts/hold_report.tcl``, at FF with
the sign-off run's parasitics and its reference register for the port budgets).

Causes
------

* Row stations (3,718 buffers). A sampled path from ``u_lane0/row_data[240]`` to
  ``u_row_station0.upper_slots[80]`` had seven hold buffers and held by 144.9 ps at FF. The
  lane's clock pin is reached at 110.1 ps and its clock-to-output is 262.8 ps, against the
  station register's clock at 348.0 ps: without the buffers the path holds by 11.9 ps in
  sign-off and by 22.6 ps with wires estimated from placement. The global route's repair saw
  these paths up to 50.9 ps short (its first iteration, ``u_row_station0.estimator_tag[1]``),
  so its estimates of the partitions' outputs and the stations' gated branches, not the
  tree, were wrong. The tree was left as it was.
* Global route's repair ran on after every path met its margin: from its iteration 12
  (2,751 buffers) to its buffer limit (4,533) it could not lift one scan input,
  ``u_config.lane_threshold[24]/SI``, from 7.6 ps to the 10 ps margin.
* Input ports (2,597 buffers). Layout mode asked 60 ps more hold of every input, because
  the flow's repairs and sign-off picked reference registers 60 to 75 ps apart.

Fix
---

Hold is now repaired at the top once the layout is routed (``flow/scripts/hold_route.tcl``,
``ROUTE_HOLD`` in the Makefile), in a session of the fast corner alone, on parasitics
extracted from the routed layout, with the constraints read after extraction so that the
port budgets count from the register nearest the mean arrival at that corner, as in
sign-off. New buffers are placed with every other cell held and their nets routed again.
Before routing, the tree's repair keeps no hold margin and the global route's does no hold
repair (``flow/rmc_top/config.mk``), and layout mode asks nothing more of the inputs
(``constraints/rmc_top.sdc``).

The stage's margin is 15 ps. With 3 ps (the first try of this run) the stage read 13.0 ps
on ``u_status.end_rows_q[80]`` to ``u_sequencer.next_tag_q[1]/SI`` and sign-off 0.5 ps: the
sign-off's extraction puts more capacitance on the clock nets (about 11% on
``clknet_1_0_0_clk``), so the capture clock came 21.7 ps later there. Hold inside the
partitions reads 4 to 6 ps worse flat than alone, and top paths read the same flat and
alone, so flat timing asks no more.

::

    hold_route: before: worst hold -40.2 ps
    hold_route: 359 buffers added on 718 nets
    hold_route: after: worst hold 15.1 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r21``
     - ``top-r22``
   * - Hold buffers
     - 7,242
     - 1,837
   * - lane outputs to row stations
     - 3,718
     - 7
   * - input ports to the sequencer and the top's own registers
     - 2,597
     - 1,409
   * - lane outputs to the status word
     - 182
     - 64
   * - between the top's own registers
     - 302
     - 316
   * - other (logic to output ports, logic to registers)
     - 443
     - 41
   * - Repaired endpoints' hold slack at FF, min / median / max (ps)
     - 13.5 / 79.0 / 175.6
     - 2.3 / 22.4 / 56.9
   * - Top's placed cells (without taps)
     - 18,634
     - 13,217
   * - Whole design's placed cells
     - 136,642
     - 131,225
   * - Setup at SS, sign-off (ps)
     - +35.4
     - +163.7
   * - Hold at FF, sign-off (ps)
     - +9.4
     - +2.3
   * - Port skew at SS, sign-off (ps, window 47.05)
     - 34.5
     - 25.3
   * - Flat timing, func: setup SS / hold FF (ps)
     - +25.5 / +9.3
     - +32.8 / +4.9

The sign-off figures of ``top-r22`` are from ``--only`` runs of the timing and slack groups;
the whole sign-off run of this layout is ``signoff-c4``. The repaired endpoints' slack uses the
sign-off run's reference register (``chain_in[4]`` at FF in ``top-r22``,
``u_sequencer.lane_sos[3]`` in ``top-r21``).

What remains
------------

The 1,409 buffers on the input ports to the sequencer are the need of the specification's
input hold budget of 0 ps: the port registers sit within 25 ps of the mean clock arrival,
and an input's own buffer and wire give less than the register's hold and the 8 ps of
uncertainty. At 131,225 cells the whole design stays 10% above the planned 119,000,
which *Sizing* now explains.
