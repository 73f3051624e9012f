CI trials of release 1.4
========================

Each trial ran ``.ci/run`` on a clean clone with an empty ``HOME``, beside other runs.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Steps (s)
   * - 7a7c567
     - 59 passed, 2 failed: ``check-rmc_estimator`` and ``targets-final``, the estimator's
       new ``seq_*`` pins without a side in its target file (mended in c9af27c)
     - 1,934
   * - 24b9f83
     - stopped after ``flat-timing`` failed (hold -0.7 ps at FF, see ``top-p1``)
     - not kept
   * - a5622e0
     - 61 passed, 0 failed
     - 1,813
   * - a235cd0
     - 61 passed, 0 failed
     - not summed
   * - 476ac2e
     - 61 passed, 0 failed (28 min 21 s, beside the ECO's sign-off chain of ``signoff-g1``)
     - 1,700
