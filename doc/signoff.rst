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
     - ``scripts/check_targets.py``
     - the top's components and fill, and each partition's DEF for its outline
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
  Instances of every class (cells, taps, fill and decap) and metal fill count too, so the
  routed layout itself is judged, not its obstructions.
* Utilization. Standard cells, taps and macros are counted over the core, by the master's
  LEF class. Fill and decap cells (``CORE SPACER``) are left out, and a master of any other
  class fails the check. Placed and routed DEFs are counted alike.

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
   * - Routed keep-out
     - on the routed top: an M3 signal wire, an M7 via, a cell, a decap cell and a metal
       fill shape put inside it, fill that can't be read, a partition outline missing
     - fail
   * - Utilization classes
     - on the lane's placed and routed DEFs: buffers or taps past 53%, decap past it, a
       master that no LEF holds
     - fail, except decap, which passes
   * - Routed layout
     - the placed top judged as routed
     - fail

Results on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets-final`` on the routed layouts of release 1.2 (``lane-r14``, ``est-r5`` and
``top-r24``, run ``signoff-c6``), with the top's chain report:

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
     - 51.9%
     - 8.066% (1,791 of 22,203)
     - 290 of 380, 12 chains
     - none inside
     - none at this level
     - pass
   * - ``rmc_estimator``
     - 49.8%
     - 11.374% (3,696 of 32,496)
     - 315 of 400, 14 chains
     - none inside
     - none at this level
     - pass
   * - ``rmc_top``
     - not limited
     - 1.261% (154 of 12,210), whole design 8.249% (11,014 of 133,518)
     - 274 of 400, 12 chains (ports 62 to 73)
     - 9.120 to 9.240 um between strips, 10.032 um west, 9.968 um east
     - no cell, wire or via on M1 to M7
     - pass

Utilization leaves out the fill and decap cells that the routing stage puts in every free
site. The flow deletes routing obstructions when it writes the routed DEF, so on a routed
top the keep-out is judged from the cells, wires, vias and fill themselves. The top's
abstract for hand-off carries the keep-out as an obstruction on M1 to M7 (*Integration
notes*).

Further checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it does
   * - Scan shift
     - ``make scan-shift-LEVEL``
     - shifts a random stream through every chain of the routed netlist and checks it at
       the far end after exactly the chain's length (*Verification*, Scan shift)
   * - Flat timing
     - ``make flat-timing``
     - times the routed top with each partition's own netlist and SPEF, in func and
       shift at SS and FF, and fails on negative setup at SS or hold at FF
   * - Four-state reset
     - ``make xcheck``, ``make xcheck-final``
     - no control output unknown after reset, on the RTL, synthesized and routed netlists
       (*Verification*)
   * - Drop of the top's grid
     - ``make top-ir``
     - solves the top's M7 to M9 grid from the bumps to the partitions' landing points with
       the powers of the sign-off runs, and fails over 1.5% (*Floorplan and clocking*, Power
       feed)
   * - IR feed points
     - ``make check-power-sources``
     - the committed feed points equal those of the routed top (*Floorplan and clocking*,
       Power feed)
   * - Timing after routing
     - ``make route-timing``, ``make route-timing-rmc_lane_eco``, ``make route-timing-rmc_top_eco``
     - times each routed level in the flow's own session on its final SPEF, sets sign-off's 20
       worst endpoints at SS (setup) and FF (hold) beside the flow's slack for them, and fails
       where the flow reads one more than 2 ps better than sign-off (run record ``top-r23``)
   * - The ECO's targets
     - ``make targets-final-eco``
     - the targets of ``make targets-final`` on the ECO's routed lane and the ECO's top
   * - Power split
     - ``make power-table LEVEL=... DIR=...``, ``make power-lanes``
     - splits a sign-off run's power by unit, class and macro pin, and fails unless the parts
       add up to the command's figures within 1%; measures lanes 1 to 3 each on its own
       bench instance (run records ``power-1.1`` and ``power-1.2``)

Each is seen to fail on a bad input: ``make test-scan-shift``, ``make test-flat-timing``,
``make test-xcheck``, ``make test-xcheck-netlist``, ``make test-power-sources``,
``make test-top-ir``, ``make test-power-table``,
``make test-targets``, ``make test-check``, ``make test-check-final``, ``make test-compare``
(the SPEF and endpoint comparisons) and ``make test-extract`` (an extraction without cut
resistances).

Flat timing reads the port budgets from the register that sign-off's timing of the top takes
as nearest the mean clock arrival of the top's registers, found before each session by
OpenROAD on the top's own layout with the partitions' views, one corner at a time, in
functional mode (sign-off names the same register in shift mode). Read flat, the mean would
count the partitions' registers too, which stand about 60 ps later at SS than the top's, and
the top's port paths would be judged against a reference that its own sign-off does not
use. Until release 1.2 the register came from the router's routed constraints; with the
sequencer's clock gates the router picked a register behind a gate, and flat timing read
22.9 ps of hold at the top's input ports that sign-off does not see (run ``signoff-q9``).

Full run
--------

``make signoff`` builds every level to GDS from the committed sources, runs the sign-off
command on the lane, the estimator and the top in turn, and then every check above on the
routed layouts. It goes on past a failed step and ends with a tally. A sign-off verdict of
OPEN passes its step, since every failure in it is listed in ``signoff/pending``. The
steps' logs are in ``build/signoff_steps``. The command runs on 12 cores
(``SIGNOFF_THREADS``), and ``SIGNOFF_RECORD=--record`` writes the runs' figures to
``runs/signoff.csv``.

From a clean checkout of commit 7f9a98d, on 8 threads for the flow, the whole target took
50 minutes: about 4 to build every level to GDS, 9 for each partition's run, 27 for the
top's and under a minute for the project's checks. Every step passed. The lane and the
estimator end SIGNOFF PASS and the top SIGNOFF OPEN, whose one failure is its IR run, the
tool item in ``signoff/pending``. A run of the commit before, 42 minutes on a less loaded
machine, recorded the same figures, and its only failure was that IR run, whose pending
row had been taken off.
The excerpts are in ``runs/signoff/`` and the run table in *Layout runs*.

From release 1.3 the sequence checks each rebuilt level's base against its committed digest
(``check-base``, after the top's GDS) and ends with the metal revision: the stage on the lane
and on the top with its timing before and after, the sign-off of ``rmc_lane_metal`` and
``rmc_top_metal``, the revised top's flat timing, the project's targets on the revised
layouts, the top's grid and the revision's hand-off set. The revision's configurations keep
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` in [frozen] against the base's routed DEF, and prove the revised netlist equal to
the synthesis of the patched RTL. They leave out ``netlist`` and ``logic``, which the
revision changes by design. With the ECO and the metal revision, the whole target runs 44
steps and took 2 h 19 min from a clean checkout of release 1.5's first candidate, 77a251d
(run ``signoff-h1``), the command on 12 cores and the flow on 8.
