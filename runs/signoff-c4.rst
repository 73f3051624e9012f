make signoff from a clean clone of 69ce8c0
==========================================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone, with the command on 12 cores.
It built every level of the frozen design (``lane-r13``, ``est-r3``, ``top-r22``) and the
ECO (``lane-eco-1`` and the ECO's top) from the committed sources, ran the command on each
configuration, then the project's checks, flat timing of both designs and both hand-off
sets. All 28 steps passed in 95 minutes, and ``runs/signoff.csv`` holds the recorded
figures. Excerpts of the command's output are under ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS / hold FF (ps)
     - IR drop
     - Lines, branches
     - Mutants (all, control)
   * - ``rmc_lane``
     - PASS
     - +11.6 / +9.9
     - 0.48%
     - 99.5%, 99.3%
     - 28 of 30, 19 of 20
   * - ``rmc_estimator``
     - PASS
     - +32.1 / +8.1
     - 0.60%
     - 98.1%, 95.5%
     - 26 of 30, 20 of 20
   * - ``rmc_top``
     - OPEN (``ir``, tool)
     - +163.7 / +2.3
     - 8.97%, pending
     - 98.8%, 97.0%
     - 27 of 30, 20 of 20
   * - ``rmc_lane_eco``
     - PASS
     - +7.2 / +3.9
     - 0.48%
     - 99.6%, 99.4%
     - 26 of 30, 19 of 20
   * - ``rmc_top_eco``
     - OPEN (``frozen`` and ``ir``, tool)
     - +163.7 / +2.3
     - 9.01%, pending
     - 98.9%, 97.1%
     - 26 of 30, 20 of 20

::

    PASS  signoff-rmc_lane              520 s
          SIGNOFF PASS rmc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  signoff-rmc_estimator         577 s
    PASS  signoff-rmc_top              1601 s
          SIGNOFF OPEN rmc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  signoff-rmc_lane_eco          549 s
          SIGNOFF PASS rmc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  signoff-rmc_top_eco          1780 s
          SIGNOFF OPEN rmc_top_eco (not signed off): 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record
    28 passed, 0 failed

Flat timing, func: the frozen top +32.8 ps setup at SS and +4.9 ps hold at FF; the ECO's
top +7.1 ps and +3.1 ps, both inside the lanes. ``make top-ir`` gives the top's grid 1.29%
(VDD) and 0.93% (VSS), and with each partition's own drop at most 1.77% against 2.5%; the
ECO's 1.29%, 0.94% and 1.78%.

The clone was taken before the placement gate's bad-input test was fixed (299938c), which
changes no design file. The DRC of each run drew a fifth of its windows.
