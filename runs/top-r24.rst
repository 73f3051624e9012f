Top layouts top-r24-t1 and top-r24
==================================

``top-r24-t1`` is the top of release 1.1 on the gated partitions' views. Run ``top-p1``
(``--only timing,power,clocks``) passed: setup +144.9 ps, hold +1.1 ps, 568 hold delay cells.
The partitions' runs were not in its folder, so its power figure, 2.995 mW, is the top's own
cells alone, 0.005 mW under the 3.0 mW goal. The lanes' insertion delay had grown by about
29 ps, and the top's tree took 377 clock cells against 240.

``top-r24`` adds a clock gate for each antenna's lane bin and pilot registers in the
sequencer, enabled by the antenna's valid port register (*Verification*, Power revision).
Run ``top-p2`` passed: setup +126.5 ps, hold +1.1 ps, port skew 36.0 ps, 429 hold delay cells,
own cells 2.481 mW. The release run ``signoff-c6`` built the same DEF: its top ends OPEN on the
IR tool item alone, with 166.68 mW for the whole block.
