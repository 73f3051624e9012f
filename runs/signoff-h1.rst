Whole run of make signoff on commit 77a251d
===========================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` ran on a fresh clone of
commit 77a251d beside the locked limits, with an empty build folder and an empty ``HOME``,
from synthesis of every level to the metal revision's hand-off, end to end, in 2 h 19 min
(8,352 s). A CI trial on 3 threads shared the machine for its first 38 minutes. The tally:
43 passed, 1 failed. The failure was the revised top's electrical check, mended in commit
fffddba, so this run is not release 1.5; run ``signoff-h2`` repeats it on the mended commit.

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``, ``check-base``
     - pass; every rebuilt base equals its digest in ``signoff/base``
     - 67, 79, 8, 14, 125, 27
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS
     - 447, 443
   * - ``signoff-rmc_top``
     - SIGNOFF OPEN on ir alone (tool row ``rmc_top:ir``); ``levels`` passes on the partitions'
       runs of this make run
     - 1,504
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass (flat setup +40.1 ps at SS, hold +3.6 ps at FF; the top's grid 0.783% and 0.567%;
       the flow at most 0.10 ps better than sign-off)
     - 187, 19, 4, 10, 77, 1 to 2, 3, 1
   * - ``eco-lane``, ``eco-designs``, ``eco-top-gds``, ``check-eco-top``,
       ``test-check-eco-top``
     - pass
     - 333, 0, 17, 21, 21
   * - ``signoff-rmc_lane_eco``
     - SIGNOFF PASS
     - 573
   * - ``signoff-rmc_top_eco``
     - SIGNOFF OPEN on frozen and ir alone (tool rows)
     - 1,566
   * - ``route-timing-rmc_lane_eco``, ``route-timing-rmc_top_eco``, ``flat-timing-eco``,
       ``top-ir-eco``, ``handoff``, ``handoff-eco``, ``targets-final-eco``
     - pass (flat setup +40.1 ps, hold +5.2 ps)
     - 60, 32, 80, 11, 35, 34, 17
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``
     - pass
     - 42, 10, 58
   * - ``signoff-rmc_lane_metal``
     - SIGNOFF PASS
     - 543
   * - ``metal-top``, ``metal-timing-rmc_top``
     - pass (the stage's setup +40.6 ps at SS)
     - 76, 9
   * - ``signoff-rmc_top_metal``
     - SIGNOFF FAIL on electrical; open: ir (tool row). Three pins over the slew limit at SS,
       the worst ``spare_config3_2/A`` at 0.423 ns against 0.32 ns, and one at TT and FF
     - 1,644
   * - ``flat-timing-metal``, ``targets-final-metal``, ``top-ir-metal``, ``handoff-metal``
     - pass (flat setup +40.1 ps, hold +3.7 ps)
     - 77, 20, 12, 41

Cause and fix
-------------

The three pins are the reset inverters of the staged registers of lanes 0 to 2. The patch's
reset buffer, a spare ``OR2x2`` by the reset register between the estimator and lane 1,
drove all four staged registers' inverters; with the spares taken by position, lanes 0 to 2's
stand by the write term, 75 to 150 um north of it. The stage's own timing reads slack only, so
it did not show the slew. The mended script takes a second ``OR2x2`` by the write term for
those three (run record ``metal-1.5``). Sign-off's slack and electrical groups alone on the
mended patch, in the working build folder, pass: setup +41.8 ps, no pin over the limit.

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
     - PASS
     - +14.6 / +2.0
     - 17.4 / 31.5
     - 39.55
     - 51.78%, 0.29%
     - 100 / 100%, 29 and 19
   * - ``rmc_estimator``
     - PASS
     - +41.0 / +9.1
     - 8.3 / 14.9
     - 6.48
     - 50.94%, 0.20%
     - 98.2 / 95.8%, 29 and 20
   * - ``rmc_top``
     - OPEN (ir)
     - +59.3 / +5.2
     - 24.7 / 70.3
     - 167.18, own 2.52
     - -, 5.44% (tool row)
     - 99.1 / 97.4%, 27 and 18
   * - ``rmc_lane_eco``
     - PASS
     - +11.0 / +3.0
     - 18.6 / 69.9
     - 39.80
     - 52.14%, 0.30%
     - 100 / 100%, 29 and 19
   * - ``rmc_top_eco``
     - OPEN (frozen, ir)
     - +59.3 / +5.2
     - 24.7 / 70.3
     - 168.21, own 2.52
     - -, 5.48% (tool row)
     - 99.1 / 97.4%, 27 and 18
   * - ``rmc_lane_metal``
     - PASS
     - +14.6 / +2.0
     - 17.4 / 31.5
     - 39.55
     - 51.78%, 0.29%
     - 100 / 100%, 30 and 19
   * - ``rmc_top_metal``
     - FAIL (electrical), ir open
     - +41.7 / +5.2
     - 25.4 / 70.3
     - 167.19, own 2.52
     - -, 5.44% (tool row)
     - 98.9 / 97.2%, 27 and 18

Mutants that survive: the top's 3, 25, 30, 91 and 108 (the ECO's top 107 for 108), the
estimator's 29, the lane's 22 and 92, and the ECO lane's 18 and 91. The estimator's 29 sets bit
3 of the constant 20 (``6'd20``, bit 3 already 0), so it changes nothing; the others are those
of run ``signoff-g1``. The ECO lane's 18 loads the row builder's start context
(``context_tag``, ``context_enable_off``, ``context_late``) in every cycle instead of at a
taken start. The delay line that feeds it holds the latest start's tag and flags, whether the
start was taken or dropped, and each end that reads the context, a symbol's last row or its
cut, comes before a later start's entry reaches the end of the line, or in the cycle of that
cut, when the register still holds the symbol's own values; a dropped symbol's end reads its
own entry. So no end changes, by reasoning on the RTL only.
