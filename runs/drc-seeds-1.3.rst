DRC window draws on the layouts of release 1.3
==============================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on a draw of windows of about 10 um, a
fifth of each die (record ``drc-seeds``); a whole sign-off run draws with seed 1. On release
1.3's base layouts and on the metal revision's, the drc check was run alone with further
seeds, each with its own output folder, on 3 cores beside other work::

    signoff run signoff/LEVEL.toml --only drc --seed S -j 3 --out build/signoff_drc/LEVEL_sS

The layouts were those of a trial folder whose routed DEF files have the same MD5 as those of
the whole run ``signoff-d1`` (and of ``signoff-c7``), whose own seed-1 draw is counted with
them. The windows of each run were placed on the die's grid from the routing cuts in its
window files (``scripts/drc_windows.py``).

Results
-------

Every run passed the drc check: the GDS matched the database, and no marker lay outside the
rules that stock blocks break too.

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
     - 1 (``signoff-d1``), 4 to 7
     - 70 of 350
     - 147 (42%)
     - 31,930 to 35,397
     - 0
     - 1,106 to 1,500
   * - ``rmc_lane_metal``
     - 1 (``signoff-d1``), 4, 5
     - 70 of 350
     - 120 (34%)
     - 31,938 to 35,379
     - 0
     - 1,063 to 1,597
   * - ``rmc_estimator``
     - 1 (``signoff-d1``), 4, 5
     - 36 of 114
     - 70 (61%)
     - 21,356 to 22,180
     - 0
     - 661 to 1,100

The revised lane's die is the base lane's, so a seed draws nearly the same windows on both.

The tops were run afterwards on the layouts of the release run ``signoff-e1`` (whose base
check passed, so they are the release layouts), with the machine to themselves, two runs side
by side on 4 cores each for seed 2 and on 7 cores each for seed 3, from the release clone::

    signoff run signoff/LEVEL.toml --only drc --seed S -j 7 --out build/signoff_drc/LEVEL_sS

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows drawn each
     - Windows seen, all seeds
     - Stock markers a run
     - Other markers
     - Time a run (s)
   * - ``rmc_top``
     - 1 (``signoff-e1``), 2, 3
     - 356 of 1,776
     - 732 (41%): 356, then 214 and 162 new
     - 151,960 to 157,195
     - 0
     - 3,514 (seed 2), 2,143 (seed 3)
   * - ``rmc_top_metal``
     - 1 (``signoff-e1``), 2, 3
     - 356 of 1,776
     - 732 (41%), the same windows as the base top's
     - 152,101 to 157,337
     - 0
     - 3,522 (seed 2), 2,141 (seed 3)

Every run passed: the GDS matched the database (no wire, via, pin or cell missing or
different) and no marker lay outside the stock rules. The revised top's die is the base
top's, and each seed drew windows at the same places on both (placed by
``scripts/drc_windows.py`` and compared).

The revisions' own wiring (the lane's rerouted nets, and the top's 96) was checked by the
router's own DRC, which ended its last round with no violation at both levels (the stage's
logs in ``signoff-d1`` and ``signoff-e1``), not by a draw aimed at those nets.

Earlier, unfinished
-------------------

Seed 2 of ``rmc_top`` and of ``rmc_top_metal`` had first been started on 3 cores each beside
the ECO's sign-offs, on a trial folder's layouts, and stopped for a landing after about 80
minutes with 87 and 82 windows done; those stopped runs gave no verdict and are not counted
above.
