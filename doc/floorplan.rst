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
     - Utilization at placement
   * - ``rmc_top``
     - 370 x 475
     - 1.08 to 368.92 x 1.08 to 473.9
     - 81.5% (run ``top-r6``), not limited
   * - ``rmc_lane``
     - 350 x 92
     - 1.08 to 348.92 x 1.08 to 90.99
     - 49.8% (run ``lane-r2``)
   * - ``rmc_estimator``
     - 185 x 60
     - 1.08 to 183.92 x 1.08 to 58.86
     - 42.7% (run ``est-r1``)

Utilization counts cells, taps and macros over the core. The limit for a partition is
53%. Every level keeps a 1.08 um ring, four rows deep, between its die edge and its core,
for the pins.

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
     - 4 x 45.86
     - ``fakeram_256x128`` pairs of 16.72 + 12.42 + 16.72, the west macro mirrored so
       that both pin edges face the 12.42 um channel
   * - east logic
     - 82.55
     - kernel taps, output window, the three multiply-accumulate units, output stage

The buffer macros are 84 um tall and centred in the 89.91 um core. The macros take
12,791.9 um2 of the 31,272 um2 core, so they set most of the utilization.

With ``CONV_UNITS`` = 3 the lane placed at 51.3% in a 340 um strip (run ``lane-r1``).
The flops are swapped for scan flops after the floorplan, and each swap from
``DFFHQNx1`` (1.08 x 0.27 um) to ``SDFHx1`` (1.35 x 0.27 um) adds 0.073 um2. For the
3,479 flops of the lane that is 254 um2, or 0.8 points, which would leave under one point
for the clock tree, hold repair and the ECO reserve. We therefore widened the east logic
by 10 um, where the third multiply-accumulate unit sits, and the lane placed at 49.8%
(run ``lane-r2``). After the scan swap it is expected near 50.6%, with 2.4 points left
under the limit. Each micron of width costs 475 um2 of die, and 10 um keeps the top near
1.3:1.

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

Channels
--------

The channels hold the top's own logic:

* The west side channel holds the antenna port registers, the symbol sequencer, the
  configuration registers and the reset pipeline, beside the antenna and clock pins.
* The east side channel holds the stream output registers. They are held there by a
  placement region (``stream_outputs``), because the output budget leaves 443 ps from
  register to port, and left free the placer drew some of them toward the status logic
  in the band (run ``top-r3``).
* The channels on both sides of the band hold the four row-link stations, the kernel
  stations of lanes 1 and 2 and the status word store.
* The channel between lanes 0 and 1 holds lane 0's kernel station, and the channel
  between lanes 2 and 3 holds lane 3's.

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
     - 5.4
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
   * - M8, M9
     - 1.6
     - 40
     - top
     - mesh, the top's supply pins on M9

Partitions route signals up to M6 and the top up to M7. The M7 pitch keeps the straps at
most 30 um apart over a partition, as *Design review* row R10 asks. The vias from M6 to
M7 use a cut pitch of 0.34 x 0.08 um and those from M8 to M9 one of 0.114 um, which keeps
the cuts at the deck's spacing.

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
  enable. The flow adds none.

No tree has been built yet. Placement is timed with ideal clocks, so its hold figures
(about -4 ps at the fast corner) say little until the tree is in.
