CI trials of release 1.6
========================

``make ci THREADS=3`` ran in clean clones with an empty ``HOME`` and a build folder of their own,
as the test command does.

.. list-table::
   :header-rows: 1

   * - Commit
     - Beside
     - Result
     - Time (s)
   * - 1bcb05d
     - run ``signoff-i1``
     - 63 of 63 passed
     - 2,947
   * - 24d77b7
     - the level sign-offs of ``rmc_top`` and ``rmc_top_eco``
     - 63 of 63 passed
     - 4,046

The commits after 24d77b7 change documents, run records and pictures only. Neither trial ran
``.ci/run`` with its own thread count.
