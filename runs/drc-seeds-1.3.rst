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

The revised lane's die is the base lane's, so a seed draws nearly the same windows on both;
the revision's own wiring, 7 rerouted nets, was checked by the router's own DRC, which ended
its last round with no violation (the stage's log in ``signoff-d1``), not by a draw aimed at
those nets.

Not run to the end
------------------

Seed 2 of ``rmc_top`` and of ``rmc_top_metal`` (356 of 1,776 windows each) were started on
3 cores each beside the ECO's sign-offs and stopped for the landing after about 80 minutes,
with 87 and 82 windows done; a stopped run gives no verdict, so the tops are judged by their
whole runs' own draw alone (``signoff-d1``). At about 80 minutes for a fifth of a top's draw
under that load, each top seed needs a machine to itself.
