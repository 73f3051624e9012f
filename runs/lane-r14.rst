Lane layouts lane-r14-t1 and lane-r14
=====================================

Both take the lane of release 1.1 with a clock gate in each SRAM's wrapper (eight buffer
banks and the row queue), enabled by the macro's chip enable, with ``scan_en`` on its test
pin. Each was judged by the sign-off command with ``--only timing,power`` in a folder of
its own.

``lane-r14-t1`` (run ``lane-p1``) failed setup at SS by 3.3 ps, and a second end by 0.7 ps,
from ``kernel_tag`` to the taps' two clock gates. The tree clocked those gates about 150 ps
ahead of the port budgets' reference register, 20 ps earlier than in release 1.1, while every
path from the taps' registers had at least 455 ps to spare. Power was 39.52 mW against
65.17 mW in release 1.1, the macros' clock pins 0.16 mW against 25.73 mW.

``lane-r14`` puts one ``BUFx2`` ahead of the two gates' clock pins after the tree
(``CLOCK_DELAY_PINS`` in the lane's configuration, *Floorplan and clocking*). Run ``lane-p2``
passed every check of the timing group: setup +17.9 ps at SS, hold +7.9 ps at FF, port skew
35.9 ps, power 39.52 mW. The SRAM read path to the mouth register has 247 ps at SS (238 ps in
release 1.1). The release run ``signoff-c6`` built the same DEF and signed it off.
