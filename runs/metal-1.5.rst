Metal revision on the base of release 1.5
=========================================

The metal revision (*Metal revision: correction disabled per antenna*) is made by the same
stage as in release 1.4 (run record ``metal-1.4``) on the routed layouts of release 1.5's
base, in which the estimator and the top were laid out again for the mended tag and close
rules. The lane is unchanged, so the lane's patch (two spares) carries over. Release 1.4's
top script did not: it named one gate of the base that synthesis had named, and took its
spares from named clusters, and both had moved.

Cause
-----

Global placement decides where the spare clusters stand, so a cluster's name says nothing
of its place in another layout. On the first layout of release 1.5 the cluster ``config2``,
which had stood by lane 1's pins, stood by lane 2's (y 136 um against the valid register's
386 um), and the valid register's output drove 36.4 fF to the decode's ``NOR3x1`` there
with 580 ps of slew. Synthesis also builds the ``cfg_error`` flag's next value differently
from one netlist to the next: an ``OA331`` in release 1.4, an ``AO221`` and then an ``OA33``
behind an inverter in release 1.5's layouts.

Fix
---

* Each gate and register of the patch is taken nearest the cells that it serves (a register,
  a lane's pin, the commit gate, or a gate of the patch) instead of from a named cluster. The
  committed registers are taken first, by their lanes' pins, then the decode by antenna 0's
  word registers, the write term and its second buffer, the commit buffers (one by the commit
  gate, one by lane 2's register), the staged registers (lanes 0 and 1 by their committed
  registers, lanes 2 and 3 by the write term's buffer) and the staged buses.
* The mask is applied at the flag's D pin (``NAND2`` and ``AND2``), where the base's set path
  has about 250 ps to spare (256.2 ps in the base's timing), so the patch needs no gate that
  synthesis named.

Trials
------

Each trial ran the stage on the base's routed top in the working build folder, then the
stage's own timing sessions (``make metal-timing-rmc_top``); the worst paths were read from
the same session.

.. list-table::
   :header-rows: 1

   * - Trial
     - Base, patch
     - Result (setup at SS, stage's timing)
   * - 1
     - first 1.5 layout, release 1.4's script
     - stopped: no pin ``C1`` on ``_14533_``
   * - 2
     - first 1.5 layout, the flag's next-value gate found from its D (``AO221``, the mask
       into its ``C`` input), release 1.4's clusters
     - -919.5 ps at ``cfg_error``, 39 endpoints failing (the staged registers -261 to
       -552 ps), from the valid register's slew above
   * - 3
     - final 1.5 layout, the same
     - stopped: the gate behind the flag's inverter was an ``OA33x2``
   * - 4
     - final 1.5 layout, the mask at D, each spare nearest its cells, taken in the order of
       the script of release 1.4
     - -259.1 ps at ``cfg_error`` and -26.1 ps at lane 3's committed register: the nearer
       ``BUFx4`` had gone to the staged buses, so the write term's second buffer stood 220 um
       away, and lane 2's staged bus 171 um
   * - 5
     - the order above, both commit buffers by the commit gate
     - stopped: the router left a short on M6 at lane 1's west edge (10.03, 308.5 um), on the
       commit gate's enable net to a buffer beside the edge
   * - 6
     - lanes 2 and 3's commit buffer by lane 2's committed register
     - +40.6 ps, on the base's own path to ``u_status.word_count_q[7]`` (the base reads
       +57.2 ps); ``cfg_error`` +61.0 ps; hold at FF +5.2 ps, as the base

   * - 7
     - a second ``OR2x2`` by the write term for the reset of lanes 0 to 2's staged registers
       (commit fffddba), after run ``signoff-h1`` failed trial 6 on slew
     - +40.7 ps in the stage's timing; sign-off's slack and electrical groups alone
       (``--only electrical,slack``, working build folder): setup +41.8 ps, no pin over the
       slew limit

Trial 6 (59 spares, 93 nets rerouted, no base layer changed) was signed off in run
``signoff-h1`` and failed its electrical check: one ``OR2x2`` by the reset register drove the
reset inverters of all four staged registers, and three of them, 75 to 150 um north of it,
saw up to 0.423 ns of slew at SS. The stage's own timing reads slack only, so it did not show
this. Trial 7 is the committed script (60 spares, 94 nets rerouted). Its whole sign-off was
started in run ``signoff-h2`` and did not complete, since the disk filled up first.

Not done: the whole sign-off of trial 7. The greedy choice of the nearest free spare depends on the order of the script,
and no search over orders was made; the script fails when a gate that it needs is taken.
