make signoff from a clean clone of 5f95e4b
==========================================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 5f95e4b, with the command
on 12 cores and the flow on 8. It built every level of the frozen design (``lane-r14``,
``est-r5``, ``top-r24``) and of the ECO (``lane-eco-4`` and the ECO's top) from the committed
sources, ran the command on each configuration, then the project's checks, timing after
routing against sign-off at every level, flat timing of both designs, both hand-off sets and
the ECO's targets. All 32 steps passed in 107 minutes, while two CI trials shared the machine.
``runs/signoff.csv`` holds the recorded figures, and excerpts of the command's output are
under ``runs/signoff/``. The DEF files of every frozen level equal those of the layouts that
runs ``lane-p2``, ``est-p1`` and ``top-p2`` judged, and of the stopped runs ``signoff-q8`` and
``signoff-q9``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Power (mW)
     - Setup SS / hold FF (ps)
     - IR drop
     - Lines, branches
     - Mutants (all, control)
   * - ``rmc_lane``
     - PASS
     - 39.52 (goal 45.0)
     - +17.9 / +7.9
     - 0.33%
     - 99.5%, 99.3%
     - 28 of 30, 19 of 20
   * - ``rmc_estimator``
     - PASS
     - 6.12 (goal 12.0)
     - +34.1 / +6.8
     - 0.17%
     - 98.1%, 95.5%
     - 28 of 30, 20 of 20
   * - ``rmc_top``
     - OPEN (``ir``, tool)
     - 166.68 (goal 195.0), own cells 2.48 (goal 3.0)
     - +126.5 / +1.1
     - 5.44%, pending
     - 98.8%, 97.0%
     - 28 of 30, 20 of 20
   * - ``rmc_lane_eco``
     - PASS
     - 39.76 (goal 45.0)
     - +16.1 / +6.4
     - 0.37%
     - 99.6%, 99.4%
     - 29 of 30, 19 of 20
   * - ``rmc_top_eco``
     - OPEN (``frozen``, ``ir``, tool)
     - 167.63 (goal 195.0), own cells 2.48 (goal 3.0)
     - +126.5 / +1.1
     - 5.47%, pending
     - 98.9%, 97.1%
     - 28 of 30, 20 of 20

The project's checks: ``make top-ir`` read 0.78% (VDD) and 0.57% (VSS) on the top's grid, at
most 1.11% with a lane's own drop; ``make top-ir-eco`` 0.79% and 0.57%, at most 1.15%. Flat
timing of both designs read +33.7 ps of setup at SS (inside the estimator) and +1.1 ps of hold
at FF in functional mode, and passed in shift mode. Timing after routing read the flow better
than sign-off by at most 0.27 ps at every level. ``make targets-final`` and
``targets-final-eco`` passed every target (whole design 133,518 cells, 8.2% SLVT; with the
ECO's lanes 136,090, 8.6%). The scan shift simulation, the four-state reset check, the ECO
top's GDS check and its bad input, and both hand-off sets passed.

The lane's and the ECO lane's control draws count the lane's row-link bench (extra bench);
the command leaves it out at ``--release``. The top's and the ECO top's IR items and the ECO
top's [frozen] item were tried again and stand as release 1.1's tool rows.
