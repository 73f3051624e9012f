Metal revision on the base of release 1.4
=========================================

The metal revision (*Metal revision: correction disabled per antenna*) is made by the same
stage as in release 1.3 (run record ``metal-1.3``) on the routed layouts of release 1.4's
base. The lane's patch (two spares) carries over unchanged. The top's patch did not: run
``signoff-f1`` took the nearest free spares of release 1.3's patch on the new top, and the
revised top missed setup at SS by 520 ps and the slew limit at the 16 pins that its report lists.

Cause
-----

The new top's spare clusters stand in other places. In the west channel there is one
cluster by lane 0's pins and antenna 0's word registers (``sequencer3``), four by lane 1's
pins and the sequencer's state registers (``config0`` to ``config2``, ``sequencer2``), one
above the estimator (``config3``), one each by lane 2's and lane 3's pins (``sequencer1``,
``sequencer0``) and one by the reset register (``stations0``). Each cluster has one flop
and one gate of each kind. Lane 2 needed two flops by its pin and took lane 3's; lane 3's
committed register then went to ``stations1``, 260 um from its pin, and its commit
inverter, an ``INVx1`` by lane 3's pin, drove 40 fF across to it (661 ps of slew). The
``cfg_error`` mask's buffer took ``spread0``, in the die's south-east corner, since release
1.3's anchor name now stood there, and its input had 879 ps of slew.

Trials
------

Each trial ran the stage on the base's routed top in the working build folder, then the
stage's own timing sessions (``make metal-timing-rmc_top``), with the worst paths and the
registers' output slews read from the same session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Setup at SS (stage), worst endpoint
   * - release 1.3's patch (run ``signoff-f1``)
     - nearest free spares
     - -520.0 ps, lane 3's committed register
   * - 1
     - every register and gate placed by cluster: the staged registers by lane 1's pins,
       each committed register by its lane's pin, commit through a ``BUFx4`` up and one down;
       the mask's buffer in the channel between lanes 0 and 1 (``spread3``)
     - -62.2 ps, ``cfg_error``: the decode's ``NAND3x1`` by the word registers drove 93 um
       to the ``NOR3x1`` by lane 1's pins (295 ps of slew), and the mask's ``AND2x2`` after
       the flag's next-value gate added a gate and 60 um to the base's set path
   * - 2
     - the decode together by lane 1's pins
     - -19.8 ps, ``cfg_error`` on the base's own set path: six word registers' outputs now
       ran 90 um (up to 310 ps of slew at ``bin_q[30]``)
   * - 3
     - the mask into the early input ``C1`` of the flag's next-value gate (OA331), not
       after its output
     - +1.2 ps, the patch's own decode path
   * - 4
     - the word bits decoded by their registers into one term (``NOR3``, ``NAND3``,
       ``NOR2``, ``NAND2``, same function) that one ``BUFx4`` takes down, joined there by the
       valid, start and inside terms; one ``AOI22`` for the mask; the status register's term
       through a spare by it
     - +59.8 ps, ``cfg_error``; lane 3's committed register +116.1 ps; commit gate's enable
       +123.6 ps. No slew, capacitance or fanout violator; the registers that the patch
       reads give at most 248 ps of slew (``bin_q[0]``)

Trial 4 is the committed patch: 59 spares, 94 nets rerouted, the stage's hold at FF +1.8 ps
(the base's +2.0 ps). Sign-off's timing and equivalence groups alone (``--only equiv,timing``,
then ``--only equiv``) on that layout in the working build folder read setup +59.9 ps at SS,
hold +5.1 ps at FF, no electrical violation, and the revised top's netlist equal to its RTL;
the first equivalence attempt stopped with an error, since the revision's top had not been
synthesised in that folder (``build/metal/rmc_top/synth/rmc_top.v`` missing), and passed once
it was. Its whole sign-off is in run record ``signoff-g1``.

Not done: the decode keeps two data bits (0 and 3) straight from their registers, since the
cluster by the word registers has only three cells that can stand as buffers and the
decode's term takes the ``BUFx4``.
