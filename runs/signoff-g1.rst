Sign-off run of release 1.4
===========================

``make signoff``'s steps ran on a clone of the repository beside the locked limits, with an
empty build folder and an empty ``HOME``, in chains in the same build folder. The make
variables were ``SIGNOFF_RECORD=--record``, the threads as given below, and for each chain
its own ``SIGNOFF_LOGS`` folder and the other chains' step lists left empty.

.. list-table::
   :header-rows: 1

   * - Chain
     - Commit
     - Threads
     - Steps
   * - base
     - 40e4f3b
     - 8
     - ``SIGNOFF_STEPS``: the levels to GDS, their views, the base check, the three sign-offs,
       timing after routing, targets, power sources, the top's grid, flat timing, scan shift
       and the four-state checks
   * - ECO, first pass
     - 02b48d8, then 3089ced
     - 7
     - ``SIGNOFF_ECO_STEPS``
   * - metal revision
     - 02b48d8, then 3089ced
     - 8
     - ``SIGNOFF_METAL_STEPS``
   * - the top again
     - 3089ced
     - 7
     - ``signoff-rmc_top``
   * - ECO, second pass
     - 476ac2e
     - 8
     - ``SIGNOFF_ECO_STEPS``

The clone was pulled forward while chains ran (to 02b48d8 before the ECO and metal chains,
to 3089ced during them, to 476ac2e before the ECO's second pass); the commits between change
no input of a step that ran across them. The base's layouts equal their digests in
``signoff/base`` at every commit, and each chain's level inputs are those of the commit that
the README describes.

Base
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``, ``check-base``
     - pass
     - 67, 74, 8, 13, 117, 24
   * - ``signoff-rmc_lane``
     - SIGNOFF PASS rmc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record
     - 594
   * - ``signoff-rmc_estimator``
     - SIGNOFF PASS rmc_estimator: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - 544
   * - ``signoff-rmc_top``
     - SIGNOFF FAIL rmc_top: 28 passed; failed: ir (the IR tool row was then off the pending
       list)
     - 2,138
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass
     - 184, 20, 5, 16, 86, 1 to 3, 4, 2
   * - ``signoff-rmc_top``, again at 3089ced
     - SIGNOFF OPEN rmc_top: 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
       faults, record
     - about 2,300, beside the metal chain

The top's IR check reads 5.342% (VDD, at ``u_lane0``) and 5.445% (VSS, at ``u_lane3``), at the
lanes' pin centres (x 185.019 um), as in release 1.3. Run ``signoff-f1`` had read 0.67% there
because its top ran while the partitions' own runs were being made again, which leaves out
their current; the tool rows ``rmc_top:ir`` and ``rmc_top_eco:ir`` are therefore back on the
pending list. ``make top-ir`` reads the top's grid at 0.783% (VDD) and 0.567% (VSS) against
1.5%, and 0.821% at most with a partition's own drop against 2.5%. Timing after routing: the
largest difference on sign-off's 20 worst hold endpoints of the top is 0.10 ps.

ECO
---

The first pass (02b48d8) had the ECO's first hold rounds after routing, with the flow's delay
cells: ``signoff-rmc_lane_eco`` PASS (setup +11.0 ps, hold +6.4 ps), and
``signoff-rmc_top_eco`` SIGNOFF FAIL rmc_top_eco: 26 passed; failed: ir, slack, electrical;
open: frozen (setup -61.8 ps from ``u_lane0/out_bin[16]`` to the status store, 24 pins over
the slew limit at SS, 0.531 ns at ``rebuffer3444/A``): the delay cells on the lane's ports
drove the top's long wires (run record ``lane-eco-1.4``). Its ``flat-timing-eco`` failed on
the same paths. The second pass ran on the mended stage:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``eco-lane``, ``eco-designs``, ``eco-top-gds``, ``check-eco-top``,
       ``test-check-eco-top``
     - pass
     - 140, 1, 17, 20, 20
   * - ``signoff-rmc_lane_eco``
     - SIGNOFF PASS rmc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - 660
   * - ``signoff-rmc_top_eco``
     - SIGNOFF OPEN rmc_top_eco: 28 passed; open: frozen, ir; not applicable: antenna,
       rebuilt, faults, record
     - 2,018
   * - ``route-timing-rmc_lane_eco``, ``route-timing-rmc_top_eco``, ``flat-timing-eco``,
       ``top-ir-eco``, ``handoff``, ``handoff-eco``, ``targets-final-eco``
     - pass (flat setup +31.1 ps at SS, hold +5.3 ps at FF; the top's grid 0.788% and
       0.571%)
     - 64, 29, 78, 10, 2, 31, 18

Metal revision
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``
     - pass
     - 52, 10, 53
   * - ``signoff-rmc_lane_metal``
     - SIGNOFF PASS rmc_lane_metal: 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - 641
   * - ``metal-top``, ``metal-timing-rmc_top``
     - pass (the stage's setup +59.8 ps at SS, hold +1.8 ps at FF)
     - 69, 8
   * - ``signoff-rmc_top_metal``
     - SIGNOFF OPEN rmc_top_metal: 29 passed; open: ir; not applicable: antenna, rebuilt,
       faults, record
     - 2,137
   * - ``flat-timing-metal``, ``targets-final-metal``, ``top-ir-metal``, ``handoff-metal``
     - pass (flat setup +31.1 ps at SS, the top's own paths +59.8 ps; hold +3.3 ps at FF)
     - 79, 21, 18, 39

Figures
-------

The command's output for each level, without its notes, is kept in ``runs/signoff/``; the
top's is rendered from its ``report.json``, since a second start of the same run, which the
command refused, overwrote the first one's console log.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Port / clock skew (ps)
     - Power (mW)
     - Utilization, IR drop
     - Lines / branches, mutants
   * - ``rmc_lane``
     - PASS
     - +14.6 / +2.0
     - 17.4 / 31.5
     - 39.55
     - 51.78%, 0.29%
     - 99.5 / 99.3%, 29 and 19
   * - ``rmc_estimator``
     - PASS
     - +31.1 / +7.0
     - 15.5 / 23.8
     - 6.41
     - 51.19%, 0.17%
     - 98.2 / 95.8%, 29 and 20
   * - ``rmc_top``
     - OPEN (ir)
     - +153.0 / +4.7
     - 31.8 / 56.6
     - 167.07, own 2.47
     - -, 5.44% (tool row)
     - 98.9 / 97.1%, 27 and 18
   * - ``rmc_lane_eco``
     - PASS
     - +11.0 / +3.0
     - 18.6 / 69.9
     - 39.80
     - 52.14%, 0.30%
     - 99.6 / 99.4%, 29 and 19
   * - ``rmc_top_eco``
     - OPEN (frozen, ir)
     - +153.0 / +5.3
     - 31.8 / 56.6
     - 168.09, own 2.47
     - -, 5.48% (tool row)
     - 98.9 / 97.2%, 27 and 18
   * - ``rmc_lane_metal``
     - PASS
     - +14.6 / +2.0
     - 17.4 / 31.5
     - 39.55
     - 51.78%, 0.29%
     - 99.5 / 99.3%, 30 and 19
   * - ``rmc_top_metal``
     - OPEN (ir)
     - +59.9 / +5.1
     - 31.5 / 56.2
     - 167.07, own 2.47
     - -, 5.44% (tool row)
     - 98.8 / 96.9%, 27 and 18

Surviving mutants
-----------------

Every level passed its mutation bars (26 of 30 and 14 of 20). The survivors, which no test
answers; the reasons are reasoning only, and where none is given the mutant was not
analysed:

* ``rmc_top`` (and the revised top, with 31 for 30, and the ECO's top, with 107 for 108): 3, ``members[t] <= '0`` stuck at 0,
  assigns the value it already has. 25 and 108, the lambda table's reset value or its
  condition: each tag's entry is written when that tag opens, before any solve reads it.
  30, a saturation compare's bit 4 stuck at 0, changes the result only inside a band that no
  value reaches. 91, ``end_arrived[3]`` stuck at 1 in the faulty-end record: the record then
  takes the row station's held end again, whose fields are those of the end already taken,
  and before lane 3's end is seen the word's bit is set by the missing end anyway.
* ``rmc_estimator``: 28, bit 3 of the solver's base address 20 stuck at 0, which bit 3 of 20
  already is.
* ``rmc_lane`` and the revised lanes: 22 (``event_enable_off`` taken as 0) marks a symbol
  started with correction off as on in its end-of-symbol fields, which no port of the top
  shows in the frozen design; the lane benches of the ECO and the metal revision check that
  bit, but sign-off's mutation runs the top's bench. 92 (91 in the ECO's lane), the queue's
  row tag loaded in every cycle: the tag comes from the row store's read data, which changes
  only at a read, and the cycle after a read is the one in which the register loads anyway,
  so it loads the value that it holds (this leans on the macro holding its output between
  reads, as its model does). The ECO lane's 18, the row context loaded in every cycle: not
  analysed.
