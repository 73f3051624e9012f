Floorplan and clocking
======================

The canceller is laid out as five hardened partitions in horizontal strips, with the
top's own logic in the channels between them. Four lane strips are stacked two above and
two below a middle band, which holds the estimator and the keep-out for the process and
temperature monitor. Each antenna enters on the west edge beside its lane and leaves on
the east edge beside it, so the streams never cross a strip. The row links, the kernel
broadcast and the configuration run north and south, between the lanes and the band.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization placed
     - Utilization routed
   * - ``rmc_top``
     - 370 x 475
     - 1.08 to 368.92 x 1.08 to 473.9
     - 81.6%, not limited
     - 82.0%, not limited
   * - ``rmc_lane``
     - 350 x 92
     - 1.08 to 348.92 x 1.08 to 90.99
     - 50.8%
     - 51.7%
   * - ``rmc_estimator``
     - 185 x 60
     - 1.08 to 183.92 x 1.08 to 58.86
     - 46.0%
     - 49.3%

Utilization counts standard cells, taps and macros over the core, and a partition counts
as a macro at the top. The limit for a partition is 53%. Fill and decap cells are left
out, because the routing stage puts them in every free site. The kit's LEFs give both the
class ``CORE SPACER`` and its taps ``CORE WELLTAP``, and the floorplan check sorts every
master by its class, so a placed and a routed DEF are counted alike. A master with no
size or of another class fails the check. The figures above were read by that check from
the DEFs of runs ``lane-r13``, ``est-r3`` and ``top-r21``.
Every level keeps a 1.08 um ring, four rows deep, between its die edge and its core,
for the pins.

.. list-table:: Area counted on the routed DEFs (um2)
   :header-rows: 1

   * - Level
     - Cells
     - Taps
     - Macros
     - Fill and decap, left out
   * - ``rmc_top``
     - 2,463.5 (18,634)
     - 249.6 (8,558)
     - 139,900.0 (5 partitions)
     - 25,255.1 (97,933)
   * - ``rmc_lane``
     - 3,233.7 (21,616)
     - 151.1 (5,182)
     - 12,791.9 (9)
     - 12,187.7 (56,247)
   * - ``rmc_estimator``
     - 4,598.0 (31,544)
     - 44.9 (1,541)
     - 561.8 (2)
     - 4,979.7 (37,590)

The top's height is the sum of its strips, from north to south:

* an edge gap of 5 um,
* lane 0 and lane 1, 92 um each,
* the band, 60 um,
* lane 2 and lane 3, 92 um each, mirrored about the x axis,
* an edge gap of 5 um,
* four channels of 9.25 um between the strips.

That is 10 + 4 x 92 + 60 + 4 x 9.25 = 475 um. The width is the lane strip plus a side
channel of 10 um on each side, 350 + 20 = 370 um, so the die stands at 1.28:1 portrait.

Lane strip
----------

Data runs from west to east along the strip, and the band edge (south for lanes 0 and 1)
carries the row and kernel pins. From the west end of the core:

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - west logic
     - 42.12
     - input registers, blocker detector, row builder
   * - row queue
     - 33.25
     - ``fakeram7_64x256``, on the band edge, pins west toward the row builder
   * - gap
     - 6.48
     - between the queue and the first buffer pair
   * - buffer pairs
     - 4 x 45.86, 0.074 apart
     - ``fakeram_256x128`` pairs of 16.72 + 12.42 + 16.72, the west macro mirrored so
       that both pin edges face the 12.42 um channel
   * - east logic
     - 82.33
     - kernel taps, output window, the three multiply-accumulate units, output stage

The buffer macros are 84 um tall and centred in the 89.91 um core. The macros take
12,791.9 um2 of the 31,272 um2 core, so they set most of the utilization.

With ``CONV_UNITS`` = 3 the lane placed at 51.3% in a 340 um strip (run ``lane-r1``).
The flops are swapped for scan flops after the floorplan, and each swap from
``DFFHQNx1`` (1.08 x 0.27 um) to ``SDFHx1`` (1.35 x 0.27 um) adds 0.073 um2. For the
3,479 flops of the lane that is 254 um2, or 0.8 points, which would leave under one point
for the clock tree, hold repair and the ECO reserve. The east logic was therefore widened
by 10 um, where the third multiply-accumulate unit sits, and the lane placed at 49.8%
(run ``lane-r2``). With the scan flops it placed at 50.8% (run ``lane-r10``). Each micron
of width costs 475 um2 of die, and 10 um keeps the top near 1.3:1.

The M4 obstructions of the buffer macros fill their whole outline. Two pairs that stood
0.02 um apart left a spacing violation between neighbouring macros that the router
could not clear (run ``lane-r5``), so the pairs now keep at least the 0.072 um that M4
needs beside wide metal, rounded up to the site grid (0.074 um).

Estimator
---------

The estimator fills the west part of the band, from 10 um to 195 um. Its two register
files (``fakeregfile_128x64``, 8.36 x 33.6 um) stand side by side in the middle of the
block, the real part mirrored, with their pins facing across a 14.04 um channel, so the
accumulators between them reach both at one address.

Band and keep-out
-----------------

The keep-out is a 40 um square centred 45 um east of the die's centre line and in the
middle of the band, at (230, 237.5). It has a hard placement blockage and an obstruction
on every layer from M1 to M7, and the rows under it are cut before the taps are placed,
so that no tap lands inside. Between the estimator's east edge and the keep-out there are
15 um. East of the keep-out the band holds the kernel station beside the estimator and
part of the status logic.

The routed DEF keeps the placement blockage but not the routing obstructions, so the
keep-out is judged on the layout itself. The target check reads the routed top's
components, its signal and supply wiring, vias and patches, and any metal fill, and fails
on an instance of any class (fill, decap and taps included) whose outline enters the
square, or a shape on M1 to M7 inside it. Shapes that only touch its edge do not count.
M8 and M9 may cross it. The routed top of ``top-r21`` has none inside, although its wiring
reaches within 0.5 um of the square on every layer from M1 to M7. Pins are not read,
because the floorplan check already holds every signal pin to a die edge and the supply
pins to M9.

Channels
--------

The channels hold the top's own logic:

* The west side channel holds the antenna port registers, the symbol sequencer, the
  configuration registers and the reset pipeline, beside the antenna and clock pins.
* The east side channel holds the stream output registers. They are held there by a
  placement region (``stream_outputs``), because the output budget leaves 443 ps from
  register to port, and left free the placer drew some of them toward the status logic
  in the band (run ``top-r3``).
* The channels on both sides of the band and the band east of the keep-out hold the
  row-link stations, the kernel stations and the status word store. The placer places
  them freely. Placement regions that held the row stations to the channels beside the
  estimator, and the kernel stations to the band, kept the clock buffers and hold buffers
  out of those regions, and left the stations' clock pins at 176 ps of slew (run
  ``top-r13``).

The routes from the outer lanes to the band cross an inner lane on M7 and are kept whole
(*Port budgets*). The nets that carry them are listed by their partition pins in the
top's flow settings (``u_lane0/kernel_*``, ``u_lane3/kernel_*``, ``u_estimator/row0_*``
and ``u_estimator/row3_*``).

Pins
----

Every signal pin of every level is on M4 on the east and west edges and on M5 on the
north and south edges, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``rmc_top``
     - west
     - ``ant<n>_*`` beside lane n, ``clk`` and ``rst_n`` beside the band
   * - ``rmc_top``
     - east
     - ``out<n>_*`` beside lane n
   * - ``rmc_top``
     - north, south
     - ``scan_en`` and ``scan_in``, ``scan_out``
   * - ``rmc_lane``
     - west
     - ``clk`` and ``rst_n`` at the band end, then the stream inputs and configuration
   * - ``rmc_lane``
     - east
     - the stream outputs
   * - ``rmc_lane``
     - band edge
     - the row link under the row builder and queue, the kernel under the east 82 um
   * - ``rmc_lane``
     - far edge
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - ``rmc_estimator``
     - north, south
     - the row links of lanes 0 and 1 (north) and lanes 2 and 3 (south), each under its
       lane's row queue, and the scan pins at the east end
   * - ``rmc_estimator``
     - east
     - the kernel and the regularization
   * - ``rmc_estimator``
     - west
     - ``clk`` and ``rst_n``

The scan pins of a partition can lie several strips from the die edge that carries their
top ports. The port budgets, and how the chains are registered at the top, are in
*Port budgets*, section Scan ports.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Levels
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - all
     - rails along the rows
   * - M5
     - 0.12
     - 2.7 in the partitions, 5.4 at the top
     - all
     - straps, also over the SRAMs, whose supply pins are M4 bars
   * - M6
     - 0.288
     - 5.4
     - all
     - straps, the partitions' supply pins
   * - M7
     - 0.544
     - 24
     - top
     - straps over the partitions, landing on their M6 pins
   * - M8
     - 2.0
     - 20
     - top
     - mesh
   * - M9
     - 2.0
     - 20
     - top
     - mesh, the top's supply pins

Partitions route signals up to M6 and the top up to M7. The M7 pitch keeps the straps at
most 30 um apart over a partition, as *Design review* row R10 asks. The vias from M6 to
M7 use a cut pitch of 0.34 x 0.08 um and those from M8 to M9 one of 0.114 um, which keeps
the cuts at the deck's spacing.

The partitions' M5 straps stand 2.7 um apart, so that no rail runs more than 1.35 um to
a via. At 5.4 um a leaf clock buffer at the end of a short row between two of the lane's
SRAMs dropped 7.5 mV, and the lane read 1.07% fed over all of its M6 pins (run
``lane-r11``, against 1.0%).

The SRAMs' signal pins are 24 nm squares on M4 at the macro's pin edge, level with the
ends of its M4 supply bars and 24 nm from them. Where one of the lane's M5 straps crossed
the bars just inside that edge, the via's M4 pad and the wire that reaches a pin ended
38 nm apart, under M4's 40 nm, at two of the lane's eight buffer SRAMs (54 markers of rule
M4.S.2 in the top's run of ``top-r19``). After the grid is built,
``scripts/pdn_pin_clearance.tcl`` therefore takes out every supply via with a metal pad
within 0.12 um of a block's signal pin on the same layer. In the lane that is the
vias of three straps along three SRAMs' pin edges (300 vias); each bar keeps the vias of
at least five other straps of its net. The estimator and the top lose none.

Power feed
~~~~~~~~~~

The IR-drop limit is shared as 1.0% inside each partition and 1.5% at the top. Each
partition's static IR run is fed where the top's M7 straps land on its M6 supply pins:
every 24 um along each of its 17 M6 pins of each supply, 238 points a supply in a lane and
77 in the estimator. The lanes stand at the same x in the top, so every lane has the same
points. The top is fed under its bumps on M9:

* each supply's bumps stand on every one of its M9 straps, 50 um apart along the strap,
  the first VDD bump 12.5 um from the strap's end and the VSS bumps 25 um further on,
* a bump pad is 16 um square and feeds its strap at points 2 um apart,
* this gives 180 VDD bumps (1,620 points) and 162 VSS bumps (1,458 points).

``scripts/power_sources.py`` writes these points from the routed top into the sign-off
configurations, and ``make check-power-sources`` fails when the committed points differ
from what the current layout gives.

The sign-off's IR run of the top feeds each partition's whole current into the centres of
its M6 supply pins and reads about 9% there (runs ``top-r19`` and ``top-r21``). Most of
that drop lies on the partition's own pins between the two landings beside the centre and
the centre, where no layout draws current (run record ``ir-top-r21``). The top's own grid is therefore judged by ``make top-ir``
(``scripts/top_ir.py``), which solves the resistance network of the top's M7, M8 and M9
straps and the vias between them from the bump points to every landing point. Each
landing point draws an equal share of its partition's power from the partition's own
sign-off run, and the top's own cells draw their power, from the top's run, evenly at the
M7 to M8 crossings. The M6 to M7 via at each landing point is counted. The sheet and cut
resistances are those of the sign-off's IR check. With M8 straps 40 um apart and 1.6 um
wide, and the first bump 25 um from the strap's end, the solve read 4.7% (VDD) and 6.1%
(VSS). The M8 and M9 pitches, their widths (2 um, the widest that the layers take) and
the first bump's place were set from it. The solve also gives the top's drop at each
partition's landings, which with the partition's own drop must stay within the 2.5% of
the specification (README, Results).

Clocking
--------

There is one clock, ``clk``, at 941 ps. Setup uncertainty is 28 ps and hold uncertainty
8 ps, with 5% derates on cells and nets and 10% on the arcs of the SRAMs and register
files.

* The clock pin is on the west edge of the top beside the band. Every partition has its
  clock pin on its west edge, at the band end of a lane and in the middle of the
  estimator, so all five lie within about 150 um of the port and the top's trunk can stay
  in the west side channel.
* Each partition builds its own tree. Its views carry no source latency, so the top's
  tree must be balanced against the insertion delay that the routed partitions' views
  will report.
* Port budgets count from the mean clock arrival at the registers (*Port budgets*), so
  they follow each tree once it is built.
* Clock gates are only those of the RTL, each an ``ICGx1`` with ``scan_en`` on its test
  enable. The flow adds none. Since release 1.2 every SRAM has one in its wrapper, enabled
  by the macro's own chip enable, and each register-file port one enabled by that port's
  enable, so a macro's clock pin sees an edge only in a cycle in which the macro works
  (run record *power-1.1* gives the idle edges' cost).

The lane's tree is built with a skew bound of 30 ps and a slew aim of 60 ps at the slow
corner. Its registers see 347 ps of mean latency at SS and 33 ps of skew, and its clock
pins 38 ps of slew at the typical corner (run ``lane-r10``). The tree builder gives each
SRAM a leaf buffer of its own at the level of the register leaves, so the SRAMs are
clocked with their registers. Taking their clock pins off before the tree and hanging
them on the nearest register leaf after it clocked them up to 500 ps late (run
``lane-r3``), so the flow leaves them on the tree. The estimator's tree, built the same
way, gives 221 ps of mean latency at SS and 18 ps of skew (run ``est-r2``).

Since release 1.2 the tree builder clocks each SRAM's gate from a register leaf, and the
gate's own net, with a buffer where the builder adds one, reaches the macro's clock pin;
``flow/scripts/clock_repair.tcl`` stops the flow if an SRAM clock pin is not behind its gate
or a gate is not on a leaf. The taps' two clock gates take their enable from the kernel port,
whose budget counts from the mean arrival at the registers, while the tree clocks a gate
about 150 ps ahead of its registers. In run ``lane-p1`` that path missed setup at SS by
3.3 ps, with at least 455 ps to spare on every path from the taps' registers, so the same
script puts one ``BUFx2`` ahead of the two gates' clock pins (``CLOCK_DELAY_PINS`` in the
lane's configuration). Run ``lane-p2`` then closed at +17.9 ps of setup and +7.9 ps of hold.

That buffer also clocks the 448 tap registers behind the two gates 48 ps late, and they take
the kernel port's data, so they were the lane's port registers farthest from the mean: in
release 1.2 (run ``lane-r14``) all of them stood 33 to 36 ps after it at SS, which made the
lane's port skew 35.9 ps and its clock skew 55.2 ps, against 11.7 and 22.8 ps in release 1.1
(run record ``skew-1.3``). Moving the buffer only trades the gate's enable slack against
these registers, so from release 1.3 each delayed gate drives its leaf buffers itself, the
buffer that the tree builder put between them taken out, and takes whichever size of
``CLOCK_DELAY_GATES`` (``ICGx2`` to ``ICGx5``) brings its registers nearest the mean
arrival with 60 ps of slew at most at its leaves. The script stops the flow if a gate does
not drive exactly one buffer of the tree, or if taking it out removes any other cell.

The top's tree is built the same way, with the partitions' clock pins as sinks whose
insertion delay their views give (about 330 ps for a lane at SS), so the tree reaches the
partitions' pins early by that much. In run ``top-r19`` the tree builder reports latencies
of 178 to 532 ps over all sinks, partition pins included, and 38 ps of skew, with 64 ps of
slew at the registers at SS.

Sign-off holds every register at a data or scan port within 5% of the period (47.05 ps) of
the mean clock arrival of all of them. The tree builder balances all sinks alike, and in
``top-r19`` the 16 output registers of one leaf came 47.9 ps early at SS. After the tree,
``scripts/port_clock.tcl`` therefore looks at each leaf whose port registers average more
than 10 ps before their mean, with wires estimated from placement, and gives it whichever
lands them nearest the mean of another leaf buffer or one more buffer ahead of them, with
their slew kept within 60 ps. In ``top-r19`` that estimate put the early leaf 20 ps before
the mean, the flow's extracted layout 38 ps and sign-off 48 ps, so the threshold sits well
inside the window. In ``top-r21`` three leaves took another buffer (from 11 ps early to
within 2 ps at this stage), and port skew at SS fell to 34.5 ps.

The status store's output registers need more. With the eight status records of the
repaired tag rules, sign-off read them 30 to 58 ps before the mean (run ``signoff-f1``,
first part, 49.0 ps of port skew), where this step's estimate had every port register
within 20 ps of it. Their leaves (``PORT_CLOCK_LATE``, ``u_status.out_*``) therefore aim 40 ps
after the mean (``PORT_CLOCK_LATE_PS``), and port skew at SS reads 31.8 ps.

Hold after routing
~~~~~~~~~~~~~~~~~~

The top repairs hold once, after detailed routing, and not before. Estimates from placement
or global routes read the row stations' inputs up to 60 ps short (run ``top-r22``), and
every buffer that a repair put in on them was later found needless. The repair after
routing runs one round at each corner, FF first and then SS, each in a session of its own
on the parasitics extracted from the routed DEF as sign-off extracts them, with sign-off's
reference register for the port budgets. It pads only the ends that miss the margin, and it
may use the library's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars
elsewhere for pin access in crowded rows. Here each one is placed beside cells that stay
put, and the router has reached every one of them without a violation.

The margin is what remains between the repair's reading and sign-off's, with nothing kept
for estimates. Each term was measured on the top of run ``top-r23`` (run record):

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - The flow's hold at FF better than sign-off's, worst of sign-off's 20 worst endpoints
     - 0.07
   * - Loss between the repair's aim and the extracted final layout (the final layout read
       3.4 ps at a 3 ps margin, and 1.2 ps at 1 ps)
     - 0
   * - Top paths read flat, with the partitions' netlists, against the top alone (1.2 both)
     - 0
   * - The ECO's lanes in place of the frozen ones, top paths read flat (1.2 both)
     - 0
   * - Sum, rounded up to a whole ps
     - 1

The margin was therefore 1 ps. Once the status store's output registers were clocked later
for port skew (above), the lanes' outputs into them held by 1 ps on the lanes' views and
came up to 0.74 ps short in flat timing at FF, so the margin is now 5 ps
(``ROUTE_HOLD_MARGIN`` in the Makefile), and flat hold reads +3.0 ps. Hold inside a
partition reads the same flat as alone (9.9 ps in a lane at FF), so the partitions keep their
own margins.

The ECO's revised lane takes the same rounds on its routed patch, before its final report
(``ECO_ROUTE_HOLD_MARGIN`` and ``ECO_ROUTE_HOLD_CELLS`` in ``flow/eco.mk``). The patch's own
hold repair, on estimated wires and the budgets' mean clock arrival, reads the output ports'
setup a few ps short and leaves their hold alone; it had left ``out_bin[18]`` 0.024 ps short
of hold at FF in sign-off (run ``signoff-f1``). On the extracted patch these rounds read the
output ports' hold 14.9 ps worse than sign-off does (the router's timer takes the budgets'
reference register's late clock arrival for output hold; *Team tools*, Place and route), so their margin there is -13 ps, which is 2 ps against sign-off, and they may
use the flow's buffers only: a delay cell costs 179 ps at SS on a port and drives the top's
long wires weakly. The round at FF puts a ``BUFx2`` on ``out_bin[18]`` and ``out_bin[29]``,
and sign-off then reads the revised lane's hold +3.0 ps at FF and setup +11.0 ps at SS (run
record ``lane-eco-1.4``).

A clock gate is clocked up to 180 ps ahead of the registers that it feeds, because the
tree below it is deeper. The kernel's valid and tag reach the taps' gates through two
cells from the port, which leaves that enable short of time. The RTL's gates are
therefore placed in their SLVT flavour, whose enable setup is about 20 ps shorter, and
the enable then meets by 12 ps at SS (run ``lane-r10``).

Scan chains
-----------

Every flop is swapped for its scan twin after the floorplan, and the chains are stitched
by location after global placement, as laid out below.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Longest chain
     - Limit, less 15%
   * - ``rmc_lane``
     - 3,507
     - 12
     - 293
     - 330
   * - ``rmc_estimator``
     - 4,598
     - 14
     - 329
     - 347
   * - ``rmc_top``
     - 3,597
     - 12 (ports 62 to 73)
     - 300
     - 347

The first and last flop of each chain are the free flops nearest its ``scan_in`` and
``scan_out`` pins, since the port paths are timed at the functional clock. The rest run
in a serpentine through columns 5 um wide and are cut into equal runs. ``SDFHx1`` has
only ``QN``, so each flop shifts in its neighbour's complement. Each scan port has a
buffer of its own.

At the top, the serpentine runs through each channel in turn (down the west channel,
along each horizontal channel from the south, alternating direction, and down the east
channel), so that no hop crosses a partition. The 124 registers at the two ends of the
partitions' 62 chains stay plain flops and join no chain of the top, since a scan flop
there would take its shift data from another chain. ``make scan-shift-LEVEL`` shifts a
pattern through every chain of a routed level and checks it at the far end
(*Verification*).

Spare cells
-----------

Spare clusters (*Sizing*, Spare cells) are put down after global placement, before the
chains are stitched, by ``flow/scripts/spares.tcl``. Each cluster is a row of its cells
beside an anchor, and detailed placement legalizes them with the rest. The anchors are
found by query on the placed design:

* beside the control logic, a set's registers (by name, for example ``u_rows.*`` in the
  lane) are sorted along the axis in which they spread most and cut into equal runs, and
  each run's median place anchors one cluster;
* the remaining clusters go, one at a time, to the placed cell farthest from every anchor
  so far, so that every standard-cell region (each channel at the top) gets one before
  any gets two.

Only places of placed standard cells are candidates, so no spare lands in the keep-out or
under a macro. Places within 6 um of a macro's or a partition's edge (pin access and
halo), within 15 um of a partition's corner (the channel mouths at the top) or within
6 um of the die's edge (the pins) are left out.

Every spare is named ``spare_SET_N`` (``spare_rows1_7``, say) and every input but the
flop's clock and scan pins is tied low through the cluster's own ``TIELOx1``. Outputs stay
open. The gates and tie cells are marked do-not-touch, so that no repair sizes or removes
them. The flop is an ``SDFHx1`` on the functional clock, with its scan enable on
``scan_en`` and only D tied, so the tree takes it as a sink and the stitcher puts it on a
chain like any other flop. The tree builder stops on a do-not-touch sink, so the flops are
left free.

At the metal revision a spare leaves its tie for the patch's nets (*Metal revision:
correction disabled per antenna*), and ``flow/scripts/metal_edit.tcl`` takes for each gate
of the patch the nearest free spare of its kind.

