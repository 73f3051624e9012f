Whole run of make signoff on commit fffddba, stopped by a full disk
===================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` ran on a fresh clone of
commit fffddba, which mends the metal patch's reset buffer that failed run ``signoff-h1``,
beside the locked limits, with an empty build folder and an empty ``HOME``. A CI trial on 3
threads shared the machine for its first 44 minutes. After 6,749 s the machine's disk was full
(the build folders of earlier runs and trials were still on it), and the run ended with 36
passed and 8 failed.

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
   * - the base's 19 steps, from ``gds-rmc_lane`` to ``xcheck-final``
     - pass; every rebuilt base equals its digest; ``rmc_lane`` and ``rmc_estimator`` SIGNOFF
       PASS, ``rmc_top`` SIGNOFF OPEN on ir alone, with the figures of ``signoff-h1``
   * - the ECO's 14 steps, from ``eco-lane`` to ``targets-final-eco``
     - pass; ``rmc_lane_eco`` SIGNOFF PASS, ``rmc_top_eco`` SIGNOFF OPEN on frozen and ir alone,
       with the figures of ``signoff-h1``
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``
     - pass
   * - ``signoff-rmc_lane_metal``
     - failed: the gate simulation's compile, the power and the constraints checks stopped on
       'No space left on device'
   * - ``metal-top`` and every later step
     - failed without running, on the full disk

The mended revised top therefore has no whole sign-off run. Sign-off's slack and electrical
groups alone pass on it in the working build folder (run record ``signoff-h1``).
