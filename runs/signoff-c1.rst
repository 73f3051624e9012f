make signoff from a clean clone of 0c4b4eb
==========================================

The first whole run of the target. Every level was built from synthesis to GDS, identical
to the working tree's layouts (the same DEFs), and the lane and the estimator ended SIGNOFF
PASS. The top passed every check but ir, which put each partition's whole current on one
node again:

::

    FAIL  ir           0 of 2 items passed, 437 s
            fail drop/VDD: 8.8046 % (at most 1.5), 61.6 mV at u_lane0 (185.019, 423.177)
            fail drop/VSS: 8.973 % (at most 1.5), 62.8 mV at u_lane3 (185.019, 52.383)
    SIGNOFF FAIL rmc_top (not signed off): 28 passed; failed: ir

The tally was 16 passed, 1 failed, in 42 minutes. The IR row went back into
``signoff/pending`` with these figures (``signoff-q1``).
