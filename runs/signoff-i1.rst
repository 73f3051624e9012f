Whole run of make signoff on commit 1bcb05d, stopped after the ECO's lane
=========================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` ran on a fresh clone of
commit 1bcb05d (release 1.6's tag rules and metal script) beside the locked limits, with an empty
build folder and an empty ``HOME``. A CI trial on 3 threads shared the machine. The run was
stopped by hand after ``signoff-rmc_lane_eco``, 75 minutes in, once ``signoff-rmc_top`` had
failed, to free the cores for the mend; the ECO's top and the metal revision were not signed off
in it.

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``, ``check-base``
     - pass; every rebuilt base equals its digest in ``signoff/base``
     - 68, 73, 10 and 14, 137, 33
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS (lane setup +14.6 ps, hold +2.0 ps; estimator +43.5 ps and +8.1 ps, 6.45 mW,
       mutants 29 of 30 and 20 of 20)
     - 501, 430
   * - ``signoff-rmc_top``
     - SIGNOFF FAIL on ``goals``: the top's own cells 3.394 mW on the workload at TT against
       3.0 mW; IR open on its tool row; every other group passes (setup +53.7 ps, hold +4.6 ps,
       port skew 20.6 ps, the whole block 168.02 mW, mutants 27 of 30 and 18 of 20)
     - 1,504
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass (flat setup +43.4 ps at SS, hold +4.3 ps at FF; the top's grid 0.784% and 0.569%)
     - 194, 17, 4, 10, 89, 1 to 3, 4, 2
   * - ``eco-lane``, ``eco-designs``, ``eco-top-gds``, ``check-eco-top``,
       ``test-check-eco-top``
     - pass
     - 346, 0, 18, 22, 22
   * - ``signoff-rmc_lane_eco``
     - SIGNOFF PASS (setup +11.0 ps, hold +3.0 ps)
     - 505
   * - ``signoff-rmc_top_eco`` and the rest
     - not run (stopped)
     -

The top's own power rose from 2.52 mW in release 1.5 (run ``signoff-h1``) to 3.394 mW. The
command's power report by instance gives 1.519 mW in the clock tree, and about 0.09 mW in each
of the status block's new arrays of counts (64 flops each), 0.06 mW in each lane view of 48
flops and 0.057 mW in the idle counts: the new registers of the status block took the clock in
every cycle. Commit 24d77b7 clocks them only in cycles that can change them, with the reset,
which gives 2.857 mW in sign-off's power group alone on its layout, with the bench unchanged.

Level runs on commit 24d77b7
----------------------------

After the mend the top and the ECO's top were laid out again in the working build folder and
signed off level by level (``signoff run signoff/LEVEL.toml``, a folder of its own each), beside
a CI trial. Both are judged with the lane and estimator of ``signoff-i1``, whose bases are
unchanged.

* ``rmc_top``: 28 groups pass, DRC (3,850 s), LVS, mutants (26 of 30 and 18 of 20) and goals
  (the top's own cells 2.857 mW) among them; setup +46.3 ps, hold +5.2 ps, port skew 35.4 ps,
  clock skew 57.9 ps. ``levels`` fails because no partition's run of the same make run stands
  beside it, and ``record`` because its figures are compared with release 1.5's recorded ones;
  both belong to a whole run. Its IR group passed only for lack of the partitions' runs, so the
  tool row stands.
* ``rmc_top_eco``: every group that had finished when the release landed passed, ``frozen`` open
  on its tool row; its DRC had not finished and is not counted.
* ``rmc_top_metal``: not run; the metal script does not close on this top (run record
  ``metal-1.6``).

