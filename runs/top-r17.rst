Top asking 40 ps more hold of its inputs
========================================

Layout mode set a minimum input delay of -40 ps; the sign-off modes keep 0. One input
still missed hold at sign-off, ``scan_in[73]`` to ``u_config.lane_threshold[24]``, by
1.8 ps at SS. Hold buffers: 2,701 at the tree and 4,637 at global routing.
