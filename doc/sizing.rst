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
