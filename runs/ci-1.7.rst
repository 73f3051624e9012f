Test command on release 1.7
===========================

``make ci THREADS=3`` ran in fresh clones with an empty ``HOME``, beside the whole sign-off run
``signoff-j1`` and each other, not through ``.ci/run`` at its own thread count.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
   * - ddc7714
     - 61 of 63 steps passed. ``status-halves-bench`` and ``test-status-halves-bench`` failed: the
       status halves testbench gave random tags to the lanes' starts, so a lane held three tags,
       and the status block's new assertion (no lane holds more than two) stopped both runs at
       cycles 27,053 and 23,178
     - 2,946 s
   * - 33cdeeb
     - 63 of 63 steps passed, with the testbench giving a full lane's start its own tag as the
       top's sequencer does
     - 3,504 s
