make signoff from a clean clone of ddf4cd0
==========================================

The same target after ``wrap`` and ``full_scale`` were extended to catch two surviving
mutants. It passed 17 of 17 steps in 44 minutes, with the same verdicts and the same
recorded figures as ``signoff-c2``, so ``signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants (all, control)
   * - ``rmc_lane``
     - 99.5%, 99.3%
     - 28 of 30, 19 of 20
   * - ``rmc_estimator``
     - 98.1%, 95.5%
     - 26 of 30, 20 of 20
   * - ``rmc_top``
     - 98.8%, 97.0%
     - 27 of 30, 20 of 20

Estimator mutant 21 still survives (argued in *Verification*).
