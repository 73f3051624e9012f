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

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen lane
     - ``lane-eco-1``
   * - instances without taps, fill and decap (macros in)
     - 21,625
     - 22,488
   * - utilization
     - 51.73%
     - 52.10% (limit 53%)
   * - setup at SS, sign-off (slack group only)
     - +11.6 ps
     - +9.0 ps
   * - hold at FF, sign-off (slack group only)
     - +9.9 ps
     - +6.3 ps
   * - setup at SS, the stage's own timing
     - +11.8 ps
     - +11.1 ps
   * - hold at FF, the stage's own timing
     - -6.8 ps (17 ports)
     - -4.9 ps (6 ports)
   * - longest scan chain
     - 290 flops
     - 330 flops

The stage's own timing reads each database with its extracted SPEF and the lane's SDC. It
counts the 50 ps output hold of the SDC at the ports and finds ``row_eos`` and its
neighbours short by a few picoseconds on the frozen lane too, where sign-off passes them.
At the patch's own endpoints setup is +40.4 ps and hold +26.0 ps. The frozen lane's
sign-off figures are those of ``signoff-c2``.

Lines from the record (``build/eco/lane/eco_report.txt``)::

    added 1923, removed 1060, resized 0, moved 0
    rerouted 1244 of 25095, new 1977, removed 1118
    of the rerouted, 191 were not touched by the patch (moved by the router to make way)
    PASS  pins: names, nets, layers and shapes (653 pins, 0 differ)
    PASS  pin order on each edge (east 37, inside 2, north 25, south 488, west 101)
    PASS  macros: names, places, orientations (9 macros in the frozen lane, 0 differ)

A second run of the stage from the patch on gave the same DEF and netlist byte for byte.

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
* Hold repair padded the output path of ``row_valid`` after new logic had tapped a net
  behind a hold buffer, and setup at that port went to -5.6 ps. The patch now takes the
  head of a buffer chain, and hold repair keeps the setup margin.

Not checked
-----------

* Sign-off was run on the ECO lane with its slack and electrical groups only, from a scratch
  configuration whose files point at ``build/eco/rmc_lane`` (``SIGNOFF PARTIAL``). DRC, LVS,
  antennas, the bench, the RTL and equivalence checks and the frozen-layout check of
  sign-off were not run on it.
* The top was not rebuilt on the ECO lane's views.
