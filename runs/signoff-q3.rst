Sign-off of the first ECO lane alone
====================================

The command on ``signoff/rmc_lane_eco.toml``, whole, ``-j 4``, on the ECO lane that the
stage first wrote, ended SIGNOFF FAIL with 28 checks passed:

* ``clocks``: clock slew 179 ps at TT (limit 60) on 45 sinks of the frozen leaf
  ``clkbuf_leaf_0__04770_``, which had taken 32 new flops beside its 13.
* ``record``: ``runs/signoff.csv`` had no row for the configuration yet.

The frozen check passed (no frozen cell moved). A cap of 20 sinks a frozen leaf still left
168 ps on a weak leaf (``--only clocks``), so new flops now get leaf buffers of their own
(record ``lane-eco-1``). With them, ``--only clocks,slack,electrical`` passed (slew 40.7 ps
at TT, setup +7.2 ps, hold +3.9 ps), and ``signoff-c4`` passed the whole configuration.
