Lane outline
============

With ``CONV_UNITS`` = 3 the lane synthesized to 16,724 cells, against 13,761 at 2, and it
placed at 51.3% in its 340 x 92 um strip (run ``lane-r1``), below the limit of 53%.

The flops are swapped for scan flops after the floorplan, in the same outline. The swap
from ``DFFHQNx1`` (1.08 x 0.27 um) to ``SDFHx1`` (1.35 x 0.27 um) adds 0.073 um2 for each
of the lane's 3,479 flops, 254 um2 in all, which takes 0.8 points of the 30,374 um2 core.
That would have left 0.9 points for the clock tree, hold repair and the ECO reserve.

Fix
---

The strip was widened by 10 um, to 350 um, all of it in the east logic, which holds the
three multiply-accumulate units. The kernel pins follow it over the east 82 um of the
band edge. The top grew by the same 10 um, to 370 x 475 um, which is 1.28:1 portrait.
The derivation is in *Floorplan and clocking*, section Lane strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-r1``
     - ``lane-r2``
   * - strip (um)
     - 340 x 92
     - 350 x 92
   * - core (um2)
     - 30,373.8
     - 31,272.0
   * - cells and taps (um2)
     - 2,790.4
     - 2,797.1
   * - utilization
     - 51.3%
     - 49.8%
   * - expected after the scan swap
     - 52.1%
     - 50.6%
   * - setup WNS at SS (ps)
     - 33.5
     - 41.7

The worst endpoints of ``lane-r2``:

::

    u_input.u_detector.cross_term[1][14]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  885.11  843.42   41.69 (MET)
    u_input.u_detector.cross_term[1][13]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  882.97  837.81   45.16 (MET)
    u_input.u_detector.cross_term[0][14]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  884.72  838.78   45.94 (MET)

In ``lane-r1`` the worst was the detector's compare into ``u_rows.stage_blocker``, with
33.5 ps to spare.

Not checked
-----------

The scan swap was not run, so 50.6% is a figure from cell sizes. The clock tree and hold
buffers are not counted in it.
