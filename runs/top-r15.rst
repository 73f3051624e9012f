Top with the SRAM derate for flat timing
========================================

The top's constraints now derate the SRAM arcs where they are loaded (flat timing), and
flat timing takes the port reference register from the top's own routed constraints; on
``top-r14``, with the partitions' registers counted, the mean had moved 60 ps and the top's
port paths failed flat (setup -8.7 ps, hold -3.6 ps). Built on ``lane-r12`` and ``est-r3``, the top routed
with no violation. Flat timing read +28.7 ps of setup at SS and +8.8 ps of hold at FF.
