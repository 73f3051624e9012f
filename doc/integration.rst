Integration notes
=================

``rmc_top`` is a hardened ASAP7 block of 370 x 475 um with one clock (``clk``, 941 ps),
one supply pair (``VDD`` and ``VSS``, on M9) and 551 signal pins on its four edges. Inside
it stand four lane partitions (``rmc_lane``) and one estimator partition
(``rmc_estimator``), each hardened on its own. These notes are for the team that places the
block on a chip. The function behind the pins is given in *Reciprocal-mixing canceller:
specification* and *Interface*.

Release 1.7 is release 1.3's block, with spare cells in every level's base (see Spare cells),
and with the tag and close rules repaired in releases 1.4 to 1.7, for which the top (and up to
1.6 the estimator) was laid out again; pins, outline and budgets are unchanged. Its metal
revision adds a per-antenna disable of the correction, in metal only (see Hand-off views).
Every figure below comes from run ``signoff-j1`` (*Layout runs*), one ``make signoff`` of commit
ddc7714 from a clean checkout, which built every level from its sources. The later commits of
the release change no design file. Release 1.7 is not signed off as a whole: the metal
revision's top misses setup on one path (README).

Hand-off views
--------------

``make handoff`` builds every level through the project's own rules to GDS and then writes
its views into ``build/handoff/frozen/LEVEL``. Each level is written again only when the
content of what it reads changes. A ``manifest.csv`` beside the level folders lists every
file with its size in bytes and its SHA-256, and it is written only when every expected file
is there, not empty, and no other file is.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written from
   * - ``LEVEL.gds``
     - the layout, with the partitions merged in at the top
     - the flow's GDS of the routed level
   * - ``LEVEL.v``
     - the routed netlist, without fill, decap and tap cells
     - the flow's final netlist
   * - ``LEVEL.lef``
     - the abstract: pins, and an obstruction over the whole die on every layer in use
     - the routed database, at the slow corner
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing model at each corner
     - one session a corner, from the routed layout's constraints (the flow's layout
       mode) less ``set_driving_cell``
   * - ``LEVEL.spef``
     - the extracted parasitics
     - the routed DEF extracted as sign-off extracts it (equal to sign-off's SPEF)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode, with the port budgets' reference register
       resolved
     - the committed constraints, read on the routed layout at the slow and fast corners
   * - ``LEVEL_pins.csv``
     - pin, direction, edge, order along the edge, layer and the centre of the pin shape
     - the routed DEF
   * - ``LEVEL_budgets.csv``
     - each port's delay limits in each mode, its share inside the level, driver and load
     - the level's sign-off configuration

The partitions' timing models and abstracts are those that the top was built and signed
off with. The top's own are written by the hand-off, with the partitions' models of the
same corner loaded. Before a set is listed, three checks must pass: the top's abstract must
carry the keep-out (see Keep-out), each written constraint file must hold ``scan_en`` at
the mode's value and name a reference register, and the partition cells inside the top's
GDS must equal the handed-off partition GDS, shape for shape and instance for instance.
``make test-handoff`` shows each check refusing a broken input.

The ECO's set is written by ``make handoff-eco`` into ``build/handoff/eco``. It takes the
lane from ``build/eco/rmc_lane``, which has the same layout of files as ``build/rmc_lane``,
the estimator and the top's netlist, parasitics and constraints from the frozen design,
and the top's GDS from ``build/eco/rmc_top/final.gds``, which must hold the ECO's lanes.
``HANDOFF_ECO_BUILT`` names the ECO's stamps, so that make builds them first, and
``HANDOFF_FROM_eco_LEVEL`` or ``HANDOFF_GDS_eco_LEVEL`` point a level elsewhere.

The metal revision's set (*Metal revision: correction disabled per antenna*) is written by
``make handoff-metal`` into ``build/handoff/metal``. It takes the revised lane and top from
``build/metal/rmc_lane`` and ``build/metal/rmc_top`` and the estimator from the base. The
revision keeps every mask of the base but M2 to M9 and V1 to V9 (``make metal-lane`` and
``metal-top`` list the GDS layers that differ), so it fits wafers of release 1.5 held before
V1.

Spare cells
-----------

From release 1.3 every level carries spare clusters (*Floorplan and clocking*, Spare cells),
named ``spare_*``. They are in the netlists, the GDS and the timing views like any cell,
their inputs on tie cells and their outputs open, and their flops on the scan chains. A
metal revision uses them. The base of each level is pinned by a digest in
``signoff/base``: every instance with its master, place and orientation, and every GDS layer
but M2 to M9 and V1 to V9. ``make check-base`` fails when a rebuilt level differs from it, so the
base that a revision is made on is the released one.

Outline and pins
----------------

The die is 370 x 475 um and the core runs from 1.08 to 368.92 um in x and from 1.08 to
473.9 um in y (*Floorplan and clocking*, Outline). Lane 0 is the northern strip, lanes 0
and 1 stand above the middle band and lanes 2 and 3 below it. Every signal pin is on M4 on
the west and east edges and on M5 on the north and south edges, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - west
     - M4
     - ``ant<n>_*`` beside lane n, ``clk`` and ``rst_n`` beside the band (y = 237.1 um)
     - 266
   * - east
     - M4
     - ``out<n>_*`` beside lane n
     - 136
   * - north
     - M5
     - ``scan_en``, then ``scan_in[0]`` to ``scan_in[73]``
     - 75
   * - south
     - M5
     - ``scan_out[0]`` to ``scan_out[73]``
     - 74

The order of every pin is in ``rmc_top_pins.csv``. West and east edges are counted from
the south and the north and south edges from the west, and the position is the centre of
the pin shape in um from the die's lower left corner. The partitions' pin files give the
same for each partition's own outline.

Supply hook-up
--------------

The top's supply pins are its M9 straps, 2 um wide, which run the height of the die. Each
supply has 18 straps, ``VDD`` centred at x = 14.08 + 20k um and ``VSS`` at
x = 11.08 + 20k um (k = 0 to 17). Under them lies an M8 mesh of the same width and pitch,
and M7 straps at 24 um land on the partitions' M6 supply pins (*Floorplan and clocking*,
Power grid).

The bumps are the feed of the sign-off's IR runs, written into the top's sign-off
configuration from the routed top. Each 16 um pad stands on one strap and feeds it at nine
points 2 um apart along it.

.. list-table::
   :header-rows: 1

   * - Supply
     - Bump centres in y (um)
     - Bumps a strap
     - Bumps
     - Feed points
   * - ``VDD``
     - 13.571 + 50j, j = 0 to 9
     - 10
     - 180
     - 1,620
   * - ``VSS``
     - 38.571 + 50j, j = 0 to 8
     - 9
     - 162
     - 1,458

The static drop limit is shared as 1.0% inside each partition and 1.5% in the top's grid
from the bumps to the partitions' landing points. In ``signoff-j1`` the lane read 0.29% and
the estimator 0.17%. The sign-off's IR run of the top reads 5.44%, because it puts each
partition's whole current into the centres of its supply pins, and is kept open as a tool
item. ``make top-ir`` solves the top's M7 to M9 grid from the bumps instead and read 0.78% on
``VDD`` and 0.57% on ``VSS``, and with each partition's own drop at most 1.08% against
2.5% (``signoff-j1``). The drop from the chip's supply to the bumps is not in these shares.

Power on the sign-off's workload (functional mode, TT, the workload run at 941 ps, with the
SRAMs' stated power) is 167.48 mW for the block in ``signoff-j1``: 39.55 mW in each lane,
6.45 mW in the estimator and 2.86 mW in the top's own cells, against 167.2 mW in release 1.5,
166.6 mW in release 1.3, 166.7 mW in release 1.2 and 280.8 mW in release 1.1. Lanes 1 to 3, each measured
on its own bench instance, read within 0.003 mW of lane 0 in release 1.2 (run record
``power-1.2``). The ECO's lane draws 39.80 mW.

Keep-out
--------

The band holds a keep-out for the process and temperature monitor, a 40 um square centred
45 um east of the die's centre line, from (210, 217.5) to (250, 257.5) um. It has no cells
and no wires or vias on M1 to M7, which ``make targets-final`` checks on the routed top
(*Sign-off*, Project checks). The top's M8 and M9 mesh runs over it.

The top's abstract blocks every layer over the whole die, as the partitions' abstracts do,
so the keep-out adds no obstruction there. It is still written as its own rectangle on
each of M1 to M7, so that the chip's tools can find it. ``scripts/handoff_keepout.py``
places it from the top's targets and fails on an abstract that lacks it on any of those
layers or has it elsewhere.

Clock and port budgets
----------------------

``clk`` enters on the west edge beside the band. Setup uncertainty is 28 ps and hold
uncertainty 8 ps. Each partition builds its own tree, and the top's tree drives the
partitions' clock pins early by their own insertion delay, which their timing models
carry. In ``signoff-j1`` the top's registers had a mean clock arrival of 462.7 ps at SS,
with 65.1 ps of clock skew over them.

Every port budget counts from the mean clock arrival at the top's registers, not from the
clock pin. The chip must therefore launch into and capture from the block as if its own
registers were clocked at that mean. Sign-off holds every port register within 5% of the
period (47.05 ps) of the mean, and the widest was 32.7 ps at SS and 35.0 ps at TT in
``signoff-j1``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside (ps)
   * - inputs (``ant<n>_*``, ``rst_n``, ``scan_en``, ``scan_in``)
     - func
     - 425
     - 0
     - 488
   * - outputs (``out<n>_*``, ``scan_out``)
     - func
     - 470
     - 0
     - 443
   * - every port but ``clk``
     - shift
     - 4,000
     - 0
     - 5,972

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The inside share is the
period less setup uncertainty less the outside delay (*Port budgets*, Top ports and Scan
ports). The handed-off constraints name the register whose clock arrival is nearest the
mean on the routed layout, as ``-reference_pin``. Sign-off finds that register afresh from
its own extraction, so it can name another one.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - func
     - 941 ps
     - 0
     - normal operation, and capture in test
   * - shift
     - 10 ns
     - 1
     - shifting the chains at 100 MHz

``scan_en`` is active high and also drives the test enable of every clock gate. Each mode
holds it constant, so no path from it is timed, and its change between shift and capture
is judged by neither mode. The flow's own layout mode, which leaves ``scan_en`` free,
gives the timing models but is not handed off as constraints.

The 74 chains enter on ``scan_in`` and leave on ``scan_out`` with the same index. Every
scan flop is an ``SDFH`` cell with ``QN`` only, so a chain with an odd number of scan flops
returns its stream inverted. The top's register at each end of a partition's chain is a
plain flop and does not invert, so for ports 0 to 61 the parity of the figure below less 2
decides. The lengths vary by one within a level (lane 292 and 293, estimator 328 and 329,
top 299 and 300 scan flops).

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Longest at the top's ports (cycles)
   * - 12n to 12n + 11
     - lane n, one register of the top at each end
     - 295
   * - 48 to 61
     - the estimator, one register of the top at each end
     - 331
   * - 62 to 73
     - the top's own flops
     - 300

``make scan-shift-rmc_top`` shifts a random stream through all 74 chains of the routed
netlists and passes (*Verification*, Scan shift). Shift timing and capture are not
simulated.

Views and corners
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - timing model
     - ``LEVEL_SS.lib``
     - ``LEVEL_TT.lib``
     - ``LEVEL_FF.lib``
   * - parasitics
     - ``LEVEL.spef``
     - ``LEVEL.spef``
     - ``LEVEL.spef``
   * - constraints, abstract, netlist, GDS
     - one for every corner
     - one for every corner
     - one for every corner

The kit has one set of extraction rules, so each level has one SPEF and it serves all three
corners. Sign-off also extracts with that one set.

The SRAMs and register files come with a typical view only. The slow and fast views are
scaled from it by the kit's own cell delays, 1.50 times slower at SS and 0.71 times as fast
at FF, and the constraints add 10% on every SRAM arc at each corner (*Design review*, R17).
These figures therefore rest on the scaled views: the lanes' and the estimator's timing
models at SS and FF, the sign-off setup at SS and hold at FF of every level (lane +14.6 ps
and +2.0 ps, estimator +43.5 ps and +8.1 ps, top +89.2 ps and +5.3 ps in ``signoff-j1``), and
flat timing of the top (+43.4 ps setup at SS, +3.1 ps hold at FF in ``signoff-j1``). The
timing models at TT use the kit's typical views unscaled.

Open
----

* The top's IR run in sign-off is a tool item. The grid solve stands in for it.
* The SRAMs and register files have no layout in the kit, so they are empty cells in
  every GDS. Their layout and its checks are outside this hand-off.
* Sign-off's DRC draws a fifth of each level's windows. With further seeds on the release
  layouts of release 1.1 it had seen 725 of the top's 1,776 windows (run record
  ``drc-seeds-2``); release 1.2's layouts were judged with the release run's seed alone, and
  release 1.3's had seen 732 of the top's windows, 147 of the lane's 350 and 70 of the
  estimator's 114, every run passing (run record ``drc-seeds-1.3``), and release 1.4's a third
  of the top's and more of the partitions' (run record ``drc-seeds-1.4``). Release 1.5's and
  1.6's and 1.7's layouts were judged with the sign-off runs' seed alone.
* Bump pitch, pad and feed points are the top's own assumption for its IR runs, and have
  to be matched by the chip's bump map.
* The monitor that goes into the keep-out, and how its wiring reaches it, are not part of
  this block.
* The drop from the chip's supply to the bumps.
* How long ``scan_en`` must settle between shift and capture.
* The ECO's set is written by ``make handoff-eco`` and checked as the frozen one is, and
  the metal revision's by ``make handoff-metal``; their figures are those of the README. The
  metal revision's top is not signed off: on release 1.7's top its patch misses setup at the
  ``cfg_error`` flag's D (run record ``metal-1.7``, ``signoff/pending``).
