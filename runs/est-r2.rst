Estimator to GDS
================

The estimator went through the lane's flow unchanged but for its own scan settings: 14
chains on the 14 scan ports, with at most 400 flops a chain. Its SDC gained the same
layout mode as the lane's.

Result
------

The 4,402 flops were stitched into chains of 315 and 314 flops, under the 347 that the
limit leaves with 15% margin. Both register files got a leaf of the tree on each clock
pin. Global routing ended with 1 track over on 1 edge, and the router left no violation.
Sign-off's slack, electrical, clocks, placement and routing groups passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``est-r1``, placed
     - ``est-r2``, routed
   * - setup slack at SS (ps)
     - 1.3 (flow, ideal clocks)
     - 27.4 (sign-off)
   * - hold slack (ps)
     - -4.1 (flow, ideal clocks)
     - 7.6 at FF (sign-off)
   * - utilization
     - 42.7%
     - 49.1%
   * - placed cells
     - 28,221
     - 31,714
   * - hold buffers
     - none
     - 3,156

The worst setup path runs from ``scan_in[8]`` through five hold buffers to the chain's
first flop, ``u_solver.n_o_addr[3]``. The input's minimum delay of 0 needs that much
padding at FF, and the path still has 27 ps at SS.

The first multiplier stage of the accumulation engine, which left 1.3 ps at placement in
``est-r1``, is not among the five worst setup paths.

Not checked
-----------

The estimator's routed layout gave the same DEF whether the floorplan's repair read the
20 ps setup margin or not, so ``est-r2`` stands for both settings of *Setup margin*.
