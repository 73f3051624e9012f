Setup margin
============

After the fixes of *Scan enable and port buffers*, the lane passed sign-off's slack,
electrical and clocks groups with 1.9 ps of setup slack at SS (run ``lane-r7``).

Cause
-----

The worst path runs from ``u_output.feed_bin[24]`` to
``u_output.u_detector.cross_term[1][12]``. Hold repair had put two buffers on the launch
register's output and two before the capture register, since both ends also start or
end short paths, and setup repair had aimed at 0 ps.

::

      0.0395    0.6082 ^ rebuffer2429/Y (INVx1_ASAP7_75t_L)
      0.0405    1.2120 v hold5447/Y (BUFx2_ASAP7_75t_R)
      0.0220    1.2340 v hold5632/Y (BUFx2_ASAP7_75t_R)
                0.0019   slack (MET)

Fix
---

The repairs after the tree and at global routing aim 20 ps past the period
(``SETUP_SLACK_MARGIN`` in ``flow/clock.mk``). In ``lane-r8`` the floorplan's stamp did
not cover that file, so the lane kept the placement of ``lane-r7``. Moving the setting to
``flow/common.mk`` (run ``lane-r9``) showed that the floorplan's own repair reads it too,
and the lane then placed 95 ps worse. The margin is now set only for the flow's steps
4 to 6, and ``lane-r10`` repeated ``lane-r8`` figure for figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-r7``
     - ``lane-r8``
     - ``lane-r9``
     - ``lane-r10``
   * - margin at the floorplan, after it (ps)
     - 0, 0
     - 0, 20
     - 20, 20
     - 0, 20
   * - setup WNS after placement, flow (ps)
     - -2.7
     - -2.7
     - -97.6
     - -2.7
   * - overflow at global routing (tracks, edges)
     - 35, 35
     - 9, 9
     - 49, 49
     - 9, 9
   * - setup slack at SS, sign-off (ps)
     - 1.9
     - 11.9
     - 8.0
     - 11.9
   * - hold slack at FF, sign-off (ps)
     - 7.5
     - 7.4
     - 7.7
     - 7.4
   * - hold buffers
     - 1,794
     - 2,232
     - 2,552
     - 2,232

The worst setup path of ``lane-r10`` is the taps' clock gate enable from
``kernel_tag[1]``, with 11.9 ps (*Clock gate enables*).

Not checked
-----------

Other margins were not tried. The estimator's layout came out the same under both
settings of the floorplan's margin (run ``est-r2``).
