Lane ECO on the release run
===========================

``make eco-lane`` ran again in the release run (``signoff-c5``), on the same routed lane as
``lane-eco-1`` (``lane-r13``, its DEF unchanged). The patch, its places and its routes came
out as before: 1,870 cells added, 1,060 removed, none resized and no frozen cell moved, 215
flops stitched into chains 3, 4, 5, 7, 8 and 9, and the routed netlist proved equal to the
patched RTL. Four things changed around it.

* The stage writes the frozen cells that the patch removes to
  ``build/eco/rmc_lane/frozen_except.toml`` before it places anything: the 35 registers and
  clock gates of the start that the new netlist lacks (held slot 0 of the row builder among
  them) and the 1,025 cells that drive nothing once they are gone. The ECO lane's
  configuration includes that file in place of the wildcards ``_*_``, ``rebuffer*``,
  ``hold*`` and ``remap*``, which matched every synthesised gate and repair buffer of the
  lane. Sign-off's frozen check reads ``frozen.except allows 1060 changes`` and names none
  that matches no change, so any other cell moved or removed fails it.
* The lane's final SPEF comes from the same extraction as every routed level (run record
  ``top-r23``), and the stage's own timing and the ECO lane's views read it.
* The stage writes its scan report in the flow's layout, so that ``make targets-final-eco``
  reads the ECO lane as ``make targets-final`` reads the frozen one.
* A lane bench of its own (``eco/lane_tb.patch``) runs as an extra bench of the ECO lane's
  sign-off and catches mutant 21 (*Verification*).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-eco-1`` (``signoff-c4``)
     - ``lane-eco-2`` (``signoff-c5``)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, [frozen] with the exact list
   * - cells added, removed, resized, frozen cells moved
     - 1,870, 1,060, 0, 0
     - 1,870, 1,060, 0, 0
   * - placed cells, SLVT share
     - 22,426, not counted
     - 22,426, 10.7% (``make targets-final-eco``)
   * - utilization
     - 52.10%
     - 52.10% (limit 53%)
   * - setup at SS / hold at FF, func
     - +7.2 / +3.9 ps
     - +7.2 / +3.9 ps
   * - static IR drop
     - 0.48%
     - 0.48%
   * - coverage, lines / branches
     - 99.6 / 99.4%
     - 99.6 / 99.4%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20 with the lane bench (27 of 30 by the top bench alone)
   * - longest scan chain
     - 330 flops
     - 330 flops
   * - first bin latency / drain, workload
     - 818 / 13,103 cycles
     - 818 / 13,103 cycles

The ECO top of this run is the frozen top ``top-r23`` with these lanes in place (*Layout
runs*, ``signoff-c5``).
