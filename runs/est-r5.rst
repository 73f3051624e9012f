Estimator layout est-r5
=======================

The estimator of release 1.1 with a clock gate for each port of both register files, enabled
by the port's own enable, with ``scan_en`` on its test pin. Run ``est-p1`` (``--only
timing,power``) passed every check of the timing group: setup +34.1 ps at SS, hold +6.8 ps at
FF, power 6.12 mW against 17.24 mW in release 1.1 (the stores' clock pins 0.26 mW against
11.44 mW).

The read path from the register files to the accumulators, the read half of the
read-modify-write, has +48.8 ps at SS against +72.5 ps in release 1.1: the read gate clocks
the store later. The write path into the stores has +210 ps. The release run ``signoff-c6``
built the same DEF and signed it off.
