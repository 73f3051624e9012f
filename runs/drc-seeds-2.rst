DRC window draws on the layouts of release 1.1
==============================================

The sign-off's DRC on ASAP7 runs the flow's KLayout deck on a draw of windows of about
10 um, a fifth of each die and at least 36, favouring windows with more signal wire
(record ``drc-seeds``). The whole sign-off run draws with seed 1. On the layouts of the
release run (``lane-r13``, ``est-r3``, ``top-r23`` and the ECO lane of that run) the
drc check ran alone with seeds 2 and 3 at the top and seeds 4 to 7 at the lane, the ECO lane and
the estimator, each with its own output folder, two at a time on 3 cores each beside other
work::

    signoff run signoff/LEVEL.toml --only drc --seed S -j 3 --out build/signoff_drc/LEVEL_sS

The layouts were those in ``build/``, whose DEF files are identical to the release run's
(the run rebuilt them from a clean clone). The windows of each run were placed on the die's
grid from the routing cuts in its window files (``scripts/drc_windows.py``), and counted
together with the release run's own draw.

Results
-------

Every run passed the drc check: the GDS matched the database, and no marker lay outside
the rules that stock blocks break too.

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
     - 1 (release run), 2, 3
     - 356 of 1,776
     - 725 (41%)
     - 150,908 to 155,435
     - 0
     - 4,625 and 4,776
   * - ``rmc_lane``
     - 1 (release run), 4 to 7
     - 70 of 350
     - 146 (42%)
     - 32,483 to 36,782
     - 0
     - 675 to 797
   * - ``rmc_lane_eco``
     - 1 (release run), 4 to 7
     - 70 of 350
     - 149 (43%)
     - 35,118 to 38,619
     - 0
     - 700 to 801
   * - ``rmc_estimator``
     - 1 (release run), 4 to 7
     - 36 of 114
     - 82 (72%)
     - 21,329 to 22,726
     - 0
     - 502 to 552

Seeds 2 and 3 of the lane and the estimator ran on the same layouts before (record
``drc-seeds``), and saw 125 and 74 windows with seed 1. Their draws were not kept, so the
counts above leave them out; the deck has seen at least these many windows of each die.

``top-r23`` is the first top with the library's delay cells (``HB1xp67`` to ``HB4xp67``), which
the platform bars elsewhere. None of the top's three runs counted a marker beyond the stock
rules, and the sign-off's LVS of the release run passed with them.

Not covered
-----------

* The windows that no seed drew: 1,051 of the top's, 204 of the lane's (less those that
  seeds 2 and 3 saw), 201 of the ECO lane's and 32 of the estimator's (likewise).
* The deck's markers in each window's margin, which the command does not count, were not
  sorted this time (record ``drc-seeds`` did so for seeds 1 to 3).
