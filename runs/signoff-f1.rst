Sign-off run of the repaired tag rules: release 1.4
===================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=15`` was started on a fresh clone of
commit 7a7c567 with an empty ``HOME`` and an empty build folder, the flow on 8 threads. It
was stopped after the ECO's lane, because the top had failed two checks. The top was mended
(commits a24e617, c15581f, 9d263d7) and the estimator's target file was given its new pins
(c9af27c). In the same clone, pulled to commit a5622e0, the top was built again and every
step that reads the top ran again: the top's sign-off and its checks, the ECO's top and the
metal revision's top, in three chains side by side on 5 threads each, beside a CI trial.
The lanes' and the estimator's layouts are the same at both commits (the rebuilt base
equals its digest), so their first-pass runs stand for their own checks. The tops' levels
checks, though, want the partitions' runs made on the tops' sources, which the first pass's
were not, and they fail on that alone (Second pass below).

First pass, commit 7a7c567
--------------------------

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``, ``check-base``
     - pass
     - 64, 73, 8, 13, 115, 24
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS
     - 393, 515
   * - ``signoff-rmc_top``
     - SIGNOFF FAIL: clocks (port skew 49.0 ps at SS, the limit 47.05, ``u_status.out_bin[53]``
       49 ps before the mean, 9 of 545 port registers over) and goals (the top's own cell power
       3.17 mW, the goal 3.0); open on ir (the tool row ``rmc_top:ir``)
     - 1,408
   * - ``targets-final``
     - fail: ``seq_open`` and ``seq_bin[3:0]`` had no side in the estimator's target file
     - 5
   * - ``route-timing``, ``check-power-sources``, ``top-ir``, ``flat-timing``,
       ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass
     - 178, 3, 10, 75, 1 to 2, 3, 1
   * - ``eco-lane``, ``eco-designs``, ``eco-top-gds``, ``check-eco-top``,
       ``test-check-eco-top``
     - pass
     - 208, 1, 15, 20, 20
   * - ``signoff-rmc_lane_eco``
     - SIGNOFF FAIL on slack alone: output hold at FF, ``out_bin[18]`` -0.024 ps
     - 422

Second pass, commit a5622e0
----------------------------

A first attempt of the second pass, at commit 24b9f83, ran ``signoff-rmc_lane_metal`` to SIGNOFF
PASS (1,189 s, its figures below) before the top was given its wider hold margin. Its
other chains collided in the shared build folder and were stopped; the steps below ran
after the shared steps had been made one at a time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``gds-rmc_top``
     - pass
     - 78
   * - ``check-base``
     - pass
     - 15
   * - ``signoff-rmc_top``
     - SIGNOFF FAIL rmc_top: 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
     - 2,979
   * - ``route-timing``
     - fail
     - 136
   * - ``top-ir``
     - fail
     - 4
   * - ``signoff-rmc_top_metal``
     - SIGNOFF FAIL rmc_top_metal: 26 passed; failed: slack, electrical; open: ir; not applicable: lock, antenna, rebuilt, faults, record
     - 3,015
   * - ``signoff-rmc_top_eco``
     - SIGNOFF FAIL rmc_top_eco: 27 passed; failed: levels; open: frozen; not applicable: lock, antenna, rebuilt, faults, record
     - 2,986
   * - ``flat-timing-metal``
     - fail
     - 96
   * - ``flat-timing-eco``
     - pass
     - 92
   * - ``targets-final-metal``
     - pass
     - 21
   * - ``targets-final-eco``
     - pass
     - 20
   * - ``handoff``
     - pass
     - 42
   * - ``handoff-eco``
     - pass
     - 44
   * - ``handoff-metal``
     - pass
     - 45

``route-timing`` and ``top-ir`` failed because they read the partitions' sign-off reports
while the partitions' runs were being made again in the same folder, to clear the tops'
levels check for a later run; they were not run again in this session. The base top's flat
timing at this commit passed in the collided attempt (setup +31.1 ps at SS, hold +3.0 ps at
FF), after its layout had been built. The metal revision's top fails flat timing and
sign-off's slack by 520 ps at SS, on one path from antenna 0's word registers through three
spares (``spare_stations0_13``, ``spare_sequencer0_11`` and an ``INVx1`` spare with 661 ps of
slew) to the spare flop ``spare_stations1_1``: the stage took the nearest free spares of its
unchanged patch, and on the new top they lie further apart.

The clone had no copy of the locked limits beside it, so the command's lock check was not
applicable in either pass; ``signoff lock`` in the working copy passed.

Causes and fixes
----------------

* Port skew. The status store's output registers came 30 to 58 ps before the mean and the
  sequencer's input registers up to 32 ps after it, where the port clock step's estimate had
  every port register within 20 ps of the mean. Their leaves now aim 40 ps after the mean
  (*Floorplan and clocking*, Clock tree): 31.8 ps.
* The top's own cell power. The eight status records of 448 flops were clocked every cycle.
  Each record now has a clock gate that opens only in a cycle that can change it: 2.47 mW
  before the wider hold margin below.
* Flat hold. With the output registers clocked later, the lanes' outputs into them came
  0.74 ps short in flat timing at FF, where the top's hold repair, on the lanes' views, kept
  1 ps. The repair now keeps 5 ps: flat hold +3.0 ps.
* ``rmc_lane_eco``. The ECO stage's own timer reads the port's setup 4 ps short (sign-off
  reads +207 ps there), so its hold repair left that path; it was not mended in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Port / clock skew (ps)
     - Power (mW)
     - Utilization, IR drop
     - Lines / branches, mutants
   * - ``rmc_lane``
     - not finished
     -
     -
     -
     -
     -
   * - ``rmc_estimator``
     - not finished
     -
     -
     -
     -
     -
   * - ``rmc_top``
     - FAIL
     - +153.0 / +4.7
     - 31.8 / 56.6
     - 8.88, own 2.47
     - -, 0.67%
     - 98.9 / 97.1%, 27 and 18
   * - ``rmc_lane_eco``
     - FAIL
     - +11.0 / -0.0
     - 18.6 / 69.9
     - 39.80
     - 52.1%, 0.30%
     - 99.6 / 99.4%, 29 and 19
   * - ``rmc_top_eco``
     - FAIL
     - +153.0 / +5.3
     - 31.8 / 56.6
     - 8.88, own 2.47
     - -, 0.67%
     - 98.9 / 97.2%, 27 and 18
   * - ``rmc_lane_metal``
     - PASS
     - +14.6 / +2.0
     - 17.4 / 31.5
     - 39.55
     - 51.8%, 0.29%
     - 99.5 / 99.3%, 30 and 19
   * - ``rmc_top_metal``
     - FAIL
     - -519.1 / +4.9
     - 31.6 / 56.6
     - 167.07, own 2.48
     - -, 5.44%
     - 98.8 / 96.9%, 27 and 18

Later reading
-------------

The second pass's top runs were made while the partitions' own runs were being made again in
the same folder, so the command counted no partition's current or power in them: the IR
drop of 0.67% at ``rmc_top`` and ``rmc_top_eco`` and the top's 8.88 mW are the top's own
cells' alone. With the partitions' runs in place, run ``signoff-g1`` reads 5.342% (VDD) and
5.445% (VSS) at the lanes' pin centres and 167.07 mW, as release 1.3 did, and the IR tool rows
of both tops are back on the pending list (run record ``signoff-g1``).
