Sizing
======

The block is planned at about 119,000 cells. The one size that the
specification leaves open is ``CONV_UNITS`` in ``rmc_pkg``, the number of
complex multiply-accumulate units in each lane (1 to 3). It sets the lane's
output rate, one bin every ``ceil(7 / CONV_UNITS)`` cycles, and every rate in
that range drains a symbol well within the next symbol's 37,946 cycles.

We set it from the cell counts of the first synthesis of every level at the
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
and ``top-r23``, counted by ``make targets-final``), 9% above the planned 119,000. We correct
the plan to about 130,000, because what the layout adds is needed and is not logic:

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
