CI trials of release 1.5
========================

Each trial ran the test command's steps (``make ci``) on a clean clone with an empty ``HOME``
and ``TMPDIR=/tmp``, as ``.ci/run`` does, but on 3 threads instead of 8, because a whole
``make signoff`` ran beside it on the rest of the machine.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Steps (s)
   * - 77a251d
     - 62 passed, 1 failed: ``test-gate``, whose copy of the project left out
       ``tests/status_halves``, which the Makefile now includes (mended in de03719; the step
       alone then passed, 7 of 7)
     - 2,286
   * - fffddba
     - 63 passed, 0 failed (43 min 38 s, beside run ``signoff-h2``)
     - 2,617

The commits after fffddba change documents, run records, ``runs/signoff.csv`` and the
sign-off excerpts only. ``.ci/run`` itself, with its 8 threads, was not run this release
before the landing.
