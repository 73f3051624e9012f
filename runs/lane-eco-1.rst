Lane ECO: widened blocker mask
==============================

The widened blocker mask (*Revised lane: widened blocker mask*) was brought into the frozen,
routed lane by ``make eco-lane``. The patched lane RTL was synthesised with the frozen lane's
script and settings, and its difference from the frozen synthesis was copied into a copy of
the frozen lane's final database. The frozen lane itself was only read.

The register-by-register comparison of the two synthesised netlists found 830 points that
differ. The patch rewired 577 register, clock gate and macro inputs, added 215 flops and
three clock gates (``u_rows.g_held[6]``, ``u_rows.u_first_gate``, ``u_rows.u_lead_gate``),
took out 34 registers and the clock gate of ``u_rows.g_held[0]``, and copied 1,166 cells of
the new netlist in. The rest of each new cone reuses nets that the frozen lane already has.
The patched netlist matched the new synthesis in the second round (two points still
differed after the first). The routed netlist was then proved equal to the patched RTL,
with ``scan_en`` held at 0 and the scan outputs left out.

The new cells were placed with every frozen cell locked, each new clock gate got a tree of
its own, and timing was repaired on the patch's own cells and nets only. The changed nets
were routed again incrementally and the router ended with no violation. The 215 new flops
went into chains 3, 4, 5, 7, 8 and 9, and no chain holds more than 330 flops. The chains
shifted a pattern through in the scan shift simulation (``make eco-scan-shift``).

New flops go on leaf buffers of their own (six ``BUFx6f``, at most 20 flops each, on the
parent net of the frozen leaf nearest them), so that no frozen leaf takes more load.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen lane (``signoff-c4``)
     - ``lane-eco-1`` (``signoff-c4``)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, [frozen] included
   * - placed cells
     - 21,616
     - 22,426
   * - cells added, removed, resized, frozen cells moved (sign-off's frozen check)
     - 
     - 1,870, 1,060, 0, 0
   * - utilization
     - 51.73%
     - 52.10% (limit 53%)
   * - setup at SS / hold at FF, func
     - +11.6 / +9.9 ps
     - +7.2 / +3.9 ps
   * - static IR drop
     - 0.48%
     - 0.48%
   * - coverage, lines / branches
     - 99.5 / 99.3%
     - 99.6 / 99.4%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - longest scan chain
     - 290 flops
     - 330 flops
   * - first bin latency / drain, workload
     - 809 / 13,094 cycles
     - 818 / 13,103 cycles

The stage's own timing reads each database with its extracted SPEF and the lane's SDC. It
counts the 50 ps output hold of the SDC at the ports and finds ``row_eos`` and its
neighbours short by a few picoseconds on the frozen lane too (-6.8 ps), where sign-off
passes them; on the ECO lane it reads -3.9 ps there. At the patch's own endpoints setup is
+50.3 ps and hold +23.4 ps.

Lines from the record (``build/eco/lane/eco_report.txt``)::

    added 1870, removed 1060, resized 0, moved 0
    rerouted 1238 of 25095, new 1906, removed 1118
    of the rerouted, 185 were not touched by the patch (moved by the router to make way)
    PASS  pins: names, nets, layers and shapes (653 pins, 0 differ)
    PASS  pin order on each edge (east 37, inside 2, north 25, south 488, west 101)
    PASS  macros: names, places, orientations (9 macros in the frozen lane, 0 differ)

The stage counts the nets whose wires it destroyed and the router's neighbours, 1,238;
sign-off's frozen check counts every net whose wiring differs from the frozen lane's,
4,262.

What failed on the way
----------------------

* Random simulation of 8,192 patterns found only part of the changed points on a smaller
  trial change (41 to 59 of 90), and once matched a new net to an old one that differs
  only on rare values. The changed points now come from the comparison, and each round's
  proof feeds its counterexamples back as simulation patterns.
* The comparison's counterexamples give a flop's output pin, which is QN on the kit's
  flops. Taken as the state, they missed every difference, until they were inverted.
* The timing repairs placed their buffers by shifting six frozen neighbours by up to
  0.16 um. The frozen cells are now locked through the repairs too.
* The first runs put new flops on the nearest frozen leaf. One leaf went from 13 to 45
  sinks and read 179 ps of clock slew at TT (limit 60), and a cap of 20 sinks a leaf still
  left 168 ps on a weak leaf far from its new flops. New flops now get leaf buffers of
  their own.
* Hold repair padded the output path of ``row_valid`` after new logic had tapped a net
  behind a hold buffer, and setup at that port went to -5.6 ps. The patch now takes the
  head of a buffer chain, and hold repair keeps the setup margin.

Not checked
-----------

* The ECO lane's DRC in ``signoff-c4`` drew a fifth of its windows, as for the frozen lane,
  and no further seed was run on it.
* The stage's own timing still reads the output ports' 50 ps hold a few picoseconds short,
  as it does on the frozen lane; only sign-off's reading (+3.9 ps) was used to judge it.
