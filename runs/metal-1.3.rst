Metal revision on the base of release 1.3
=========================================

The metal revision (*Metal revision: correction disabled per antenna*) is made on the routed
layouts of release 1.3's base by ``make metal-lane`` and ``make metal-top``. The stage
(``flow/scripts/metal_edit.tcl``) reads the level's patch, ``metal/rmc_lane.tcl`` or
``metal/rmc_top.tcl``, takes the nearest free spare of each gate's kind, moves its inputs off
the tie cell, destroys the wires of every net that it touched and routes them again. It adds,
moves and resizes no cell (it stops if any cell's master, place or orientation changes), and
``check-base-LEVEL`` has compared the base with its committed digest before it starts.

The lane
--------

The row test reads ``state_valid`` alone, so the change is a gate on that register's
complement: ``rows_idle = !state_valid | enable_off``, which every load but the scan input takes
in its place. Two spares (an ``INVx1`` and an ``OR2x2``), six nets rerouted.

The top
-------

The decode of address 4 between symbols (four gates by antenna 0's word registers), the
staged and committed ``lane_disable`` of each lane (two spare flops, two ``OAI22x1``, two
``AND2x2`` and three inverters by each lane's ``cfg_enable`` pin), each lane's enable, and
the ``cfg_error`` mask by the flag's register. The terms that run along the 400 um west
channel (the decode's output, the commit enable, the reset, the data bits of lanes 1 and 2
and lane 3's staged value) go through a spare ``BUFx4`` at their start and a repeater at each
lane strip: a ``BUFx4`` where one is free, else an ``OR2x2`` or ``XOR2x1`` with its second
input left on its tie.

Trials
------

Each trial ran the stage on the base's routed top, then the stage's own timing session
(``make metal-timing-rmc_top``) or sign-off's timing group (``--only timing``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``metal-t1`` (on ``top-t1``)
     - first mapping, three spare clusters by the configuration
     - flops taken up to 250 um away; one short on M6 over lane 1 after three routing
       rounds
   * - ``metal-t2`` (on ``top-t2``)
     - four clusters by the configuration, four by the sequencer; gates placed by their
       loads' pins
     - routed clean, 35 spares, 67 nets
   * - ``metal-t3`` (on ``top-r26``)
     - the same patch on the release base
     - setup -721 ps at SS: x1 gates drove the decode, the commit enable and the reset
       across the die
   * - ``metal-t4``
     - each lane's registers and gates by its pin
     - one short on M6 over lane 3, whose spares ran out, after three routing rounds
   * - ``metal-t5``
     - lane 3's staged register by its data bit, one ``BUFx4`` on each long term
     - setup +8.8 ps in the stage's session; 22 pins over the slew limit at sign-off
   * - ``metal-t6``
     - ``BUFx4`` repeaters at each lane strip
     - setup -183 ps: the decode's NOR3 drove the error branch across the die too
   * - ``metal-t7``
     - the error branch from the buffered decode
     - setup +49.2 ps; 12 pins over the slew limit where the channel's ``BUFx4`` ran short
   * - ``metal-t8``
     - ``OR2x2`` repeaters, both inputs on the term
     - 8 pins over
   * - ``metal-t9``
     - repeaters with their second input left on the tie, a reset chain, lane 2's data bit
       without a repeater, lane 3's staged value in three hops
     - 1 pin over, the error branch's buffer at the end of 350 um
   * - ``metal-t10``
     - that buffer midway across the channel between lanes 0 and 1
     - electrical passes; setup -11.7 ps on lane 3's commit
   * - ``metal-t11`` to ``metal-t13``
     - a second root for the commit enable; the reset's buffer moved into the band, then
       split in two
     - slack passes; 1, 2 and 4 pins over
   * - ``metal-t14``
     - the reset's way up to lane 1 through a spare ``XOR2x1`` in the band
     - sign-off's timing group passes, 61 spares used and 96 nets rerouted

Sign-off
--------

The release run (``signoff-c7``) ran the stage on the lane with the same spares and nets as
above, and its lane's timing before and after is the same at every mode and corner (setup
+21.2 ps at SS in the stage's session). ``metal-s1``, a whole run of ``rmc_lane_metal`` on the
same layout, ends SIGNOFF PASS: setup +20.7 ps, hold +7.0 ps, 39.46 mW, drop 0.34%, the
[frozen] check with no cell added, removed, resized or moved and 7 nets rerouted, and the
netlist proved equal to the synthesis of the patched RTL. The revised lane's GDS differs from
the base's on M2 to M6 and V1 to V5 only; M1 is drawn with two more via landings, which
leave its mask unchanged.

``metal-s2``, the whole run of ``rmc_top_metal``, was stopped in its DRC for the landing. The
26 checks that had ended passed, among them [frozen] with ``base_layers``, equivalence, slack
(+59.1 ps and +0.9 ps in ``metal-t14``), LVS and mutants. Its IR check counted no partition's
current, since the revised lane's run did not exist yet, so it says nothing of the top's
drop. The top's flat timing, targets, grid and hand-off set were not run.
