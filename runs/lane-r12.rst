Lane with M5 straps 2.7 um apart
================================

The drop of ``lane-r11`` peaked at a leaf clock buffer at the west end of a short row
between two SRAMs, 2.7 um of M2 rail from the nearest via. The M5 straps now stand 2.7 um
apart in place of 5.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-r11``
     - ``lane-r12``
   * - drop
     - 1.07%, fed over all M6 pins
     - 0.48%, fed at the 238 M7 landing points
   * - setup at SS, sign-off
     - +16.5 ps
     - +14.5 ps
   * - flow's final setup
     - +2.9 ps
     - -6.5 ps

The lane's whole run then ended SIGNOFF PASS in 18 minutes. Its DRC drew 70 of the 350
windows; the top's run later found 54 M4 spacing markers inside the lanes that those
windows missed (``top-r19``).
