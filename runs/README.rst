Layout runs
===========

These runs take every level through synthesis, floorplan and placement with
``CONV_UNITS`` = 3, by ``make synth-LEVEL floorplan-LEVEL place-LEVEL views-LEVEL``. The
lanes and the estimator come first, and the top reads their placed views. Runs on 4 and
on 8 threads gave the same figures.
Each figure is at the slow corner (SS, 0.63 V, 100 C) in functional mode, with ideal
clocks and wires estimated from placement, as the flow's placement report gives it.

The aim of this pass is every level placed on its designed floorplan with a setup WNS
no worse than -47 ps, about 5% of the 941 ps period. The last runs of all three levels
meet it with positive slack.

Runs
----

Hold is the worst over the slow and fast corners, which is the fast one in every run.
Utilization counts cells, taps and macros over the core, and at the top the partitions
count as macros. Cells are placed standard cells without taps, and area is their area
with the taps. No run went past placement, so no run has a routing overflow or a DRC
count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Cells
     - Area (um2)
   * - ``lane-r1``
     - ``rmc_lane``
     - placed
     - 33.5
     - 0
     - -4.0
     - not routed
     - not routed
     - 51.3%
     - 18,235
     - 2,790.4
   * - ``lane-r2``
     - ``rmc_lane``
     - placed, views
     - 41.7
     - 0
     - -3.9
     - not routed
     - not routed
     - 49.8%
     - 18,233
     - 2,797.1
   * - ``est-r1``
     - ``rmc_estimator``
     - placed, views
     - 1.3
     - 0
     - -4.1
     - not routed
     - not routed
     - 42.7%
     - 28,221
     - 3,948.2
   * - ``top-r1``
     - ``rmc_top``
     - placed
     - 41.7
     - 0
     - -4.2
     - not routed
     - not routed
     - 81.6%
     - 11,518
     - 1,824.2
   * - ``top-r2``
     - ``rmc_top``
     - placed
     - 131.5
     - 0
     - -4.2
     - not routed
     - not routed
     - 81.6%
     - 11,704
     - 1,852.1
   * - ``top-r3``
     - ``rmc_top``
     - placed
     - -7.2
     - -11.4
     - -4.1
     - not routed
     - not routed
     - 81.5%
     - 11,614
     - 1,849.3
   * - ``top-r4``
     - ``rmc_top``
     - placed
     - 159.1
     - 0
     - -4.2
     - not routed
     - not routed
     - 81.5%
     - 11,759
     - 1,856.2
   * - ``top-r5``
     - ``rmc_top``
     - placed
     - -1.4
     - -1.4
     - -4.2
     - not routed
     - not routed
     - 81.5%
     - 11,412
     - 1,807.7
   * - ``top-r6``
     - ``rmc_top``
     - placed
     - 158.7
     - 0
     - -4.1
     - not routed
     - not routed
     - 81.5%
     - 11,340
     - 1,806.5
   * - ``top-r7``
     - ``rmc_top``
     - placed
     - 94.2
     - 0
     - -4.1
     - not routed
     - not routed
     - 81.5%
     - 11,774
     - 1,865.6

The runs differ as follows:

* ``lane-r1`` and ``est-r1`` are the partitions as given, a 340 x 92 um lane and a
  185 x 60 um estimator. The estimator was placed twice, before and after a change to
  its comments alone, with the same figures.
* ``top-r1`` is the top as given, 360 x 475 um, on the views of ``lane-r1``.
* ``top-r2`` adds a top register at each end of every partition scan chain (*Scan port
  registers*).
* ``lane-r2`` widens the lane to 350 um (*Lane outline*).
* ``top-r3`` widens the top to 370 um for it, with the scan registers still in.
* ``top-r4`` holds the stream output registers to the east side channel (*Stream output
  registers*).
* ``top-r5`` takes the scan registers out again.
* ``top-r6`` gives the status store its own copy of the lane starts (*Stream output
  registers*).
* ``top-r7`` is placed on the views of the stitched partitions (``lane-r10``,
  ``est-r2``). Their scan pins are now real register paths, and without the scan
  port registers the top missed setup by 400.5 ps on the lanes' scan routes. With one
  register at each end of every partition chain back in the RTL, as ``top-r2`` had
  them, the worst path has 94.2 ps to spare.

The final state is ``lane-r2``, ``est-r1`` and ``top-r6``. Hold at the slow corner is
6.3 ps in ``lane-r2``, 5.8 ps in ``est-r1`` and 5.9 ps in ``top-r6``. The placer's own
density overflow ended at 0.099, 0.099 and 0.094 in these three, and the detailed
placement check found no violation. ``make check`` (floorplan targets) and
``make early`` (sign-off's early run) pass on all three, and the testbench passes all
twelve runs on the RTL of ``top-r6``.

The failures known from the pass before this one did not come back. The lane's path from
``u_input.port_bin`` to ``u_detector.cross_term``, then 49 ps short, is the lane's worst
in ``lane-r2`` with 41.7 ps to spare, and the estimator's ``u_accum.sum_re_q`` is not
among its five worst endpoints.

Pictures
--------

``rmc_lane_place.png`` and ``rmc_estimator_place.png`` show ``lane-r2`` and ``est-r1``,
and ``rmc_top_place.png`` shows ``top-r19``. They are generated by ``make picture-LEVEL``
(``flow/scripts/picture.tcl``) from the placed DEF, at 0.27 um a pixel, and copied here
from ``build/LEVEL/place.png``. The picture shows macros, cells and pins, without the
layers, wires or supply grid. The routed pictures are described under *First full pass*.

First synthesis by CONV_UNITS
-----------------------------

Cells and registers as synthesis first reports them, with macros and partitions counted
as one cell each. The area is that of the standard cells alone.

.. list-table::
   :header-rows: 1

   * - Level
     - ``CONV_UNITS``
     - Cells
     - Registers
     - Cell area (um2)
   * - ``rmc_lane``
     - 1
     - 11,000
     - 2,861
     - 1,720.2
   * - ``rmc_lane``
     - 2
     - 13,761
     - 3,169
     - 2,120.8
   * - ``rmc_lane``
     - 3
     - 16,724
     - 3,479
     - 2,531.2
   * - ``rmc_estimator``
     - any
     - 26,083
     - 4,402
     - 3,753.1
   * - ``rmc_top``, own cells
     - 3
     - 7,366
     - 3,288
     - 1,198.6

The lane's counts at 1 and 2 were synthesized from a copy of the package with only
``CONV_UNITS`` changed, and the count at 3 is that of ``lane-r1``. The estimator does not
read ``CONV_UNITS``. Neither does any module of the top, whose own cells were counted on
the RTL of ``top-r6`` only (7,371 cells, less the five partitions).

Clock tree and routing
----------------------

These runs take the lane, and then the estimator, from scan insertion to GDS, by
``make place-LEVEL route-LEVEL gds-LEVEL``, on 4 threads. Each run changed one thing
from the run before and was judged at the stage named. Setup, hold and skew come from
sign-off's partial run (``signoff run signoff/LEVEL.toml --only slack,electrical,clocks``)
where the run reached it, otherwise from the flow at that stage. Setup is at SS and hold
at FF, the worst corner for each, in functional mode. Overflow is that of global routing
after its repairs, and the router count is what detailed routing left.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage, from
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks, edges)
     - Router
     - Utilization
     - Hold buffers
   * - ``lane-r3``
     - ``rmc_lane``
     - clock tree, flow
     - -128.8
     - -22,125
     - -57.4
     - not routed
     - not routed
     - 52.6%
     - 4,850, the limit
   * - ``lane-r4``
     - ``rmc_lane``
     - clock tree, flow
     - -19.6
     - not read
     - 6.1
     - not routed
     - not routed
     - 51.7%
     - 2,094
   * - ``lane-r5``
     - ``rmc_lane``
     - global route, flow
     - 10.2
     - 0
     - 10.6
     - 62 on 61
     - 3
     - 51.6%
     - 2,545
   * - ``lane-r6``
     - ``rmc_lane``
     - routed, sign-off
     - 12.5
     - 0
     - 10.2
     - not kept
     - 0
     - 52%
     - not kept
   * - ``lane-r7``
     - ``rmc_lane``
     - routed, sign-off
     - 1.9
     - 0
     - 7.5
     - 35 on 35
     - 0
     - 52%
     - 1,794
   * - ``lane-r8``
     - ``rmc_lane``
     - routed, sign-off
     - 11.9
     - 0
     - 7.4
     - 9 on 9
     - 0
     - 51.6%
     - 2,232
   * - ``lane-r9``
     - ``rmc_lane``
     - routed, sign-off
     - 8.0
     - 0
     - 7.7
     - 49 on 49
     - 0
     - 51.6%
     - 2,552
   * - ``lane-r10``
     - ``rmc_lane``
     - routed, sign-off
     - 11.9
     - 0
     - 7.4
     - 9 on 9
     - 0
     - 51.6%
     - 2,232
   * - ``est-r2``
     - ``rmc_estimator``
     - routed, sign-off
     - 27.4
     - 0
     - 7.6
     - 1 on 1
     - 0
     - 49.1%
     - 3,156

The runs differ as follows:

* ``lane-r3`` swaps and stitches the scan flops and builds the tree with the SRAMs'
  clock pins taken off and hung on the nearest register leaf after it (*SRAM clock
  pins*).
* ``lane-r4`` leaves the SRAMs on the tree. A second run with the tree builder's clock
  gate copies gave the same figures.
* ``lane-r5`` puts the RTL's clock gates in their SLVT flavour (*Clock gate enables*).
* ``lane-r6`` keeps the buffer pairs 0.074 um apart (*Buffer pair spacing*).
* ``lane-r7`` reads the SDC in layout mode, with ``scan_en`` free, and puts back the
  port buffers that repair had taken out (*Scan enable and port buffers*).
* ``lane-r8`` has the repairs after the tree aim at 20 ps of setup slack (*Setup
  margin*).
* ``lane-r9`` moves that margin to the shared settings, where the floorplan's repair
  reads it too (*Setup margin*).
* ``lane-r10`` sets the margin for the steps from the tree on only, and repeats
  ``lane-r8``.
* ``est-r2`` is the estimator with the flow of ``lane-r9`` and 14 chains (*Estimator to
  GDS*). Under the settings of ``lane-r10`` it gave the same DEF.

The final state is ``lane-r10`` and ``est-r2``. In both, sign-off's slack, electrical
and clocks groups pass, and so do its placement and routing groups. The lane's 12 chains
hold 290 flops each but one of 289, and the estimator's 14 hold 315 or 314. A trace of
each routed netlist from every ``scan_in`` through the chain's flops, buffers and
inverters reached the matching ``scan_out`` with those counts. That trace was a one-off
and is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-r10``
     - ``est-r2``
   * - setup slack at SS, TT, FF (ps)
     - 11.9, 87.5, 127.5
     - 27.4, 114.7, 161.6
   * - hold slack at SS, TT, FF (ps)
     - 18.4, 12.6, 7.4
     - 23.0, 15.6, 7.6
   * - mean clock latency at SS (ps)
     - 347
     - 221
   * - clock skew (ps)
     - 32.9
     - 17.8
   * - clock slew at TT (ps)
     - 37.7
     - 41.4
   * - port skew (ps)
     - 16.2
     - 10.5
   * - utilization
     - 51.6%
     - 49.1%
   * - placed cells
     - 21,182
     - 31,714
   * - router violations
     - 0
     - 0

The lane's worst setup path in ``lane-r10`` runs from ``kernel_tag[1]`` to the clock
gate of ``u_taps.g_half[1]``, and its worst hold path from ``u_input.late`` to
``u_input.g_position[3].position_bin[25]``.

``rmc_lane_route.png`` shows ``lane-r10`` as routed, from ``make route-picture-rmc_lane``
(``flow/scripts/route_picture.tcl``) at 0.4 um a pixel, with the signal and clock wires
on M2 to M6 and the macros, and without cells, fill or the supply grid.

Open
----

* The estimator's 1.3 ps at placement (``est-r1``, on the first multiplier stage of
  the accumulation engine) became 27.4 ps at SS once routed (``est-r2``), and that
  stage is still the one to watch.
* The top has no clock tree, scan chains of its own or routing yet.
* Only sign-off's slack, electrical, clocks, placement and routing groups have been run
  on the routed lane and estimator. No chain has been flushed in simulation, and DRC,
  LVS, power, drop and the logic checks are not run.
* The kernel's valid and tag reach the taps' clock gates through two cells from the
  port. That enable has 11.9 ps at SS in ``lane-r10`` and sets the lane's setup slack.
* The lane's setup WNS after placement is -2.7 ps with the scan flops, against 41.7 ps
  without them, and the repairs after the tree recover it.

First full pass
---------------

These runs take every level to GDS with the partitions' views written from their routed
layouts, by ``make gds-LEVEL views-LEVEL``, on 7 or 8 threads. The partitions are laid out
first and the top is built on their views. Setup is at SS and hold at FF in functional
mode, from the flow's final report where the level was routed; the sign-off figures are
under *Sign-off runs* below. Overflow is global routing's worst congestion after its
repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change from the run before
     - Result
     - Setup (ps)
     - Hold buffers
   * - ``lane-r11``
     - ``rmc_lane``
     - the router's noise cures off, outputs hold 50 ps
     - routed, 0 violations, 51.8%; drop 1.07% fed over all its M6 pins
     - 2.9
     - not counted
   * - ``lane-r12``
     - ``rmc_lane``
     - M5 straps 2.7 um apart
     - routed, 0 violations, 51.8%; drop 0.48% fed at the M7 landing points
     - -6.5 in the flow, sign-off below
     - not counted
   * - ``est-r3``
     - ``rmc_estimator``
     - as ``lane-r11`` and ``lane-r12``
     - routed, 0 violations, 49.3%
     - 28.5
     - not counted
   * - ``est-r4``
     - ``rmc_estimator``
     - a trial in a scratch tree, not kept: M5 straps 1.08 um apart over the register
       files, fed every 24 um
     - routed; sign-off IR 1.62%, worse than ``est-r3``'s 1.49%, so rejected
     - not read
     - not counted
   * - ``top-r8``
     - ``rmc_top``
     - the routed partitions' views, the top's own chains and tree
     - global routing stopped, 303% at the east end of the channel between lanes 0 and 1
     - not routed
     - 2,311
   * - ``top-r9``
     - ``rmc_top``
     - the kernel stations held to the band east of the keep-out
     - global routing stopped, 165% at the same place
     - not routed
     - not counted
   * - ``top-r10``
     - ``rmc_top``
     - the row stations held to the channels beside the estimator
     - global routing stopped, 384% at the west end of the channel above the estimator
     - not routed
     - not counted
   * - ``top-r11``
     - ``rmc_top``
     - the row stations held beside their lanes, the nets over the inner lanes kept whole,
       the top's chains stitched by channel
     - global routing stopped, 237% in the west channel beside lane 2
     - not routed
     - not counted
   * - ``top-r12``
     - ``rmc_top``
     - the noise cures off (partitions ``lane-r11`` and ``est-r3``)
     - global routing stopped, 187% in the west channel beside lane 2
     - not routed
     - not counted
   * - ``top-r13``
     - ``rmc_top``
     - partition outputs hold 50 ps
     - global routing stopped, 225%; the stations' clock pins at 176 ps of slew
     - not routed
     - 3,938 at the tree
   * - ``top-r14``
     - ``rmc_top``
     - the station regions removed
     - routed, 0 violations, GDS; 113, 139 and 113 gcell edges over on M2, M4 and M6
     - 19.0
     - 4,858
   * - ``top-r15``
     - ``rmc_top``
     - the SRAM derate for flat timing in the top's constraints; the partitions of
       ``lane-r12`` and ``est-r3``
     - routed, 0 violations, GDS; 119, 157 and 101 gcell edges over
     - 126.7
     - 5,989
   * - ``top-r16``
     - ``rmc_top``
     - the estimator's own M7 straps, 12 um apart
     - routed, 0 violations, GDS; sign-off's slack group: 12 inputs miss hold by up to 19 ps
     - 38.2
     - not counted
   * - ``top-r17``
     - ``rmc_top``
     - layout mode asks 40 ps more hold of the inputs
     - routed, 0 violations, GDS; one input misses hold by 1.8 ps at sign-off
     - 26.4
     - 7,338
   * - ``top-r18``
     - ``rmc_top``
     - layout mode asks 60 ps more hold of the inputs
     - routed, 0 violations, GDS; 157, 180 and 127 gcell edges over
     - 17.6
     - 7,462
   * - ``top-r19``
     - ``rmc_top``
     - M8 and M9 straps 20 um apart and 2 um wide, the first bump 12.5 um from a strap's
       end (*Floorplan and clocking*, Power feed)
     - routed, 0 violations, GDS; 99, 123 and 92 gcell edges over; the grid solve 1.31%
     - 22.6
     - 7,087
   * - ``top-r20``
     - ``rmc_top``
     - a trial in a scratch tree, not kept: the tree's skew bound 20 ps in place of 30
     - the same tree as ``top-r19`` (38.3 ps of skew, latencies 177.6 to 531.8 ps)
     - not read
     - 7,087
   * - ``lane-r13``
     - ``rmc_lane``
     - supply vias within 0.12 um of an SRAM's signal pins taken out (300, along three
       SRAMs' pin edges)
     - routed, 0 violations, 51.7%; drop 0.48%; no M4.S.2 marker in either sign-off's DRC
     - 13.3
     - not counted
   * - ``top-r21``
     - ``rmc_top``
     - the partitions of ``lane-r13`` and ``est-r3`` (rebuilt with the same step, which took
       no via out of the estimator, and every recorded figure the same); the port
       registers' clock step after the tree
     - routed, 0 violations, GDS; 44, 110 and 53 gcell edges over; port skew 34.5 ps at
       sign-off
     - 25.5
     - 7,242
   * - ``top-r22``
     - ``rmc_top``
     - hold repaired after routing at FF with extracted parasitics (15 ps margin), none at
       global route, no extra input hold in layout mode
     - routed, 0 violations, GDS; sign-off setup +163.7 ps, hold +2.3 ps, port skew 25.3 ps
     - 163.7 at sign-off
     - 1,837
   * - ``lane-eco-1``
     - ``rmc_lane``
     - the widened-mask ECO on the routed ``lane-r13`` (record ``lane-eco-1.rst``)
     - routed, 0 violations, 52.1%, outline, pins and macros unchanged
     - 9.0 at sign-off
     - not counted
   * - ``top-r23-t1`` to ``t5``
     - ``rmc_top``
     - trials toward ``top-r23``: repair padding, an SS round, no repair at the tree, the
       margin (record ``top-r23.rst``, Trials on the way)
     - ``t2`` failed sign-off hold at SS by 4.1 ps; the others passed
     - 137.0 at sign-off
     - 2,920 to 585
   * - ``lane-eco-2``
     - ``rmc_lane``
     - the ECO again on ``lane-r13``, with the exact list of removed cells for the [frozen]
       check and the new extraction (record ``lane-eco-2.rst``)
     - routed, 0 violations, 52.1%; sign-off PASS in ``signoff-c5``
     - 7.2 at sign-off
     - not counted
   * - ``top-r23``
     - ``rmc_top``
     - every routed layout extracted from its DEF as sign-off extracts it; the top's hold
       repaired only after routing, a round at FF and at SS against sign-off's reference
       register, failing ends only, delay cells allowed, 1 ps margin (record ``top-r23.rst``)
     - routed, 0 violations, GDS; sign-off setup +137.0 ps, hold +1.2 ps, port skew 26.2 ps
     - 137.0 at sign-off
     - 585

Records of other studies in this pass: ``ir-top-r21.rst`` splits the top's sign-off IR
reading at each partition, ``drc-seeds.rst`` runs the sign-off DRC with two further seeds at
every level, and ``drc-seeds-2.rst`` with seeds 2 and 3 at the top and 4 to 7 at the lane,
the ECO lane and the estimator on the layouts of release 1.1.

Each run has a short record of its own in this folder (``LEVEL-rN.rst``), and
``top-r14.rst`` gives the causes of the top's overflow and how each was taken out. Flat timing of
``top-r21`` (``make flat-timing``) reads +25.5 ps of setup at SS and +9.3 ps of hold at FF
in functional mode, and passes in shift mode (``top-r19``: +22.6 ps and +8.8 ps). Flat timing
of ``top-r23`` in the release run reads +39.6 ps and +1.2 ps (``signoff-c5``).

``rmc_top_route.png``, ``rmc_lane_route.png`` and ``rmc_estimator_route.png`` show
``top-r24``, ``lane-r14`` and ``est-r5`` (release 1.2) as routed, from ``make route-picture-LEVEL``, with
the signal and clock wires and the macros, and without cells, fill or the supply grid. At
the top the routes of the outer lanes cross the inner lanes on M7: the row links at the
west end and the kernels at the east end.

Sign-off runs
-------------

Each level was run whole with ``signoff run signoff/LEVEL.toml -j 4 --record``, the
partitions first, on the layouts of ``lane-r12``, ``est-r3`` and ``top-r19``. The excerpts in
``signoff/`` give every check's line and a few of its notes, and ``signoff.csv`` holds the
recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
   * - verdict
     - PASS
     - PASS
     - FAIL (drc, clocks), IR open
   * - setup at SS, func (ps)
     - +14.5
     - +32.1
     - +40.1
   * - hold at FF (ps)
     - +7.9
     - +8.1
     - +4.0
   * - static IR drop
     - 0.48% at 238 feed points a supply
     - 0.60% at 165
     - 9.0% in the command's run (a tool item), 1.29% by ``make top-ir``
   * - power (mW)
     - 65.2
     - 17.2
     - 281.2, of which 3.1 its own cells
   * - lines, branches
     - 98.8%, 97.4%
     - 98.1%, 95.5%
     - 98.6%, 96.4%
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - run time
     - 18 min
     - 18 min
     - 74 min, 61 of them DRC on 356 windows

Before these, the lane's first whole run (``lane-r11``) failed on its drop (1.07% fed over
all its M6 pins), on 23 of 30 mutants and on its 32 constant row bits, and the estimator's
first (``est-r3`` fed every 24 um) on its drop (1.49%) and its 128 unread row bits. The top's
first run (``top-r18``) passed every check that it reached but its IR run before it was
stopped for the mesh of ``top-r19``.

The top's run of ``top-r19`` failed on two checks. Port skew at SS is 47.9 ps on
``u_status.out_bin[81]`` against a window of 47.05 ps, with 14 of 548 port registers
outside it; a tree built with a skew bound of 20 ps in place of 30 came out the same. DRC
found 54 markers of rule M4.S.2 (40 nm M4 spacing), all inside the lanes at the pin
edges of the east SRAMs of buffer pairs 2 and 3 (lane x 158.1 and 204.0 um), which the
lane's own run, drawing 70 of its 350 windows, did not reach.

::

    FAIL  clocks   fail port_skew/func/SS/clk: 0.047925 ns (at most 0.04705),
                   u_status.out_bin[81]$_DFF_P_/CLK at 0.4339, mean 0.4818; 14 of 548 port registers over
    FAIL  drc      fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (168.11, 295.88)
                   in rmc_top ... stock blocks have none

Whole run from a clean checkout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it ran
     - Result
   * - ``signoff-q1``
     - cd88856, working tree
     - ``--only clocks,timing`` and then ``--only ir`` on ``top-r21``
     - port skew 34.5 ps; IR 0.41%, which led to the IR row being taken off
   * - ``signoff-c1``
     - 0c4b4eb
     - ``make signoff`` from a clean clone
     - 16 of 17 steps; the top FAIL on its IR run (8.97%), whose row had been taken off
   * - ``signoff-c2``
     - 7f9a98d
     - ``make signoff`` from a clean clone, the IR row back
     - 17 of 17 steps, 50 min; lane and estimator PASS, top OPEN
   * - ``signoff-c3``
     - ddf4cd0
     - ``make signoff`` from a clean clone, with the extended ``wrap`` and ``full_scale``
     - 17 of 17 steps, 44 min; the same verdicts and recorded figures
   * - ``signoff-q2``
     - 8af654a, working tree
     - the command on ``rmc_top`` alone (``top-r22``), whole, ``-j 8``, record ``signoff-q2.rst``
     - FAIL on ``levels`` and ``record`` only, as a run without its partitions' runs must;
       DRC and LVS pass with the new hold buffers
   * - ``signoff-q3``
     - 69ce8c0, working tree
     - the command on ``rmc_lane_eco`` alone, whole, on the first ECO lane, record ``signoff-q3.rst``
     - FAIL on ``clocks`` (leaf slew 179 ps at TT) and ``record``; led to the ECO's own leaf buffers
   * - ``signoff-c4``
     - 69ce8c0
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone, the frozen design and
       the ECO (record ``signoff-c4.rst``)
     - 28 of 28 steps, 95 min; lane, estimator and lane ECO PASS, top and top ECO OPEN
   * - ``signoff-q4``
     - a0218c6
     - ``make signoff`` from a clean clone, stopped in the lane's run (record ``signoff-c5.rst``)
     - led to the explicit bar of the hold repair after routing
   * - ``signoff-q5``
     - c71017c
     - ``make signoff`` from a clean clone, stopped after the lane and the estimator passed
     - led to the ECO lane's bench
   * - ``signoff-q6``
     - 2220972
     - ``make signoff`` from a clean clone, stopped in the ECO's steps
     - the top's run refused its folder, into which a process of ``signoff-q5`` had written
   * - ``signoff-q7``
     - working trees before 16526cd and c71017c
     - ``--only slack,clocks`` (and ``electrical``) on the top trials and ``--only slack`` on the
       lane, the estimator and the ECO, for ``make route-timing``
     - ``top-r23-t2`` FAIL on hold at SS; the rest pass (record ``top-r23.rst``)
   * - ``drc-s2`` to ``drc-s7``
     - 2220972, layouts of the release run
     - ``--only drc --seed S`` at every level (record ``drc-seeds-2.rst``)
     - 14 runs, all pass, no marker beyond the stock rules
   * - ``signoff-c5``
     - 2220972
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone, the frozen design and
       the ECO, release 1.1 (record ``signoff-c5.rst``)
     - 32 of 32 steps, 128 min; lane, estimator and lane ECO PASS, top and top ECO OPEN
   * - ``signoff-q8``
     - 6529f15
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone, release 1.2's first
       attempt, stopped in the top's run (record ``signoff-q8.rst``)
     - lane and estimator PASS; the lane's control draw 18 of 20 (mutant 109), which led to
       the lane's row-link bench
   * - ``signoff-q9``
     - 7ad66ec
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone, stopped in the ECO top's run
       (record ``signoff-q9.rst``)
     - lane, estimator and ECO lane PASS, top OPEN on ir; ``flat-timing`` FAIL on 22.9 ps of
       hold at the top's input ports, read against the router's reference register, which
       led to the flat sessions finding sign-off's (*Sign-off*, Further checks)
   * - ``signoff-c6``
     - 5f95e4b
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone, the frozen design and
       the ECO, release 1.2 (record ``signoff-c6.rst``)
     - 32 of 32 steps, 107 min; lane, estimator and lane ECO PASS, top and top ECO OPEN on
       tool rows only; every power goal met

The table below is of ``signoff-c2``; ``signoff-c3`` gave the same figures but for coverage
and mutants, which are in *Verification*.

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit 7f9a98d, with
the command on 12 cores. It builds every level from synthesis to GDS (``lane-r13``,
``est-r3`` and ``top-r21``), runs the command on each level in turn and then the
project's checks on the routed layouts. A first run, on a clone of the commit before, had
ended with the top's IR run failing outside the pending list, because its row had been
taken off after a run of that check alone, which leaves the partitions' current out (see
``top-r21.rst``). The row was put back and the whole target run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
   * - verdict
     - PASS
     - PASS
     - OPEN (IR, a tool item)
   * - setup at SS, func (ps)
     - +11.6
     - +32.1
     - +35.4
   * - hold at FF (ps)
     - +9.9
     - +8.1
     - +9.4
   * - port skew at SS (ps, window 47.05)
     - 11.7
     - 9.2
     - 34.5
   * - static IR drop
     - 0.48%
     - 0.60%
     - 8.97% in the command's run (a tool item), 1.29% by ``make top-ir``
   * - DRC windows drawn
     - 70 of 350
     - 36 of 114
     - 356 of 1,776
   * - power (mW)
     - 65.2
     - 17.2
     - 280.9
   * - lines, branches
     - 98.8%, 97.4%
     - 98.1%, 95.5%
     - 98.6%, 96.4%
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - run time
     - 9 min
     - 9 min
     - 27 min, DRC on 356 windows

The project's checks that follow (targets, feed points, the grid solve, flat timing, scan
shift and the four-state checks) all passed, and the whole target took 50 minutes, 17
steps passed and none failed. The first run recorded the same figures.

Beyond the command's sampled DRC, the lane's routed GDS was also cut into all 350 windows
of 10 um (with 1 um borders, interconnect layers only) and the flow's KLayout deck run on
each, by a one-off script outside the project. Every marker in every window lies in a rule
that stock blocks break too (the via-array rules V2, V4 and V5, M1.S.2, M4.S.3 to M4.S.5 and
M5.S.5), and none in M4.S.2. The estimator and the top were not checked so.

Power pass (release 1.2)
------------------------

These runs take the block from release 1.1's power to release 1.2's: every SRAM and each
register-file port clocked only in the cycles in which it is enabled, and the sequencer's lane
data registers clocked only after a valid word (run record ``power-1.2.rst``). Each layout was
judged by the sign-off command with ``--only timing,power`` (and ``clocks`` at the top), each
run in a folder of its own; the release run ``signoff-c6`` then built and judged everything
again from a clean clone. Power is the command's figure on the workload at TT; at the top, in
these ``--only`` runs, the partitions had no runs of their own to count, so the figure there
is the top's own cells alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Judged by
     - Result
   * - ``power11-lane0`` to ``lane3``
     - ``rmc_lane``
     - release 1.1's lane measured at each of the four bench instances (record ``power-1.1.rst``)
     - ``--only power`` on the layouts of ``signoff-c5``
     - 65.170, 65.169, 65.167, 65.168 mW
   * - ``lane-r14-t1``
     - ``rmc_lane``
     - a clock gate at each SRAM, enabled by its chip enable (record ``lane-r14.rst``)
     - ``lane-p1``
     - FAIL: setup -3.3 ps at SS from ``kernel_tag[0]`` to a taps clock gate; 39.52 mW
   * - ``lane-r14``
     - ``rmc_lane``
     - the taps' two clock gates one ``BUFx2`` after the tree (record ``lane-r14.rst``)
     - ``lane-p2``
     - setup +17.9 ps, hold +7.9 ps; 39.52 mW
   * - ``est-r5``
     - ``rmc_estimator``
     - a clock gate at each register-file port, enabled by the port's enable (record
       ``est-r5.rst``)
     - ``est-p1``
     - setup +34.1 ps, hold +6.8 ps; 6.12 mW
   * - ``top-r24-t1``
     - ``rmc_top``
     - the gated partitions' views; the top as in 1.1 (record ``top-r24.rst``)
     - ``top-p1``
     - setup +144.9 ps, hold +1.1 ps, 568 hold cells; own cells 2.995 mW against 3.0
   * - ``top-r24``
     - ``rmc_top``
     - the sequencer's lane bin and pilot registers behind a clock gate for each antenna
       (record ``top-r24.rst``)
     - ``top-p2``
     - setup +126.5 ps, hold +1.1 ps, port skew 36.0 ps, 429 hold cells; own cells 2.481 mW
   * - ``lane-eco-3``
     - ``rmc_lane``
     - the ECO on ``lane-r14`` (record ``lane-eco-3.rst``)
     - ``lane-eco-p1``
     - FAIL: setup -698 ps at SS, slew on two new cells; the router took its setup repair back
   * - ``lane-eco-4``
     - ``rmc_lane``
     - the ECO's setup repair with hold set aside, then the hold repair (record ``lane-eco-3.rst``)
     - ``lane-eco-p2``
     - setup +16.1 ps, hold +6.4 ps; 39.76 mW
   * - ``power-lanes``
     - ``rmc_lane``
     - ``make power-lanes`` on ``lane-r14``, lanes 1 to 3 each on its own bench instance
     - ``--only power``, three runs
     - 39.518, 39.517, 39.518 mW
   * - ``function-1``, ``function-2``
     - ``rmc_top``
     - ``make signoff-function`` (lock, design, bench, mutants, coverage) after the SRAM
       gates, and again after the sequencer's gates (record ``mutants-1.2.rst``)
     - the command's function checks
     - both pass; ``function-2``: mutants 28 of 30 and 20 of 20, lines 98.8%, branches 97.0%
   * - ``lane-m1``, ``lane-eco-m1``
     - ``rmc_lane``
     - the lane's row-link bench added to the lane's and the ECO lane's configurations
       (record ``mutants-1.2.rst``)
     - ``--only bench,mutants,coverage``
     - lane 28 of 30 and 19 of 20 (18 of 20 without the bench, in ``signoff-q8``); ECO lane
       29 of 30 and 19 of 20
   * - ``top-eco-m1``
     - ``rmc_top``
     - the ECO top's function checks on the patched sources (record ``mutants-1.2.rst``)
     - ``--only bench,mutants,coverage``
     - 28 of 30 and 20 of 20

Spares and metal revision (release 1.3)
---------------------------------------

These runs put spare clusters into every level's base (record ``spares-1.3.rst``), mended the
lane's port skew (record ``skew-1.3.rst``), and mapped the metal revision onto the spares
(record ``metal-1.3.rst``). Each trial was built in a folder of its own and judged with the
sign-off command, each run with its own output folder; the release run then built and judged
everything again from a clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Judged by
     - Result
   * - ``lane-t1``
     - ``rmc_lane``
     - first spare placement, anchors sorted along x
     - ``lane-s1``, a whole run
     - PASS; setup +9.3 ps, hold +4.7 ps, port skew 39.0 ps, 39.49 mW, drop 0.26%
   * - ``top-t1``
     - ``rmc_top``
     - on ``lane-t1``; three clusters by the configuration
     - ``metal-t1``
     - no cell clear of a 6 um margin in the 9 um channels; with 1.5 um, a short on M6
       from the revision's stage
   * - ``lane-t2``, ``top-t2``
     - ``rmc_lane``, ``rmc_top``
     - anchors sorted along a set's longer axis; four clusters each by the top's
       configuration and sequencer
     - ``metal-t2``; ``lane-metal-s1``, a whole run of the revised lane
     - routed clean; the revised lane passed every check but the record, which needs a row
   * - ``lane-f1``
     - ``rmc_lane``
     - release 1.2's placement with the delayed tap gates on leaves of their own
     - ``--only clocks,slack`` and ``--only electrical,equiv,structure,placement``
     - port skew 17.3 ps (35.9), clock skew 33.6 ps (55.2); setup +16.3 ps, hold +9.9 ps
   * - ``lane-r16``
     - ``rmc_lane``
     - spares and the lane's skew fix: the release base
     - ``lane-s2``, a whole run
     - every check passed but the record, whose rows were release 1.2's; setup +21.0 ps,
       hold +6.7 ps, 39.46 mW
   * - ``est-r6``
     - ``rmc_estimator``
     - spares: the release base
     - ``est-s1``, a whole run
     - stopped in its timing checks, whose processes were ended with their folder's; the
       release run judged it
   * - ``top-r26``
     - ``rmc_top``
     - spares, on ``lane-r16`` and ``est-r6``: the release base
     - ``top-s1``, ``--only timing,layout``
     - setup +107.9 ps, hold +1.3 ps, port skew 29.8 ps (36.0), clock skew 64.0 ps (74.4),
       own cells 2.66 mW, drop 0.37%: the command's IR run passes
   * - ``metal-t3`` to ``metal-t14``
     - ``rmc_top``
     - the revision's stage on ``top-r26`` (record ``metal-1.3.rst``)
     - the stage's timing session; ``--only timing``
     - from -721 ps of setup to a pass of the timing group with 61 spares
   * - ``signoff-q10``
     - all
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of a4076b6, stopped after
       ``check-base`` (record ``signoff-c7.rst``)
     - the run itself
     - base rebuilt and equal to its digests; stopped because the top's revision then missed
       setup by 721 ps (``metal-t3``)
   * - ``signoff-c7``
     - all
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of 38c4473, release 1.3
       (record ``signoff-c7.rst``)
     - the run itself
     - stopped after 36 steps at the revised lane's sign-off; lane and estimator PASS, top FAIL
       on its IR tool item alone, whose row had been taken out; the ECO's steps FAIL at its
       first comparison
   * - ``metal-s1``, ``metal-s2``
     - ``rmc_lane``, ``rmc_top``
     - whole runs of ``rmc_lane_metal`` and ``rmc_top_metal`` with ``--record`` on layouts
       identical to the release run's (record ``metal-1.3.rst``)
     - the runs themselves
     - ``rmc_lane_metal`` PASS (setup +20.7 ps, hold +7.0 ps, mutants 29 and 19, 7 nets
       rerouted, no cell changed); ``rmc_top_metal`` stopped in its DRC for the landing, every
       check that had ended passed
   * - ``signoff-d1``
     - all
     - ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of 6ceacbb, end to end
       (record ``signoff-d1.rst``)
     - the run itself
     - 32 steps passed, 12 failed, the ECO's, at its first comparison before its repair;
       ``rmc_lane``, ``rmc_estimator`` and ``rmc_lane_metal`` PASS, ``rmc_top`` and
       ``rmc_top_metal`` OPEN on ir alone; the revised top's flat timing, targets, grid and
       hand-off set built and passed
   * - ``lane-eco-2a``
     - ``rmc_lane``
     - the ECO on 1.3's lane, points from the open tools' comparison (record
       ``lane-eco-1.3.rst``)
     - ``--only frozen,placement,slack,clocks,electrical``
     - port skew 62.6 ps at SS (limit 47.05): new flops had become chain ends; the patch had
       removed the 12 spare flops
   * - ``lane-eco-2b``
     - ``rmc_lane``
     - new flops never end a chain
     - the same groups
     - every group passed; port skew 19.4 ps at SS, setup +16.2 ps, hold +5.6 ps
   * - ``lane-eco-2``
     - ``rmc_lane``
     - the spare cells kept; chain tracing through inverters (59566e3)
     - ``eco-s1``, a whole run of ``rmc_lane_eco``; ``eco-s2``, a whole run of
       ``rmc_top_eco``
     - ``rmc_lane_eco`` PASS (setup +16.5 ps, hold +4.9 ps, port skew 15.3 ps, 52.06%);
       ``rmc_top_eco`` FAIL on levels alone besides its tool rows, the folder's estimator GDS
       having no whole run there
   * - ``drc-seeds-1.3``
     - all
     - ``--only drc`` with further seeds on 1.3's layouts and the revision's (record
       ``drc-seeds-1.3.rst``)
     - the drc check alone
     - lane seeds 4 to 7, estimator and revised lane seeds 4 and 5: every run passed (42%, 61%
       and 34% of the windows seen with the whole run's draw); the tops' seed 2 first stopped
       unfinished, then seeds 2 and 3 of the top and the revised top on ``signoff-e1``'s
       layouts passed (41% each)
   * - ``signoff-e1``
     - all
     - ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=15`` from a clean clone of
       35b7acd, end to end, release 1.3 (record ``signoff-e1.rst``)
     - the run itself
     - 44 steps passed, 0 failed, in 2 h 14 min; ``rmc_lane``, ``rmc_estimator``,
       ``rmc_lane_eco`` and ``rmc_lane_metal`` PASS, ``rmc_top`` and ``rmc_top_metal`` OPEN on
       ir alone, ``rmc_top_eco`` OPEN on frozen and ir alone
   * - ``tags-1.4``
     - all
     - the tag and close rules repaired and every level laid out again (record
       ``tags-1.4.rst``)
     - the run ``tag_rules`` on the RTL before and after the repair
     - ``tag_rules`` fails on 1a566c5 in every scenario and passes on 1.4, in the frozen design
       and both patched copies
   * - ``signoff-f1``
     - all
     - ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=15`` from a clean clone of
       7a7c567, then the steps that read the top again at a5622e0 (record ``signoff-f1.rst``)
     - the run itself
     - ``rmc_lane``, ``rmc_estimator`` and ``rmc_lane_metal`` PASS; ``rmc_top`` and
       ``rmc_top_eco`` FAIL on their levels check alone (partitions' runs older than the tops'
       sources), IR read with no partition run in place (see ``signoff-g1``); ``rmc_lane_eco``
       FAIL on 0.024 ps of output hold;
       ``rmc_top_metal`` FAIL on slack and slew through the revision's spares
   * - ``bench-limit-1.4``
     - ``rmc_lane``
     - the first ``make signoff`` of the repaired RTL, seventeen runs (record
       ``bench-limit-1.4.rst``)
     - the design check
     - FAIL on bench/runs (at most 12); led to the run ``tag_rules``
   * - ``mutants-1.4``
     - all
     - ``--only`` function groups on the repaired RTL (record ``mutants-1.4.rst``)
     - mutation, coverage, bench
     - every bar passed; survivors 31, 16 and 14 later caught by ``tag_rules``
   * - ``top-p1``
     - ``rmc_top``
     - gated status records, status outputs clocked 40 ps late (record ``top-p1.rst``)
     - ``--only clocks,slack,power,goals``
     - port skew 31.8 ps, own cell power 2.47 mW
   * - ``top-p2``
     - ``rmc_top``
     - hold margin after routing 5 ps (record ``top-p2.rst``)
     - flat timing, ``--only clocks,slack,power``
     - flat hold +3.0 ps, hold +4.7 ps, all pass
   * - ``ci-1.4``
     - all
     - CI trials of 7a7c567, 24b9f83, a5622e0, a235cd0 and 476ac2e (record ``ci-1.4.rst``)
     - ``.ci/run``
     - the first failed on the estimator's pin sides, the second on flat hold; the last two
       passed 61 of 61, and so did 476ac2e
   * - ``lane-eco-1.4``
     - ``rmc_lane``
     - the ECO's hold rounds after routing, three trials (record ``lane-eco-1.4.rst``)
     - ``--only timing`` on the revised lane and the ECO's top
     - margin -13 ps with buffers only: lane +11.0 / +3.0 ps, the ECO's top +153.0 / +5.3 ps
       with no electrical violation; delay cells on the ports had left the top 61.8 ps short
   * - ``metal-1.4``
     - ``rmc_top``
     - the metal revision's top patch placed again for 1.4's top, four trials (record
       ``metal-1.4.rst``)
     - the stage's timing; ``--only equiv,timing``
     - setup +59.8 ps at SS where 1.3's patch read -520 ps; equivalence passes
   * - ``signoff-g1``
     - all
     - ``make signoff``'s steps in chains from a clean clone, base at 40e4f3b, metal revision
       at 02b48d8, ECO at 476ac2e (record ``signoff-g1.rst``)
     - the run itself
     - ``rmc_lane``, ``rmc_estimator``, ``rmc_lane_eco``, ``rmc_lane_metal`` PASS; ``rmc_top``
       and ``rmc_top_metal`` OPEN on ir alone, ``rmc_top_eco`` OPEN on frozen and ir alone;
       every other step passed
   * - ``drc-seeds-1.4``
     - all
     - ``--only drc`` with further seeds on the layouts of ``signoff-g1`` (record
       ``drc-seeds-1.4.rst``)
     - the drc check alone
     - every run passed; with the whole run's draw the lane's seeds 1 to 4 saw 38% of its
       windows, the estimator's 1 to 3 64%, the ECO lane's 1 to 3 36%, and the top's and the
       revised top's seeds 1 and 2 33% each
   * - ``tags-1.5``
     - all
     - the tag and close rules repaired again, three scenarios added to ``tag_rules``, the
       status halves testbench (record ``tags-1.5.rst``)
     - the top's bench on 1.4's and 1.5's RTL; ``--only`` function groups of the top and the
       estimator on the repaired RTL
     - ``tag_rules`` fails on f0b268d and passes on the repair; mutation bars passed (top 27
       of 30 and 18 of 20, estimator 29 and 20)
   * - ``metal-1.5``
     - ``rmc_top``
     - the metal revision's top patch taken by position on 1.5's top, seven trials (record
       ``metal-1.5.rst``)
     - the stage's timing; ``--only electrical,slack`` on the last
     - setup +40.6 ps at SS (trial 6, which then failed slew in ``signoff-h1``); the last,
       fffddba, +41.8 ps with no slew violation; two trials stopped on the base's renamed
       gates, one on a router short, two failed setup
   * - ``signoff-h1``
     - all
     - one ``make signoff`` of 77a251d from a clean clone, 2 h 19 min (record
       ``signoff-h1.rst``)
     - the run itself
     - 43 of 44 steps passed; ``rmc_top_metal`` FAIL on slew at three reset inverters of the
       patch (0.423 ns at SS); every other level PASS or OPEN on tool rows alone
   * - ``ci-1.5``
     - all
     - the test command's steps on 3 threads in clean clones of 77a251d and fffddba (record
       ``ci-1.5.rst``)
     - ``make ci``
     - 77a251d failed ``test-gate`` on a copy without ``tests/status_halves`` (mended);
       fffddba passed 63 of 63
   * - ``signoff-h2``
     - all
     - one ``make signoff`` of fffddba from a clean clone (record ``signoff-h2.rst``)
     - the run itself
     - stopped by a full disk: the base's and the ECO's 33 steps and the first three of the metal
       revision passed as in ``signoff-h1``; the metal revision's sign-offs did not complete
   * - ``tags-1.6``
     - all
     - the tag rules repaired a third time (a tag opens again only when no lane can still send
       anything of its earlier use), four scenarios added to ``tag_rules``, the status halves
       testbench on four lanes with the end counts (record ``tags-1.6.rst``)
     - the top's bench on 1.5's and 1.6's RTL; ``--only`` function groups of the top and the
       estimator
     - ``tag_rules`` fails on c0b89c5 in 80 words and passes on the repair; mutation bars
       passed
   * - ``metal-1.6``
     - ``rmc_top``
     - the metal revision's top script reworked for 1.6's top, fourteen trials on four layouts
       (record ``metal-1.6.rst``)
     - the stage's timing; ``--only electrical,slack`` on the last five
     - setup +53.9 ps, hold +3.6 ps, no pin over the slew limit on 1bcb05d's top; two trials
       stopped on router shorts at lane 2's west edge; the three on 24d77b7's top do not close
   * - ``signoff-i1``
     - all
     - one ``make signoff`` of 1bcb05d from a clean clone, stopped by hand after the ECO's lane;
       then the top's and the ECO's top's own sign-offs on 24d77b7 (record ``signoff-i1.rst``)
     - the run itself; ``signoff run`` of each level
     - ``rmc_top`` FAIL on the top's own power (3.394 mW against 3.0 mW) in the run, every other
       step up to ``signoff-rmc_lane_eco`` passed; on 24d77b7 the top's own cells 2.857 mW
   * - ``ci-1.6``
     - all
     - the test command's steps on 3 threads in clean clones of 1bcb05d and 24d77b7 (record
       ``ci-1.6.rst``)
     - ``make ci``
     - 63 of 63 passed on both
   * - ``tags-1.7``
     - all
     - the tags held by a lane: a lane that holds two tags takes only its own tags again; the
       reported input as the second part of ``silent_antenna`` (record ``tags-1.7.rst``)
     - the top's bench on 1.6's and 1.7's RTL, frozen and revised lane; the model's tests; the
       status halves testbench
     - ``silent_antenna`` fails on 830a377's RTL at cycle 161,379 and passes on 1.7's; every run
       passes
   * - ``metal-1.7``
     - ``rmc_top``
     - the metal revision's top script taken by RTL names with relays, nine trials on 1.7's top
       (record ``metal-1.7.rst``)
     - the stage's timing
     - every patch path met but the flag's D, -26.0 ps at SS; no pin over the slew limit
   * - ``signoff-j1``
     - all
     - one ``make signoff`` of ddc7714 from a clean clone (record ``signoff-j1.rst``)
     - the run itself
     - 43 of 44 steps passed in 1 h 56 min; the base and the ECO PASS or OPEN on tool rows
       alone; ``rmc_top_metal`` OPEN on its pending setup miss (-25.9 ps), ``flat-timing-metal``
       FAIL on it
   * - ``ci-1.7``
     - all
     - the test command's steps on 3 threads in clean clones of ddc7714 and 33cdeeb (record
       ``ci-1.7.rst``)
     - ``make ci``
     - ddc7714 failed the status halves bench on its assertion (mended in 33cdeeb); 33cdeeb
       passed 63 of 63
