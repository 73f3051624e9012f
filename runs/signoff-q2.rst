Sign-off of the top alone on top-r22
====================================

The command on ``signoff/rmc_top.toml``, whole, ``-j 8``, from the working tree of 8af654a,
was run to see the new hold buffers through DRC and LVS before ``make signoff``. It took 43
minutes and ended SIGNOFF FAIL on two checks that only a run without its partitions' own
runs fails:

::

    PASS  drc          3 of 3 items passed, 2568 s
    PASS  lvs          7 of 7 items passed, 1004 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail rmc_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       13 of 17 items passed, 0 s
            fail setup_slack_ns: 0.16371, recorded as 0.03538 (within 0.0188)

Its IR check passed at 0.41%, because with no partition run beside it the partitions' power
is left out (as in ``signoff-q1``); that figure is not used. Every other check passed, with
setup +163.7 ps at SS and hold +2.3 ps at FF. The whole target ``signoff-c4`` then judged the
same layout with its partitions.
