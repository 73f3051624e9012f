Buffer pair spacing
===================

Detailed routing of ``lane-r5`` ended with three violations that it could not clear:

::

    Violations left: 3 Metal Spacing on M4.
      1 at ( 128.82 4.08 ) - ( 128.84 88.08 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 174.72 4.08 ) - ( 174.74 88.08 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 220.62 4.08 ) - ( 220.64 88.08 ): pins or wires hemmed in by obstructions or supply wires

Cause
-----

Each marker lay between the east macro of one buffer pair and the west macro of the next,
which stood 0.02 um apart, since each pair was placed at the site grid rounded to the
nearest site. The macros' M4 obstructions fill their outline, and M4 needs 0.072 um
beside metal wider than 0.025 um.

Fix
---

The next pair starts at least 0.072 um after the last one, rounded up to the site grid
(``lane_pair_gap`` in ``flow/scripts/lane_plan.tcl``), so the pairs stand 0.074 um apart
and the last pair ends 0.16 um further east.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-r5``
     - ``lane-r6``
   * - gap between pairs (um)
     - 0.02
     - 0.074
   * - violations left by the router
     - 3
     - 0
   * - setup WNS at SS (ps)
     - 10.2 (flow, global route)
     - 12.5 (sign-off)

``make route-LEVEL`` now stops when the router leaves any violation. A copy of the
project with the gap set to 0 stopped there with the three markers above.

Not checked
-----------

Sign-off's electrical group failed on ``lane-r6`` (*Scan enable and port buffers*).
