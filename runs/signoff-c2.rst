make signoff from a clean clone of 7f9a98d
==========================================

The deciding whole run, with the IR row back. It passed 17 of 17 steps in 50 minutes:
the lane (9 min) and the estimator (9 min) SIGNOFF PASS, the top (27 min) SIGNOFF OPEN on
its IR tool item, then targets, feed points, the grid solve, flat timing, scan shift and
the four-state checks. The excerpts are in ``signoff/`` and the figures in
``signoff.csv``, which equal those of ``signoff-c1``.

::

    SIGNOFF PASS rmc_lane: 27 passed
    SIGNOFF PASS rmc_estimator: 27 passed
    SIGNOFF OPEN rmc_top (not signed off): 28 passed; open: ir
    17 passed, 0 failed
