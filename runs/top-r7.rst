Scan routes at the top
======================

``top-r6`` was placed on partition views without scan chains, so the partitions' scan
pins had no timing arcs. Once the lane and the estimator were stitched (``lane-r10``,
``est-r2``), their views carried real register paths to those pins, and the top placed
on them without its scan port registers missed setup badly.

Cause
-----

A partition's scan pins lie on its edge away from the band, while ``scan_in`` enters on
the north edge of the die and ``scan_out`` leaves on the south edge. Lane 0's scan
outputs are about 470 um from their ports, and no buffering brings that within the
443 ps that the output budget leaves after the partition's register. The worst paths
ran from the lanes' ``scan_out`` pins to the top's ``scan_out`` ports and from
``scan_in`` to ``u_lane3``.

::

    setup WNS  -400.5 ps   (placement without the scan port registers)

Fix
---

One top register at each end of every partition chain, as the port budgets plan them
(*Port budgets*, section Scan ports) and as ``top-r2`` had them before the partitions
had chains. Each route is then split into a hop from the port to a register and a hop
from the register to the partition's pin, each within its budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - without the registers
     - ``top-r7``
   * - setup WNS at SS (ps)
     - -400.5
     - 94.2
   * - setup TNS (ps)
     - not kept
     - 0
   * - hold WNS at placement (ps)
     - not kept
     - -4.1
   * - placed cells
     - not kept
     - 11,774

The testbench passes all twelve runs with the registers in, and the mutation check
gives the same result as before (27 of 30, 20 of 20). The top's own twelve chains are
still not stitched, and the top has no clock tree or routing, so hold is not judged.
