DRC window draws on the layouts of release 1.4
==============================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on a draw of windows of about 10 um, a
fifth of each die (record ``drc-seeds``); a whole sign-off run draws with seed 1. On the
layouts of run ``signoff-g1``, in its build folder, the drc check ran alone with further
seeds, each with its own output folder, beside other runs::

    signoff run signoff/LEVEL.toml --only drc --seed S -j 3 or 4 --out build/signoff_drc/LEVEL_sS

The windows of each run were placed on the die's grid from the routing cuts in its window
files (``scripts/drc_windows.py``), and counted with the whole run's seed-1 draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows drawn each
     - Windows seen, all seeds
     - Stock markers a run
     - Other markers
     - Time a run (s)
   * - ``rmc_lane``
     - 1 (``signoff-g1``), 2, 3, 4
     - 70 of 350
     - 132 (38%)
     - 33,332 to 37,210
     - 0
     - 403 to 471
   * - ``rmc_estimator``
     - 1 (``signoff-g1``), 2, 3
     - 36 of 114
     - 73 (64%)
     - 21,485 to 22,696
     - 0
     - 414, 410
   * - ``rmc_lane_eco``
     - 1 (``signoff-g1``), 2, 3
     - 70 of 350
     - 126 (36%)
     - 35,719 to 37,739
     - 0
     - 462, 536
   * - ``rmc_top``
     - 1 (``signoff-g1``), 2
     - 356 of 1,776
     - 584 (33%)
     - 155,700 to 158,775
     - 0
     - 3,320 (on 4 cores)
   * - ``rmc_top_metal``
     - 1 (``signoff-g1``), 2
     - 356 of 1,776
     - 583 (33%)
     - 155,481 to 158,885
     - 0
     - 3,328 (on 4 cores)

Every run passed: the GDS matched the database and no marker lay outside the rules that stock
blocks break too. The metal revision's lane and the ECO's top were not drawn again: the
revised lane's GDS differs from the base lane's on a few rerouted nets, and the ECO's top
cell is the base top's.
