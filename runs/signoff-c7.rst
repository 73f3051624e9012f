Release run of release 1.3
==========================

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit 38c4473, with the
flow on 8 threads and the command on 12 cores, while a CI trial shared the machine for its
first hour. It built every level from synthesis to GDS (``lane-r16``, ``est-r6``,
``top-r26``), checked each rebuilt base against its committed digest, ran the command on each
level, the project's checks, the ECO's steps, the hand-off, and the metal revision's stage on
the lane. It was stopped after 36 steps and 124 minutes of steps, as the revised lane's
sign-off began, because the rest would not have ended before the landing. An earlier run of
a4076b6 was stopped after its base check, when the revision of the top was found to miss
setup (run record ``metal-1.3``).

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``
     - pass
   * - ``check-base``
     - pass: every rebuilt base equals its digest in ``signoff/base``
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS (1,109 s and 973 s)
   * - ``signoff-rmc_top``
     - SIGNOFF FAIL on ir alone (5.33% VDD, 5.43% VSS at the lanes' pin centres); every other
       check passed (3,612 s)
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass
   * - ``eco-lane`` and the 12 steps of the ECO that read it
     - FAIL: the ECO's first comparison leaves points undecided on this machine
       (``tools/``, ECO comparison on this machine); ``eco-designs`` passes
   * - ``handoff``
     - pass
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``
     - pass
   * - ``signoff-rmc_lane_metal`` and the rest of the revision
     - not run here: stopped

The top's IR failure is release 1.1's tool item: its row had been taken out of
``signoff/pending`` after an ``--only timing,layout`` run (``top-s1``) read 0.37% and the
command said that nothing failed under the row, but such a run counts no partition's current.
The row is back (commit f7713a1), with this run's figures; with it the top's verdict would be
OPEN, which this run does not show. ``make top-ir`` stands in: the top's grid 0.78% (VDD) and
0.57% (VSS) against 1.5%, and at most 1.13% (VDD, at ``u_lane0``) and 0.89% (VSS) with a
partition's own drop against 2.5% (corrected from run ``signoff-e1`` on the same layouts; this
record first gave 0.86% for VDD, the second-largest partition's line).

The revised lane's and the revised top's layouts are identical to those of the trial folder in
which their sign-off runs were made (the lane's routed DEF, the base top's and the base lane's
have the same MD5 in both), so their figures in the README come from those runs,
``metal-s1`` and ``metal-s2``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
   * - setup at SS / hold at FF (ps)
     - +21.0 / +6.7
     - +42.8 / +7.9
     - +107.9 / +1.3
   * - port skew at SS / clock skew (ps)
     - 17.4 / 38.8
     - 11.0 / 16.0
     - 29.8 / 64.0
   * - power on the workload at TT (mW)
     - 39.46
     - 6.13
     - 166.64, own cells 2.66
   * - static drop (command)
     - 0.34%
     - 0.17%
     - 5.43% (tool item)
   * - placed cells, of them spares
     - 21,703, 168
     - 32,890, 112
     - 12,011, 252
   * - mutants, all and control
     - 28 and 19 of 30 and 20 (27 and 18 by the top's bench alone)
     - 28 and 20
     - 28 and 20
   * - lines and branches covered
     - 99.5% and 99.3%
     - 98.1% and 95.5%
     - 98.8% and 97.0%

Flat timing of the top: setup +39.9 ps at SS, hold +1.4 ps at FF. Timing after routing: the
flow reads no endpoint more than 0.35 ps better than sign-off. The whole design has 131,713
placed cells, 8.2% SLVT. The excerpts are in ``runs/signoff/``.

Release 1.2 against 1.3
-----------------------

Release 1.2's figures are those of ``signoff-c6``; release 1.3's of this run, and of
``metal-s1`` for the revised lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane 1.2
     - lane 1.3
     - estimator 1.2
     - estimator 1.3
     - top 1.2
     - top 1.3
   * - placed cells (spares)
     - 22,203
     - 21,703 (168)
     - 32,496
     - 32,890 (112)
     - 12,210
     - 12,011 (252)
   * - cell area (um2)
     - 3,280.3
     - 3,236.5
     - 4,652.5
     - 4,680.1
     - 1,892.9
     - 1,949.4
   * - utilization
     - 51.9%
     - 51.7%
     - 49.8%
     - 50.1%
     - 
     - 
   * - setup / hold (ps)
     - +17.9 / +7.9
     - +21.0 / +6.7
     - +34.1 / +6.8
     - +42.8 / +7.9
     - +126.5 / +1.1
     - +107.9 / +1.3
   * - port skew / clock skew (ps)
     - 35.9 / 55.2
     - 17.4 / 38.8
     - 12.7 / not recorded
     - 11.0 / 16.0
     - 36.0 / 74.4
     - 29.8 / 64.0
   * - power (mW)
     - 39.52
     - 39.46
     - 6.12
     - 6.13
     - 166.68 (own 2.48)
     - 166.64 (own 2.66)
   * - static drop
     - 0.33%
     - 0.34%
     - 0.17%
     - 0.17%
     - grid 0.78% / 0.57%
     - grid 0.78% / 0.57%

The revised lane (``metal-s1``) reads the base lane's figures but setup +20.7 ps and hold
+7.0 ps. The estimator's 1.2 port skew is from run record ``skew-1.3``.
