DRC window draws with seeds 2 and 3
===================================

On ASAP7 the sign-off command checks DRC with the flow's KLayout deck, run on a draw of
windows of about 10 um rather than on the whole die. Each level is cut into a grid of
windows, and a fifth of them (at least 36) are drawn, with the draw favouring windows
that hold more signal wire. A window is written out with every shape that touches it or
its 0.6 um margin, and a marker counts only if it touches the window itself. Markers in
the rules that stock blocks also break are counted as ``drc_stock_markers`` and not
judged, and any other rule fails the check.

The last whole sign-off run (``signoff-c3``) drew its windows with seed 1. The drc
check ran alone with seeds 2 and 3 at every level, to widen the part of each die that the
deck has seen::

    signoff run signoff/LEVEL.toml --only drc --seed S --out build/signoff_drc/LEVEL_sS -j 2

The layouts were those in ``build/`` and were not rebuilt. Their DEF files are identical
to the ones ``signoff-c3`` read, and their GDS files differ from those only in the
structure dates, so the three seeds checked the same layout. Two runs went at a time, on
2 cores each.

Results
-------

The drc check passed in every run. Each run found the GDS to match the database (0 wires,
vias or pins missing, 0 cells differing), ran 258 rules and counted no marker outside the
stock rules.
The lane's seed 2 run (``rmc_lane_s2``) printed the following:

::

    PASS  drc          3 of 3 items passed, 1144 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
            note: the deck ran on 70 of the die's 350 windows; --seed draws others
            note: 35411 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Seed
     - Windows drawn
     - New windows
     - Windows seen, all seeds so far
     - Stock markers
     - Other markers
     - Time (s)
   * - ``signoff-c3``
     - ``rmc_lane``
     - 1
     - 70 of 350
     - 70
     - 70 (20%)
     - 34,696
     - 0
     - 368
   * - ``rmc_lane_s2``
     - ``rmc_lane``
     - 2
     - 70 of 350
     - 31
     - 101 (29%)
     - 35,411
     - 0
     - 1,144
   * - ``rmc_lane_s3``
     - ``rmc_lane``
     - 3
     - 70 of 350
     - 24
     - 125 (36%)
     - 32,639
     - 0
     - 1,014
   * - ``signoff-c3``
     - ``rmc_estimator``
     - 1
     - 36 of 114
     - 36
     - 36 (32%)
     - 22,726
     - 0
     - 277
   * - ``rmc_estimator_s2``
     - ``rmc_estimator``
     - 2
     - 36 of 114
     - 19
     - 55 (48%)
     - 21,838
     - 0
     - 725
   * - ``rmc_estimator_s3``
     - ``rmc_estimator``
     - 3
     - 36 of 114
     - 19
     - 74 (65%)
     - 21,573
     - 0
     - 685
   * - ``signoff-c3``
     - ``rmc_top``
     - 1
     - 356 of 1,776
     - 356
     - 356 (20%)
     - 156,132
     - 0
     - 1,481
   * - ``rmc_top_s2``
     - ``rmc_top``
     - 2
     - 356 of 1,776
     - 218
     - 574 (32%)
     - 152,696
     - 0
     - 6,155
   * - ``rmc_top_s3``
     - ``rmc_top``
     - 3
     - 356 of 1,776
     - 171
     - 745 (42%)
     - 152,535
     - 0
     - 6,362

The times of ``signoff-c3`` are on the sign-off target's default of 12 cores, and those
of the new runs on 2.

Because the draw favours windows with more wire, the same dense windows come back at every
seed. Two seeds share 37 to 39 of the lane's 70 windows, 10 to 17 of the estimator's 36
and 136 to 141 of the top's 356. After three seeds the deck has seen 125 of the lane's
350 windows (36%), 74 of the estimator's 114 (65%) and 745 of the top's 1,776 (42%).

Per-window maps of each level's draws were made for this record and are not kept here: the
lane's draws favour the logic at its two ends over the SRAMs (x = 43 to 267 um), and the top's
come back to the channels between the partitions at almost every seed.

Markers beyond the stock rules
------------------------------

No run counted a marker outside the stock rules, so there was no cause to trace in the
layout and nothing to change in the flow.

The deck's own output for each window (``windowN.lyrdb``) does hold markers of other
rules, which the command does not count. They fall into two groups.

* In the lane, 510 distinct markers (``M4.S.2`` 500, ``M4.W.5`` 10) lie inside the M4 pin
  area of a ``fakeram_256x128`` or ``fakeram7_64x256`` macro, taken from the kit's LEF as
  placed in the DEF. The macros are black boxes drawn as their LEF pins, and the command
  leaves out markers among a black box's pins on their own layer.
* Every other one lies outside its own window, in the 0.6 um margin. There are 155 of
  them in the lane, 186 in the estimator and 3,062 in the top (2,720 of these
  ``V0.AUX.1-2``) whose place falls in a window drawn by one of the three runs. At none
  of them did the deck raise the same rule when that window was checked with its whole
  surroundings. For 21 of the lane's margin markers the window file was also compared with
  the full GDS around the marker, and each time the window file lacked shapes that the
  full GDS holds there (cell layers, or M4 to M6 metal and vias at the ``M5.W.5``
  markers).

The margin markers of the second group whose place lies in a window that no seed drew
(43 in the lane, 59 in the estimator and 1,486 in the top) were not checked.

Not covered
-----------

* 225 of the lane's 350 windows, 40 of the estimator's 114 and 1,031 of the top's 1,776
  have not been checked by the deck at any seed. Further seeds add fewer windows each
  time (the lane gained 31 windows at seed 2 and 24 at seed 3), because the draw keeps
  returning to the densest ones.
* The runs were of the drc check alone and are not a sign-off.
* The top's runs are of layout ``top-r21``. Layout ``top-r22`` added 359 hold buffers after
  routing, and only its own sign-off run's draw has checked it since.
