Whole run of make signoff on commit 35b7acd: release 1.3
========================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=15`` was run on a fresh clone of commit
35b7acd, with an empty ``HOME``, an empty build folder, the flow on 8 threads and the
command on 15 cores, with nothing else running on the machine. It ran every step from synthesis
to the metal revision's hand-off, end to end, in 2 h 13 min of steps (8,007 s; 2 h 14 min from
start to end). The tally: 44 passed, 0 failed. This run is release 1.3.

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``
     - pass
     - 83, 81, 9, 16, 113
   * - ``check-base``
     - pass: every rebuilt base equals its digest in ``signoff/base`` (lane 82,742 instances,
       estimator 70,958, top 119,871, fill included)
     - 24
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS
     - 449, 447
   * - ``signoff-rmc_top``
     - SIGNOFF OPEN, on ir alone (release 1.1's tool row ``rmc_top:ir``)
     - 1,462
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass
     - 196, 17, 3, 28, 83, 1 to 2 each, 3, 1
   * - ``eco-lane``, ``eco-designs``, ``eco-top-gds``, ``check-eco-top``,
       ``test-check-eco-top``
     - pass (the ECO's comparison of every point, its proof, its record)
     - 234, 0, 21, 23, 25
   * - ``signoff-rmc_lane_eco``
     - SIGNOFF PASS, its [frozen] check included
     - 507
   * - ``signoff-rmc_top_eco``
     - SIGNOFF OPEN, on frozen and ir alone (release 1.1's tool rows ``rmc_top_eco:frozen`` and
       ``rmc_top_eco:ir``); ``levels`` passes
     - 1,535
   * - ``route-timing-rmc_lane_eco``, ``route-timing-rmc_top_eco``, ``flat-timing-eco``,
       ``top-ir-eco``, ``handoff``, ``handoff-eco``, ``targets-final-eco``
     - pass
     - 65, 31, 83, 30, 34, 34, 16
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``
     - pass; no base layer differs
     - 46, 13, 43
   * - ``signoff-rmc_lane_metal``
     - SIGNOFF PASS, [frozen] with ``base_layers`` included
     - 481
   * - ``metal-top``, ``metal-timing-rmc_top``
     - pass; no base layer differs
     - 74, 8
   * - ``signoff-rmc_top_metal``
     - SIGNOFF OPEN, on ir alone (tool row ``rmc_top_metal:ir``), [frozen] with
       ``base_layers`` passed
     - 1,529
   * - ``flat-timing-metal``, ``targets-final-metal``, ``top-ir-metal``, ``handoff-metal``
     - pass
     - 72, 18, 27, 39

Against ``signoff-d1`` (3 h 41 min without the ECO's sign-offs) the run was quicker because
it had the machine to itself and the command 15 cores: the top's DRC, the longest check, ended
within 1,458 s of the top's run against 4,073 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
     - ``rmc_lane_eco``
     - ``rmc_top_eco``
     - ``rmc_lane_metal``
     - ``rmc_top_metal``
   * - verdict
     - PASS
     - PASS
     - OPEN (ir)
     - PASS
     - OPEN (frozen, ir)
     - PASS
     - OPEN (ir)
   * - setup at SS / hold at FF (ps)
     - +21.0 / +6.7
     - +42.8 / +7.9
     - +107.9 / +1.3
     - +16.5 / +4.9
     - +107.9 / +1.3
     - +20.7 / +7.0
     - +59.1 / +0.9
   * - port skew at SS / clock skew (ps)
     - 17.4 / 38.8
     - 9.6 / 16.0
     - 29.8 / 64.0
     - 15.3 / 96.3
     - 29.8 / 64.0
     - 17.4 / 38.8
     - 30.3 / 64.5
   * - placed cells; utilization
     - 21,703; 51.74%
     - 32,890; 50.06%
     - 12,011
     - 22,360; 52.06%
     - 12,011
     - 21,703; 51.74%
     - 12,011
   * - power on the workload at TT (mW)
     - 39.46
     - 6.13
     - 166.64, own cells 2.66
     - 39.71
     - 167.62, own cells 2.66
     - 39.46
     - 166.64, own cells 2.66
   * - static drop, VDD (command)
     - 0.34%
     - 0.17%
     - 5.33% (tool item)
     - 0.38%
     - 5.36% (tool item)
     - 0.34%
     - 5.33% (tool item)
   * - mutants, all and control (of 30 and 20)
     - 29 and 19
     - 28 and 20
     - 28 and 20
     - 29 and 19
     - 28 and 20
     - 30 and 19
     - 28 and 20
   * - lines / branches covered
     - 99.5 / 99.3%
     - 98.1 / 95.5%
     - 98.8 / 97.0%
     - 99.6 / 99.4%
     - 98.9 / 97.1%
     - 99.5 / 99.3%
     - 98.7 / 96.8%

Every figure of the base and of the metal revision equals ``signoff-d1``'s,
which read the same layouts (the base check passed in both runs), except the lane's mutants,
29 of 30 here against 28 there. The estimator's port skew reads 9.6 ps at SS; the 11.0 ps
given for it in record ``signoff-d1`` is this layout's reading at FF (11.04 ps), the largest
of its three corners, where the other levels' figures are at SS. The ECO's figures equal those of the trial runs ``eco-s1``
and ``eco-s2`` (run record ``lane-eco-1.3``), and its top's ``levels`` check, which failed in
``eco-s2`` for want of an estimator run in that folder, passes here.

The project's own checks in the same run:

* flat timing, functional mode, setup at SS and hold at FF: base +39.9 / +1.4 ps, ECO
  +36.6 / +1.4 ps, metal revision +21.3 / +0.9 ps; the shift mode passes in each;
* targets of the routed top (``targets-final``, ``-eco``, ``-metal``): 49 passed, 0 failed in
  each;
* the top's grid, the stand-in of the IR tool rows: base and metal revision 0.781% (VDD) and
  0.566% (VSS) at a landing, and at most 1.125% (VDD) and 0.888% (VSS) with the partition's
  own drop, both at ``u_lane0``; the ECO 0.786% and 0.570%, and 1.162% and 0.922%; against
  1.5% and 2.5%;
* timing after routing, the flow beside sign-off on sign-off's 20 worst endpoints: the flow
  at most 0.35 ps better at the base's levels, 0.11 ps in the ECO's lane and 0.09 ps in the
  ECO's top, against 2 ps;
* the metal stage: no base layer differs at either level; its timing before and after at the
  top, setup +68.7 to +59.9 ps at SS, as in ``signoff-d1``;
* hand-off sets of the base, the ECO and the metal revision: 33 files each, every partition
  cell in the top equal to its own GDS.

The excerpts in ``runs/signoff/`` and the rows of ``runs/signoff.csv`` come from this run;
of the rows only the ECO top's changed, the others being equal to those of earlier runs.
