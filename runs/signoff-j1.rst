Whole run of make signoff on commit ddc7714
===========================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` ran on a fresh clone of
commit ddc7714 (release 1.7's tags held by a lane, its cases and the metal revision's new top
script) beside the locked limits, with an empty build folder and an empty ``HOME``. Two CI
trials on 3 threads shared the machine for most of it. The run took 6,958 s (1 h 56 min) and passed 43 of its 44 steps; it failed
``flat-timing-metal`` on the metal revision's one setup miss.

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``, ``check-base``
     - pass; every rebuilt base equals its digest in ``signoff/base``
     - 48, 48, 5 and 10, 86, 19
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS (lane setup +14.6 ps, hold +2.0 ps, 39.55 mW, mutants 29 of 30 and 19 of 20;
       estimator +43.5 ps and +8.1 ps, 6.45 mW, mutants 29 of 30 and 20 of 20)
     - 378, 344
   * - ``signoff-rmc_top``
     - SIGNOFF OPEN on its IR tool row alone (5.342% VDD and 5.445% VSS at the lanes' pin
       centres); setup +89.2 ps at SS, hold +5.3 ps at FF, port skew 35.0 ps, clock skew
       65.1 ps, the top's own cells 2.855 mW and the block 167.48 mW on the workload at TT,
       mutants 26 of 30 and 18 of 20, the levels check passing on the partitions' runs
     - 1,309
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass (the flow at most 0.09 ps better than sign-off on its 20 worst endpoints; flat
       setup +43.4 ps at SS, hold +3.1 ps at FF; the top's grid 0.783% and 0.568%, at most
       1.078% with a partition's own drop)
     - 121, 11, 2, 7, 54, 0 to 1, 2, 0
   * - ``eco-lane``, ``eco-designs``, ``eco-top-gds``, ``check-eco-top``,
       ``test-check-eco-top``
     - pass
     - 303, 1, 11, 15, 15
   * - ``signoff-rmc_lane_eco``
     - SIGNOFF PASS (setup +11.0 ps, hold +3.0 ps, 39.80 mW)
     - 368
   * - ``signoff-rmc_top_eco``
     - SIGNOFF OPEN on its tool rows (frozen, ir) alone: setup +84.9 ps, hold +5.3 ps, mutants
       27 of 30 and 18 of 20
     - 1,254
   * - ``route-timing-*_eco``, ``flat-timing-eco``, ``top-ir-eco``, ``handoff``,
       ``handoff-eco`` and the ECO's targets
     - pass (flat +43.4 ps and +5.3 ps; the grid 0.788% and 0.571%)
     - 40, 22, 54, 9, 23
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``, ``signoff-rmc_lane_metal``
     - pass; SIGNOFF PASS
     - 28, 5, 123, 374
   * - ``metal-top``, ``metal-timing-rmc_top``
     - pass; the stage reads setup -26.0 ps at SS on the ``cfg_error`` flag's D, every other
       path of the patch met, hold +4.3 ps
     - 51, 6
   * - ``signoff-rmc_top_metal``
     - SIGNOFF OPEN on ``slack`` (setup -25.9 ps at SS, ``u_sequencer.valid_q[0]`` to the
       ``cfg_error`` flag's D, one of 10,549 endpoints, on its pending row) and its IR tool row;
       electrical, hold, DRC, LVS and the other groups pass
     - 1,633
   * - ``flat-timing-metal``
     - FAIL: setup -26.0 ps at SS on the same path, hold +4.3 ps; fast corner and shift mode pass
     - 68
   * - ``targets-final-metal``, ``top-ir-metal``, ``handoff-metal``
     - pass
     - 17, 15, 41

Every surviving mutant of the top is one of release 1.6's: the estimator's 4, 25 and 108, the
lane's 30 and the status block's 31 and 91. The excerpts of each level's sign-off are in
``runs/signoff``, and the figures in ``runs/signoff.csv``.
