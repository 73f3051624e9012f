make signoff from a clean clone of 2220972
==========================================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 2220972, with the command
on 10 cores and the flow on 8. It built every level of the frozen design (``lane-r13``,
``est-r3``, ``top-r23``) and of the ECO (``lane-eco-2`` and the ECO's top) from the committed
sources, ran the command on each configuration, then the project's checks, timing after
routing against sign-off at every level, flat timing of both designs, both hand-off sets and
the ECO's targets. All 32 steps passed in 128 minutes, while the sampled DRC runs of record
``drc-seeds-2`` and a CI trial shared the machine. ``runs/signoff.csv`` holds the recorded
figures, and excerpts of the command's output are under ``runs/signoff/``. The lane's and the
estimator's DEF files are the same as in ``signoff-c4``; the top's is that of ``top-r23``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS / hold FF (ps)
     - IR drop
     - Lines, branches
     - Mutants (all, control)
   * - ``rmc_lane``
     - PASS
     - +11.6 / +9.9
     - 0.48%
     - 99.5%, 99.3%
     - 28 of 30, 19 of 20
   * - ``rmc_estimator``
     - PASS
     - +32.1 / +8.1
     - 0.60%
     - 98.1%, 95.5%
     - 27 of 30, 20 of 20
   * - ``rmc_top``
     - OPEN (``ir``, tool)
     - +137.0 / +1.2
     - 8.97%, pending
     - 98.8%, 97.0%
     - 27 of 30, 20 of 20
   * - ``rmc_lane_eco``
     - PASS
     - +7.2 / +3.9
     - 0.48%
     - 99.6%, 99.4%
     - 28 of 30, 19 of 20 (27 and 19 by the top bench alone)
   * - ``rmc_top_eco``
     - OPEN (``frozen`` and ``ir``, tool)
     - +137.0 / +1.2
     - 9.01%, pending
     - 98.9%, 97.1%
     - 27 of 30, 20 of 20

The tool rows were tried again and failed as before: the top's IR run puts each
partition's current at the centres of its supply pins (8.97% and 9.01%), and the ECO top's
[frozen] check refuses a start that is the final layout itself.

::

    PASS  gds-rmc_lane                   97 s
    PASS  gds-rmc_estimator             103 s
    PASS  views-rmc_lane                 13 s
    PASS  views-rmc_estimator            15 s
    PASS  gds-rmc_top                   126 s
    PASS  signoff-rmc_lane              664 s
    PASS  signoff-rmc_estimator         794 s
    PASS  signoff-rmc_top              2398 s
    PASS  route-timing                  215 s
    PASS  targets-final                  25 s
    PASS  check-power-sources             6 s
    PASS  top-ir                         20 s
    PASS  flat-timing                    24 s
    PASS  scan-shift-rmc_lane             2 s
    PASS  scan-shift-rmc_estimator        1 s
    PASS  scan-shift-rmc_top              3 s
    PASS  xcheck                          4 s
    PASS  xcheck-final                    2 s
    PASS  eco-lane                      151 s
    PASS  eco-designs                     0 s
    PASS  eco-top-gds                    16 s
    PASS  check-eco-top                  23 s
    PASS  test-check-eco-top             21 s
    PASS  signoff-rmc_lane_eco          591 s
    PASS  signoff-rmc_top_eco          2059 s
    PASS  route-timing-rmc_lane_eco      92 s
    PASS  route-timing-rmc_top_eco       39 s
    PASS  flat-timing-eco                30 s
    PASS  top-ir-eco                     14 s
    PASS  handoff                        51 s
    PASS  handoff-eco                    61 s
    PASS  targets-final-eco              29 s

Project checks of the run, in short:

* ``route-timing``: on sign-off's 20 worst endpoints of each level the flow reads at most
  0.36 ps better than sign-off (0.13 ps or less but at the top's setup), and the ECO's at most
  0.36 ps.
* ``targets-final``: 129,920 placed cells, the top's 11,912; SLVT 9.1% of the whole design;
  ``targets-final-eco``: 133,160 and 9.7%.
* ``top-ir``: the top's grid 1.29% (VDD) and 0.93% (VSS); with each partition's own drop at
  most 1.77% (VDD) and 1.42% (VSS). ``top-ir-eco``: 1.29% and 0.94%, at most 1.78% and 1.42%.
* ``flat-timing``: +39.6 ps setup at SS (inside the lanes) and +1.2 ps hold at FF (the top's
  own paths); ``flat-timing-eco``: +16.1 ps and +1.2 ps.

Runs before this one
--------------------

Three runs of this pass were stopped before the end, and their figures are not used.

* ``signoff-q4`` (a0218c6) was stopped while the lane was signed off, when the hold repair
  after routing was found to take the delay cells unbarred. The bar was made explicit, with
  the delay cells freed by name, in the next commit.
* ``signoff-q5`` (c71017c) was stopped to take in the ECO lane's bench, after the lane and
  the estimator had passed. Its process for the top's sign-off was not ended with it.
* ``signoff-q6`` (2220972) ran the frozen design's steps. The top's sign-off refused its folder ("holds files
  that signoff did not write"), since that process of ``signoff-q5`` had written into the new
  clone's ``build/signoff/rmc_top``, and ``route-timing`` failed for want of the top's run.
  It was stopped in the ECO's steps. Every process of the earlier runs was ended before this
  run started, in a fresh clone.
