The top's port skew and own power mended
========================================

After the first pass of ``signoff-f1`` failed the top on port skew (49.0 ps) and its own
cell power (3.17 mW), the status records were clock-gated and the status output registers'
leaves aimed 40 ps after the mean. The top was built again and ``signoff run --only
clocks,slack,power,goals`` ran on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - ``top-p1``
   * - Port skew at SS
     - 49.0 ps
     - 31.8 ps
   * - The top's own cell power
     - 3.17 mW
     - 2.47 mW
   * - Setup / hold
     - +145.9 / +1.2 ps
     - +153.0 / +1.0 ps

The goals group reported errors for the figures that a partial run does not measure. Flat
timing of this layout then read hold -0.74 ps at FF (CI trial of commit 24b9f83), which led
to ``top-p2``.
