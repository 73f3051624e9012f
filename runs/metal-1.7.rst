Metal revision's top on release 1.7's top
=========================================

Release 1.7's top (commit c590fa9, run record ``tags-1.7``) placed the control logic and its
spare clusters elsewhere again: the commit gate at x 35 um, y 275 um, the ``cfg_error`` flag at
x 343 um, 340 um east of antenna 0's word registers, and the reset register at x 101 um.
Release 1.6's script gave the stage's setup -276.9 ps there. An earlier top of the same release
(a first form of its rule, not kept) had been closed by the same script in nine trials (+24.4 ps
at the stage), but its placement differed again. Every trial below is ``make metal-top
metal-timing-rmc_top`` in the working build folder, read at the stage's own timing, one session
a mode and corner on the extracted revision.

The script was rewritten so that no place names a spare cluster, since their names move with
placement: every gate is taken nearest a base cell named by its RTL name, and a new proc,
``carry``, takes a term further than 130 um through a relay every 130 um (a spare BUFx4 within
40 um of the point, else the nearest OR2x2 or XOR2x1 within 65 um, on its tie), with a relay by a
spare register first, whose output also drives its scan chain. ``flow/scripts/metal_edit.tcl``
gained the place ``{at X Y}`` and ``spare_gap`` for it.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - Trial
     - Script
     - Stage's setup
   * - 1
     - release 1.6's, clusters named as on the earlier top
     - -276.9 ps at lane 3's committed register
   * - 2
     - places by RTL names only
     - -32.7 ps at lane 2's committed register: the commit's way from the gate's enable,
       1.09 ns, through two BUFx4 to the lanes' pins
   * - 3
     - ``carry`` on every long term, committed registers by the commit gate
     - stopped: a relay chain that found no near spare wandered over the die (16 relays)
   * - 4
     - the chain stops where no spare stands within half a step
     - -241.3 ps at lane 0's staged register, whose AND2 stood 95 um away, and 0.49 ns of
       slew on the reset's OR2x2 relays
   * - 5
     - a NOR2 or a paired AOI22 for the reset where nearer; reset through BUFx4
     - stopped: router violations after three rounds
   * - 6
     - committed registers of lanes 0 and 1 by lane 1's pin, of lanes 2 and 3 on their way,
       one commit BUFx4
     - -188.0 ps (reset relays), -56.6 ps and -36.9 ps at lanes 2 and 3: one BUFx4 drove the
       commit to all four registers (80 fF)
   * - 7
     - two BUFx4 on the commit gate's enable, the lanes' AND2 made last
     - -123.1 ps at lane 0's pin: its AND2 stood 105 um from the pin, taken by a staged
       register before
   * - 8
     - the lanes' AND2 made first
     - -28.7 ps at the flag's D, one pin over the slew limit (0.483 ns, lane 2's relay)
   * - 9
     - lane terms first relayed by an OR2x2
     - -26.0 ps at the flag's D, no pin over the slew limit

The remaining miss is the flag's own next value: the base's logic reaches the flag's D at
1.247 ns, and the mask's AND2, whose nearest free spare stands 75 um from the flag, adds 87 ps
with the wire there and back. Masking an input of the base's next-value logic instead would
need the synthesized structure, and moving the flag to a spare register would change the
register that the equivalence check maps, so neither was tried. ``rmc_top_metal`` stands in
``signoff/pending`` with this figure until a placement gives the AND2 a nearer spare; the whole
sign-off run of the release gives sign-off's own figure.
