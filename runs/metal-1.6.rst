Metal revision's top on release 1.6's top
=========================================

Release 1.6's top was laid out four times while its tag rules were revised (run record
``tags-1.6``), and each layout placed the control logic and its spare clusters somewhere else.
Release 1.5's top script (``metal/release-1.5``) took each gate from the spare nearest the cells
that it serves. On the first layout it gave the stage's setup +45.8 ps (not taken to sign-off),
but on the next ones the nearest free spare of a kind was often one that an earlier group had
left far away: on the second layout the write term's second buffer stood 145 um from the write
term, and the flag 220 um from it. The script was reworked over fourteen trials, each made by ``make metal-top metal-timing-rmc_top`` in the working
build folder, and the last ones checked by sign-off's electrical and slack groups alone
(``signoff run signoff/rmc_top_metal.toml --only electrical,slack``, a folder of its own).

The final script (``metal/rmc_top.tcl``):

* makes the flag's gates before the staged registers, so that the cluster by the flag is
  theirs, and lane 3's staged register before lane 2's;
* stands lane 3's staged register by the reset register and lane 2's in the first cluster of
  the status block (a new place kind, ``{cluster NAME}``, in ``flow/scripts/metal_edit.tcl``),
  since on this top no free spare flop stands within 150 um of the write term;
* sends every term of 250 um or more through a second spare halfway (a place kind
  ``{between NEAR NEAR}``), since a lone BUFx4 over 270 um left 0.457 ns of slew;
* takes the write term to lanes 1 and 3 through a second BUFx4 by lane 1's pins, and the reset
  of lanes 0 and 1 straight from the reset register's x3 output;
* puts lane 2's staged value on A1 of its OAI22, since on A2 the router twice left the wire
  shorted to lane 2's M6 pins at the lane's west edge (OAI22 is symmetric in A1 and A2).

.. list-table::
   :header-rows: 1
   :widths: 5 12 43 40

   * - Trial
     - Top
     - Script
     - Result
   * - 1
     - second
     - release 1.5's
     - stage's setup -199.5 ps at ``cfg_error``: the write term's second BUFx4 145 um from it
   * - 2
     - second
     - the flag's BUFx4 by the flag, the status term through an XOR2x1
     - -15.3 ps at lane 1's staged register: the start register's own output 120 um and an x1
       NAND2 150 um (247 ps)
   * - 3
     - second
     - a BUFx4 after that NAND2
     - -32.6 ps at lane 1's committed register: the commit's BUFx4 pushed 103 um away
   * - 4
     - second
     - the NAND2 by the valid register
     - stage +78.3 ps; sign-off: 11 pins over the slew limit, the worst 0.419 ns on the inside
       register's own 155 um wire
   * - 5
     - second
     - an AND2x2 by the inside register
     - stage +89.6 ps; sign-off: 6 pins over, the worst 0.457 ns after 270 um from one BUFx4
   * - 6
     - second
     - halfway buffers, reset and data through OR2x2, the commit's BUFx4 by lane 1's register
     - stage +86.3 ps; sign-off's two groups pass: setup +86.6 ps, hold +4.8 ps
   * - 7
     - third
     - trial 6's
     - stopped: the router left two violations on M6 by lane 2's west edge
   * - 8
     - third
     - reordered, the flag's gates first
     - -2.0 ps at lane 2's staged register, whose AND2 stood 130 um away
   * - 9
     - third
     - lane 2's staged register in the status block's cluster
     - stopped: a router short to lane 2's M6 pins on lane 2's staged wire
   * - 10
     - third
     - lane 2's staged value on A1
     - stage +53.3 ps; sign-off: one pin over, 0.3235 ns at lane 2's reset inverter
   * - 11
     - third
     - the reset of lanes 0 and 1 from the register itself
     - stage +53.3 ps (the base's own path); sign-off's two groups pass: setup +53.9 ps, hold
       +3.6 ps, the worst slew 20 ps inside its limit on a base net

   * - 12
     - fourth
     - trial 11's
     - stage -117.6 ps at lane 2's staged register, whose write came 340 um from the flag's BUFx4
   * - 13
     - fourth
     - lane 2's staged register by lane 1's pins, the write term to the flag through a BUFx4
       halfway
     - sign-off: -75.4 ps at lane 3's committed register; 8 pins over the slew limit, the worst
       0.516 ns on the reset register's own output and 0.44 ns on the commit gate's enable
   * - 14
     - fourth
     - an OR2x2 after the commit gate's enable, the second reset OR2x2 behind the first
     - stage -172.8 ps on the commit path, whose enable arrives about 1,015 ps after the edge

The third top is that of commit 1bcb05d, and the committed script closes on it. The fourth is
that of commit 24d77b7, laid out again after the clock gates of the status block (run record
``signoff-i1``); the script does not close on it yet, and trials 12 to 14 were not committed.
The flag moved about 200 um east, the reset register's output drives the partitions' resets
and takes no long wire, and the commit gate's enable leaves little time, so the next script
must reach lanes 2 and 3 from a commit term buffered beside the gate.

Not checked: the script's choices depend on where placement puts the clusters, so a top laid out
again will need the script checked again, as this record shows four times. The router's shorts
at the lanes' west edges come from wires that end in the 10 um channel beside a lane; the swap of
A1 and A2 avoids the one found, and no rule keeps other wires out of that corner.
