Top, first run on the routed partitions' views
==============================================

The top was synthesized and placed on views written from the routed partitions, with its
own scan chains and tree. Timed from the clock edge in layout mode, ``scan_en`` had to reach
every register across the die in one cycle (setup -196.9 ps at placement), so layout mode
now leaves it untimed, and the placement gate lists the enable pins as open. Placed again,
the top's tree came out with 28.5 ps of skew and 2,311 hold buffers, and global routing
stopped.

::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 303%
    near (350.0, 381.9) um.
    [ERROR GRT-0232] Routing congestion too high.

The overflow lay at the east end of the channel between lanes 0 and 1, where lane 0's
kernel station had settled, and in the west channel. ``top-r14.rst`` gives the causes.
