Sizing
======

The block is planned at about 119,000 cells. The one size that the
specification leaves open is ``CONV_UNITS`` in ``rmc_pkg``, the number of
complex multiply-accumulate units in each lane (1 to 3). It sets the lane's
output rate, one bin every ``ceil(7 / CONV_UNITS)`` cycles, and every rate in
that range drains a symbol well within the next symbol's 37,946 cycles.

It is set from the cell counts of the first synthesis of every level at the
real clock (SS corner, 941 ps, registers kept under their RTL names, before
scan). The top's count is its own logic, with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - ``CONV_UNITS`` = 1
     - 2
     - 3
   * - ``rmc_lane``
     - 4
     - 11,000
     - 13,761
     - 16,724
   * - ``rmc_estimator``
     - 1
     - 26,083
     - 26,083
     - 26,083
   * - ``rmc_top``, own logic
     - 1
     - 7,614
     - 7,614
     - 7,614
   * - Total
     -
     - 77,697
     - 88,741
     - 100,593

``CONV_UNITS`` = 3 comes nearest the planned 119,000 cells, so the lanes are
built with three units and send a bin every 3 cycles. The remaining gap is not
filled: scan, the clock trees, hold buffers and timing repair add to these
counts at layout, and no logic is added to reach a size. The run that made
these counts is recorded under *Runs* (first synthesis).

Size at layout
--------------

The routed design is 129,920 placed cells without taps (layouts ``lane-r13``, ``est-r3``
and ``top-r23``, counted by ``make targets-final``), 9% above the planned 119,000. The plan is corrected
to about 130,000, because what the layout adds is needed and is not logic:

* each lane is 21,616 cells against 16,724 at first synthesis, with its clock tree, timing
  repair and the SRAM inputs' hold buffers (50 ps at every corner);
* the estimator is 31,544 against 26,083, for the same reasons;
* the top is 11,912 against 7,614 of own logic, with 585 hold delay cells (477 of them on
  the input ports, whose hold budget is 0 ps against registers clocked up to 45 ps after
  the reference register at FF) and the setup buffers of its long wires across the
  partitions.

Hold at the top is repaired once, after routing, on the routed layout's extraction and with
the library's delay cells, so these cells are the paths' need (run record ``top-r23``).
Before, the top had 7,242 hold buffers (``top-r21``) and then 1,837 (``top-r22``), and the
design 136,642 and 131,261 cells.

Release 1.2 (layouts ``lane-r14``, ``est-r5`` and ``top-r24``, run ``signoff-c6``) adds a
clock gate at each SRAM and register-file port and four at the sequencer. Its routed design
is 133,518 placed cells: each lane 22,203 (16,720 at synthesis), the estimator 32,496
(26,208) and the top 12,210 (7,623), with 429 hold delay cells. The RTL adds 44 clock
gates over the whole design; the rest of the growth over release 1.1 lies in the trees and
the repair of the new layouts, and the plan's figure of about 130,000 stands.

Outline at RTL freeze
---------------------

The outline is fixed from the routed area of the first full pass, with scan, taps, the
clock tree and every repair in (runs ``lane-r12`` and ``est-r3``). Utilization counts
standard cells, taps and macros over the core, without fill and decap.

.. list-table::
   :header-rows: 1

   * - Partition
     - Area (um2)
     - Core (um2)
     - Utilization
     - Core at 52% (um2)
     - Reserve to 53% (um2)
   * - ``rmc_lane``
     - 16,186
     - 31,272
     - 51.8%
     - 31,127
     - 388
   * - ``rmc_estimator``
     - 5,205
     - 10,562
     - 49.3%
     - 10,010
     - 393

The lane sets the outline. Its core at 52% would be 31,127 um2, which is 0.5% under the
present core, so the lane keeps its core (347.84 x 89.91 um) and lands at 51.8%. The
388 um2 up to 53% are the ECO's reserve, about 2.4% of the lane's area, or some 2,000
small cells. The estimator's height is set by the band and its width by the space west of
the keep-out, and at 49.3% it has more than the lane's reserve, so it keeps its outline
too. The top's outline follows from the strips (*Floorplan and clocking*, Outline) and
stays at 370 x 475 um, 175,750 um2.

RTL freeze
----------

The RTL is frozen with this outline. The first full pass called for no change to it: every
fix that its runs asked for was in the constraints, the flow or the testbench. From here
on every change to ``rtl/`` needs a reason from a report, a review or a failing test, and
its commit names that reason.

Spare cells
-----------

From release 1.3 every level carries spare cells in its base, so that a late fix needs new
metal and via masks only. They are sized from the first change that is to use them, the
per-antenna disable of *Metal revision: correction disabled per antenna*, and from the two
usual sizes of fix in the other units:

* a register field with its decode: four flops, an address decode of three or four gates,
  and a hold-or-load term of two gates a bit, some 15 gates;
* a changed constant or condition: two or three gates;
* a buffer for timing: one or two buffers.

The revision's own patches (``metal/``) need the cells below.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Gates
     - Gates by kind
   * - ``rmc_top``
     - 8
     - 27
     - 9 AND2, 8 OAI22, 3 INV, 2 NAND3, 2 NOR3, 1 NAND2, 1 NOR2, 1 OR2
   * - ``rmc_lane``
     - 0
     - 2
     - 1 INV, 1 OR2

The spares come in clusters of 13 cells and one tie cell: a scan flop (``SDFHx1``), two
inverters, NAND2, NOR2, NAND3, NOR3, AOI22, OAI22, AND2, OR2 and XOR2 at the smallest
drive that the platform allows, all RVT like the flops and the bulk of the logic, and one
``BUFx4`` in LVT for timing. A cluster is 1.74 um2 and 6.4 um wide. The flop is the
binding kind. At the top the revision's 8 flops and a further field's 4 make 12, and 18
clusters leave half again in hand. The revision's committed registers and lane enables
belong beside each lane's ``cfg_enable`` pin, which the sequencer's lane registers also
feed, so the configuration and the sequencer get four clusters each. In the partitions a field of four flops should find its
flops beside the unit that it changes, so each control unit gets clusters of its own
(three in the lane, two in the estimator) and a few more are spread over the rest:

.. list-table::
   :header-rows: 1

   * - Level
     - Need (flops)
     - Clusters
     - Cells
     - Area (um2)
   * - ``rmc_top``
     - 8 for the revision, 4 for a further field
     - 18 (4 configuration, 4 sequencer, 2 status, 4 stations, 4 spread)
     - 252
     - 31.2
   * - ``rmc_lane``
     - 4 for a field
     - 12 (3 each for input and detector, row builder, output engine; 3 spread)
     - 168
     - 20.8
   * - ``rmc_estimator``
     - 4 for a field
     - 8 (2 each for intake, solver control, kernel out; 2 spread)
     - 112
     - 13.9

At the top the revision then leaves 10 flops and at least 9 of each gate kind. In the lane
the 20.8 um2 take 0.07 points of utilization out of the ECO's reserve above. The spares are
counted apart from the function cells in every record from release 1.3 on.
