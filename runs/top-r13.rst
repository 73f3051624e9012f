Top with the partitions' outputs held 50 ps
===========================================

Every partition output now holds 50 ps after the mean clock arrival, bought inside the
partition. The tree still put 3,938 hold buffers in the channels, and the stations' clock
pins had 176 ps of slew against an aim of 60, because the placement regions kept the clock
buffers out. Global routing stopped at 225% near (18.2, 112.9) um. The regions were
removed in ``top-r14``.
