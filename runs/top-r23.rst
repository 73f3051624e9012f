Timing after routing against sign-off
=====================================

Layout ``top-r22`` repaired the top's hold after routing with a 15 ps margin, and sign-off
still read only +2.3 ps at FF. The margin had been set because the capture clock of one path
came 21.7 ps later in sign-off than in the repair. The two readings were compared step by
step on the same routed layout before changing anything.

Cause
-----

Two faults lay in the flow's session after routing, and neither was in the layout.

* The router's ``extract_parasitics`` does not hand its result to the timer. Until
  ``write_spef`` and ``read_spef`` bring it in, timing keeps what it had, and after
  ``read_db`` that is no wire at all (``LPN-0014``). The repair of ``top-r22`` therefore
  timed the routed top on pin loads alone, and its "after" reading (+15.1 ps) was on
  estimates of the new nets only.
* The router's extraction engine reads other capacitances than sign-off's from the same DEF
  and rules. OpenROAD's extraction of the top's DEF, with the platform's cut resistances,
  equals the SPEF that the command's own run wrote, net for net (``scripts/spef_compare.py``:
  0.00% on every total, ground, coupling and resistance sum).

Total capacitance of the router's extraction against sign-off's, per net of more than 0.5 fF
(the top is ``top-r22``, the partitions ``lane-r13`` and ``est-r3``):

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Median
     - 10% / 90%
     - Extremes
     - Clock nets, sum
   * - ``rmc_top``
     - 8,622
     - +7.5%
     - -2.2% / +21.1%
     - -22.6% / +60.9%
     - +6.1% (root ``clknet_0_clk`` 49.4 fF against 53.2 fF)
   * - ``rmc_lane``
     - 7,763
     - +8.6%
     - +1.3% / +17.6%
     - -24.0% / +53.9%
     - +10.9%
   * - ``rmc_estimator``
     - 8,671
     - +9.9%
     - +3.3% / +18.6%
     - -18.1% / +58.9%
     - +13.2%

None of the router's extraction options changes a net's total (``-coupling_threshold``,
``-cc_model``, ``-context_depth``, ``-exact``, ``-pairs``, ``-lef_res``, and
``set_extraction_version`` on each of its older engines); they move only the split between
ground and coupling. Resistance agrees within 2%.

Fix
---

* Every routed layout is extracted from its DEF by OpenROAD with the platform's rules and
  cut resistances (``flow/scripts/extract.tcl``), and that SPEF replaces the final
  report's. Views, flat timing, hand-off and the ECO all read it.
* The top's hold is repaired only after routing (none at the tree or at global route), one
  round at FF and one at SS, each in a session of its own on a fresh extraction of the
  routed layout (``flow/scripts/hold_route.tcl``). The constraints are read after the
  parasitics and the parasitics again after them, as sign-off does, so the ports' loads
  reach the timer.
* The router's timer places the port budgets' reference differently from sign-off's (below),
  so each session names the register that OpenROAD picks at that corner
  (``flow/scripts/port_reference.tcl``). The lane's and the estimator's constraints take the
  same name when it is given, as the top's already did.
* The repair pads only the ends that miss its margin. By default the router's repair also
  pads ends that meet it: at a 3 ps margin it added 1,645 buffers for 103 failing ends, and
  108 with that off.
* The repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the platform bars
  elsewhere (*Floorplan and clocking*, Hold after routing). All 585 of its cells are delay
  cells, and the router left no violation.
* The margin is 1 ps, derived in *Floorplan and clocking*.

::

    hold_route: fast: before: worst hold -51.1 ps
    hold_route: fast: 585 buffers added on 989 nets
    hold_route: slow: before: worst hold 3.0 ps
    hold_route: slow: 0 buffers added on 0 nets

The flow's sub-make now runs one job: under ``make -j2`` the flow's own targets for routing,
fill and the routed database ran side by side, and the copy of the database ran before fill
had written it.

Endpoints, the flow beside sign-off
-----------------------------------

``make route-timing`` times each routed level in the flow's own session at SS for setup
and FF for hold, in functional mode, on the final SPEF, and sets the 20 worst endpoints of
sign-off's run beside the flow's slack for them (``scripts/timing_compare.py``). It fails
where the flow reads an endpoint better than sign-off by more than 2 ps, since that is a miss
that the flow would not repair. The figures are from ``--only`` runs of the slack check on
``lane-r13``, ``est-r3`` and ``top-r23``; the release run repeats them (*Layout runs*).

.. list-table::
   :header-rows: 1

   * - Level, check
     - Router's extraction: largest difference, flow better by at most
     - Now: largest difference, flow better by at most
   * - ``rmc_lane`` setup SS
     - 3.84 ps, 1.92 ps
     - 0.13 ps, 0.04 ps
   * - ``rmc_lane`` hold FF
     - 1.96 ps, 1.96 ps
     - 0.05 ps, 0.05 ps
   * - ``rmc_estimator`` setup SS
     - 10.61 ps, 0.00 ps
     - 2.94 ps, 0.00 ps
   * - ``rmc_estimator`` hold FF
     - 1.93 ps, 1.93 ps
     - 0.05 ps, 0.05 ps
   * - ``rmc_top`` setup SS
     - not run (``top-r22`` rebuilt)
     - 53.69 ps, 0.36 ps
   * - ``rmc_top`` hold FF
     - sign-off 2.3 ps where the repair had read 15.1 ps
     - 0.07 ps, 0.07 ps (1.21 ps both)

The residue over 2 ps is all on the flow's side, so it repairs more than it must there and
misses nothing:

* Port paths. For a port delay given against a reference register, the router's timer
  takes the reference's arrival on the other edge of the derates from sign-off's (the late
  one for output hold, the early one for output setup). The lane's outputs read up to
  20.8 ps worse for hold (``row_eos``: -6.85 ps in the flow, +13.88 ps in sign-off), the
  estimator's up to 29 ps worse for setup, and the top's ``scan_out`` ports 53.7 ps worse for
  setup.
* A conditional arc. On ``AO32x1`` the router's timer takes another arc of the input than
  OpenSTA does, 2.85 ps slower at SS (``u_accum.sum_re_q[26]`` of the estimator, 42.07 ps
  against 45.01 ps).

No partition's flow was changed, since no table shows a miss that sign-off sees and the
flow does not.

Input ports
-----------

Of the 585 delay cells, 439 lie between the input ports and the symbol sequencer's
registers and 37 between the scan inputs and the top's chain registers. A sample at FF:

.. list-table::
   :header-rows: 1

   * - Port to register
     - Register's clock after the reference (ps)
     - Hold + uncertainty (ps)
     - Port buffer and wire (ps)
     - Delay cells
     - Slack (ps)
   * - ``ant1_pilot[7]`` to ``u_sequencer.pilot_q[39]``
     - 44.2
     - 14.3
     - 12.9
     - ``HB3xp67``, ``HB2xp67`` (53.2)
     - 7.6
   * - ``ant2_sos`` to ``u_sequencer.sos_q[2]``
     - 43.0
     - 13.4
     - 18.1
     - ``HB4xp67`` (44.4)
     - 6.0
   * - ``ant3_valid`` to ``u_sequencer.valid_q[3]``
     - 24.7
     - 8.3
     - 69.4 (a long wire)
     - none
     - 36.4
   * - ``rst_n`` to ``u_reset.reset_n``
     - 24.5
     - 15.1
     - 18.3
     - ``HB2xp67`` (25.4)
     - 4.2

The reference is the register nearest the mean clock arrival of all port registers
(``u_kernel_station.out_payload[51]`` at FF, 252.7 ps). The sequencer stands in the west
side channel behind nine buffers of the tree (the reference behind eight and a clock gate),
and its registers are clocked 25 to 45 ps after the reference, which is inside the port skew window (26.2 ps at SS against
47.05 ps) but is hold that the input path must give. The port's own buffer and a short wire
give 13 to 18 ps, so each input needs about 20 to 46 ps more. A delay cell gives 15 to 44 ps
at FF where a ``BUFx2`` gives 11 ps, so delay cells are the right means: 439 of them here,
against 994 cells in the same class at a first try of this run that still repaired hold at
the clock tree, where the bar held. Clocking the sequencer's registers earlier on the tree would move the same need onto the paths that they launch into the lanes,
whose input budgets count from the lanes' own mean, so it was not tried. The input budget and
the port skew window stay as the specification has them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r22``
     - ``top-r23``
   * - Hold buffers and delay cells
     - 1,837
     - 585
   * - input ports to the sequencer and the top's own registers
     - 1,409
     - 477
   * - lane outputs to row stations
     - 7
     - 0
   * - lane outputs to the status word
     - 64
     - 0
   * - between the top's own registers
     - 316
     - 91
   * - other (logic to registers)
     - 41
     - 17
   * - Repaired endpoints' hold slack at FF, min / median / max (ps)
     - 2.3 / 22.4 / 56.9
     - 3.2 / 10.2 / 16.2
   * - Top's placed cells (without taps)
     - 13,253
     - 11,912
   * - Whole design's placed cells
     - 131,261
     - 129,920
   * - Setup at SS, sign-off (ps)
     - +163.7
     - +137.0
   * - Hold at FF, sign-off (ps)
     - +2.3
     - +1.2
   * - Port skew at SS, sign-off (ps, window 47.05)
     - 25.3
     - 26.2
   * - Flat timing, func: setup SS / hold FF (ps)
     - +32.8 / +4.9
     - +39.6 / +1.2 (setup inside the lanes, hold at the top's own paths)
   * - Flat timing of the ECO top, func: hold FF at the top's own paths (ps)
     - +3.1
     - +1.2

The cell counts are those of ``make targets-final`` (``top-r22`` from run ``signoff-c4``).
Setup at the top fell from +163.7 ps to +137.0 ps because the delay cells, unlike the
buffers, sit on paths that the slow corner also reads; it is still the largest margin of any
level. The figures of ``top-r23`` are from ``--only`` runs of the slack, clocks and electrical
checks, which passed, and from the flow's own targets; the whole sign-off run of this layout
is in *Layout runs*.

Trials on the way
-----------------

Each trial rebuilt the top on the new extraction and was judged by ``--only`` runs of the
command's slack and clocks checks (``signoff-q7`` in *Layout runs*). The first failed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Hold cells
     - Sign-off hold (ps)
   * - ``top-r23-t1``
     - extraction as sign-off's, repair after routing at FF only, 3 ps margin, repair at the
       tree kept
     - 2,920 (1,645 after routing)
     - +12.3 (the repair padded ends that already met)
   * - ``top-r23-t2``
     - failing ends only
     - 1,383 (108 after routing)
     - FAIL, -4.1 at SS (``scan_in[50]`` to ``chain_in[50]``), which no FF round sees
   * - ``top-r23-t3``
     - a round at SS after the FF round
     - 1,385
     - +3.1
   * - ``top-r23-t4``
     - no hold repair at the tree
     - 598
     - +3.4
   * - ``top-r23-t5``
     - margin 1 ps (derived)
     - 585
     - +1.2
   * - ``top-r23``
     - the flow's bar applied in the repair, delay cells freed by name (``t5`` had taken them
       with no bar at all); other delay cells chosen on a few paths
     - 585
     - +1.2

What remains
------------

Setup and hold at the lane and the estimator are unchanged, and their layouts are the same
DEFs as before; only their SPEFs and views now come from the new extraction. The router's
timer still reads port paths and ``AO32x1`` pessimistically, as listed above.
