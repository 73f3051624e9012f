Top without noise cures
=======================

With the noise cures off for every level (``lane-r11``, ``est-r3``), the placement-stage
repair inserted 481 buffers in place of 1,178. Global routing still stopped, at 187% near
(10.3, 161.9) um, and the hold buffers at the tree showed the next cause: the row stations
behind their clock gates were clocked about 100 ps after the lanes' output registers at
FF.
