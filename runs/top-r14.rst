Top routing in the channels
===========================

``top-r8`` was the first top built on the routed partitions' views, with its own scan
chains and clock tree. Global routing stopped (``GRT-0232``) with the channels between
the strips and the side channels over capacity, and the next five runs each took one
cause out until ``top-r14`` routed with no overflow and no router violation.

Cause
-----

The top's logic lives in 9.25 um channels between the strips and 10 um side channels.
Over a partition only M7 is free, and no cell can stand there. Three things filled the
channels:

* The router's repairs buffer every net over a hardened block, every block input and
  every reset against crosstalk, which no limit asks for (``RSZ-9972``, 282 nets, and 851
  long wires in ``top-r11``). The nets from the outer lanes to the band cross an inner lane,
  so their buffers went into the side channels, and 147 buffers of the estimator's
  row-0 inputs stood in the west channel beside lane 1.
* The setup repair at placement rebuffered the same nets toward the side channels.
* Placement regions that held the row stations to the channels and the kernel stations to
  the band kept the clock and hold buffers out of them (``top-r9`` to ``top-r13``). The
  stations' clock pins then had 176 ps of slew, against an aim of 60, and hold repair
  put 3,938 buffers in the channels.

::

    top-r8   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
             up to 303% near (350.0, 381.9) um. With 8910 tracks over 115% and 2840 gcell
             edges short of free tracks ...
    top-r11  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
             up to 237% near (10.3, 158.5) um.

Fix
---

* The noise cures are turned off for every level (the tool notes in ``tools/`` say how),
  and the partitions were laid out again with it (``lane-r11``, ``est-r3``).
* The nets that cross an inner lane are kept whole (``HELD_PINS`` in the top's flow
  settings), so that they route straight over the lane on M7, where they take under 100 ps.
* The regions around the stations are gone; only the stream output registers keep theirs.
* The top's own chains are stitched channel by channel, so that no scan hop crosses a
  partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r8``
     - ``top-r14``
   * - worst global-route congestion
     - 303%
     - under capacity
   * - overflowing gcell edges on M2, M4, M6
     - 3,535, 3,370, 3,895
     - 113, 139, 113, all within the router's margin
   * - global routing
     - stopped (``GRT-0232``)
     - passed
   * - router violations
     - not routed
     - 0
   * - hold buffers
     - 2,311 at the tree
     - 1,711 at the tree, 3,147 at global routing

What stayed
-----------

The hold buffers stay high. The row stations are clocked behind their clock gates, later
than the lanes' output registers at FF, and most of the buffers stand on the stations'
inputs (863 endpoints in ``top-r15``). Each partition output now holds for 50 ps inside
its partition (*Port budgets*), which did not remove them, so the skew between the gated
branches and the partitions is the cause that remains.
