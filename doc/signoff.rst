Sign-off
========

The canceller is signed off by the installed ``signoff`` command, once for each of
``rmc_lane``, ``rmc_estimator`` and ``rmc_top``. A few targets of the specification are
not measured by that command, and the project's own scripts hold each level's layout to
them.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
     - What it reads
   * - Utilization of each partition
     - 53%
     - ``scripts/check_floorplan.py``
     - the level's DEF, the cell and macro LEFs
   * - Plain channels between partitions
     - 12 um
     - ``scripts/check_targets.py``
     - the top's DEF, and each partition's DEF for its outline
   * - SLVT share of cells, in each level and in the whole design
     - 35%
     - ``scripts/check_targets.py``
     - every level's DEF, and the cell LEFs for each master's class
   * - Flops on a scan chain
     - 400 (lane 380)
     - ``scripts/check_targets.py``
     - the chain report that scan stitching writes, and the level's DEF
   * - No cells in the keep-out
     - 40 x 40 um at the top
     - ``scripts/check_floorplan.py``
     - the top's DEF and blockages, the partitions' LEFs
   * - No wires or vias on M1 to M7 in the keep-out
     - 40 x 40 um at the top
     - ``scripts/check_targets.py``
     - every wire, via and patch of the top's DEF, and the technology LEF

The utilization and chain limits and the keep-out's place are kept in each level's
``flow/LEVEL/targets.json``. The SLVT and channel limits are set in ``flow/targets.mk``.

The first corrected bin (7,000 cycles), the symbol drain (37,946 cycles) and the bin
interval (4 cycles) are goals in the top's locked limits. The sign-off command measures
them from the bench's ``FIGURE`` lines in its goals check, so no project script repeats
them.

What is counted
~~~~~~~~~~~~~~~

* SLVT share. Every placed standard cell counts, by the flavour at the end of its master's
  name (``_R``, ``_L`` or ``_SL``). Taps (LEF class ``CORE WELLTAP``) and fill and decap
  cells (``CORE SPACER``) are not counted, nor are macros and partitions. A master of no
  known class or flavour fails the check. The whole design is the top's own cells plus
  each partition instance's cells, taken from that partition's DEF.
* Channels. The gap is measured between the outlines of the placed partition instances.
  Each partition is paired with the nearest partition above it that it overlaps, with its
  neighbour in the same strip, and with the west or east die edge where no partition lies
  between. A gap that holds the keep-out is part of the band and is not a channel, which
  is the case east of the estimator. The north and south edge gaps are not between
  partitions and are not measured.
* Scan chains. The report must exist, name the level, list every chain once under its
  heading and have no line that the script can't read. Its flop total must equal the
  flops in the DEF, and no chain may be over the limit.
* Keep-out routing. Wires of special and signal nets are taken at their full width.
  Special wires end flush at their points, and signal wires run half a width past them
  unless the DEF gives an extension. A via counts with its shapes on both metal layers.
  A placed DEF holds only the supply grid's wires, and the check then reports signal
  routing as not judged. With a routed layout it fails if no signal net is routed.

Running
~~~~~~~

``make targets-LEVEL`` runs both scripts on one level and fails if either fails.
``make -k targets`` runs every level. The layout is ``build/LEVEL/place.def`` by default,
and ``TARGETS_LAYOUT=final`` takes the routed ``build/LEVEL/final.def`` instead.
``TARGETS_DEF_LEVEL`` and ``TARGETS_SCAN_LEVEL`` replace one level's DEF or chain report.
The targets do not rebuild the layout, so a missing file fails the check.

``make test-targets`` runs the check on the placed lane and top, then on broken copies of
their DEFs and of the lane's chain report, and requires the expected failure from each:

.. list-table::
   :header-rows: 1

   * - Case
     - Broken input
     - Required result
   * - SLVT at the limit
     - lane cells swapped to SLVT until the share is one cell under 35%, then one over
     - pass, then fail
   * - Unknown flavour
     - one lane cell renamed to a master that no LEF has
     - fail
   * - Whole design
     - every lane cell swapped to SLVT, judged at the top
     - fail on the whole design
   * - Missing partition
     - the estimator's DEF removed
     - fail
   * - Channels
     - ``u_lane0`` moved 2.8 um north, ``u_lane3`` 2 um east (12.032 um each)
     - fail
   * - Chain length
     - chain 3 at 381 flops, the total kept
     - fail
   * - Chain report
     - the report removed, a line that can't be read, one flop more than the DEF holds
     - fail
   * - Keep-out routing
     - an M5 supply strap and an M4 supply patch across it, an M3 signal wire into it,
       an M8 wire whose via reaches M7 inside it, wiring that can't be read
     - fail
   * - Beside the keep-out
     - an M3 signal wire ending 0.09 um west of it
     - pass
   * - Routed layout
     - the placed top judged as routed
     - fail

Results on the placed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inputs were the working tree's placements of the lane, with its scan flops swapped in
and stitched, and of the estimator, neither yet in the run table, and the top of
``top-r6``.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - SLVT
     - Longest chain
     - Channels
     - Keep-out wires
     - Result
   * - ``rmc_lane``
     - 50.8%
     - 8.902% (1,680 of 18,872)
     - 290 of 380, 12 chains
     - none inside
     - none at this level
     - pass
   * - ``rmc_estimator``
     - 42.7%
     - 6.141% (1,733 of 28,221)
     - no chain report
     - none inside
     - none at this level
     - fail
   * - ``rmc_top``
     - not limited
     - 0.141% (16 of 11,340), whole design 7.361% (8,469 of 115,049)
     - no chain report
     - 9.120 to 9.240 um between strips, 10.032 um west, 9.968 um east
     - no supply wire on M1 to M7, signal routing not judged
     - fail

The estimator and the top fail only because their chains are not stitched yet, so no
chain report exists. The chain lengths are those that the report states. The check ties
their total to the DEF's flops but does not trace the chains, which the scan shift
simulation will.
