Top with the row stations held beside the estimator
===================================================

A second region held the four row stations to the channels beside the estimator. The
west end of the channel above the estimator then carried both inner and outer lanes'
rows, and global routing stopped at 384% near (10.3, 278.2) um, with setup at placement
at -269.5 ps. The regions were moved in ``top-r11``.
