Top with a tighter skew bound (no change)
=========================================

A trial in a scratch tree for the port skew of ``top-r19``: the tree was built with
``-max_skew 20`` in place of 30. The tree builder gave the same tree (38.3 ps of skew,
latencies 177.6 to 531.8 ps, 2,580 and 4,507 hold buffers), so the skew of the port
registers needs a clock ECO on the routed top rather than a tree setting.
