Lane ECO on the gated lane
==========================

``make eco-lane`` was run on the lane of release 1.2 (``lane-r14``, with each SRAM behind its
own clock gate). The patch itself came out as on release 1.1's lane: 578 endpoints changed,
215 registers added, 35 removed and 1,153 logic cells added, the routed netlist proved equal
to the patched RTL, and every frozen item held. Its timing did not.

``lane-eco-3``
--------------

The stage's own session read the patched lane at -1,027 ps of setup at SS before repair,
about as release 1.1's patch had read (-853 ps in ``signoff-c5``), the worst ends being the
queue's read pointer, whose new cone hangs on frozen nets of the row builder's end logic.
The router's setup repair reached +1.8 ps, and then took the whole repair back because it
had cost hold slack, which left -826 ps (the router's message is in ``tools/``). Sign-off on that
layout (``--only timing,power``, run ``lane-eco-p1``) failed setup at SS by 698 ps on 310
endpoints and the slew limit on two new cells.

Trials, each on the stage's start and edits with the repair alone, in a scratch folder:

* with a negative hold margin, without rebuilding logic, with only sizing and buffering,
  without sizing down, a few cells at a time, without the last steps, and with a hold repair
  first: every one was taken back in the same way (the options are listed in ``tools/``);
* a rule in ``scripts/eco_patch.py`` that would not reuse a frozen net of the right value
  lying deeper than the new netlist's net: it passed over none, since the queue's cone is as
  deep in the new netlist, and it was not kept;
* the setup repair with hold set aside (a hold uncertainty of -1,000 ps) and the constraints
  read again for the hold repair that follows: the repair stood, and the stage's session read
  -0.6 ps of setup on the ``port_sos`` input, whose budget the router's timer reads more
  harshly than sign-off (run record ``top-r23``).

``lane-eco-4``
--------------

The last trial went into ``flow/scripts/eco_edit.tcl``. The stage added 1,726 cells and
removed 1,083, none resized and no frozen cell moved, with 1,369 nets rerouted. Its own
session reads setup +10.0 ps at SS (patched ends +69.9 ps) and hold -20.0 ps at FF at
``out_bin[16]``, an output port whose budget its timer reads more harshly than sign-off.
Sign-off on that layout (``--only timing,power``, run ``lane-eco-p2``): every check of the
timing group passed, setup +16.1 ps at SS, hold +6.4 ps at FF, and power 39.76 mW on the
workload (release 1.1's ECO lane: +7.2 ps, +3.9 ps and 65.43 mW). The release run's figures
are in the README.
