Clock gate enables
==================

With the SRAMs on the tree, the lane missed setup by 19.6 ps after the tree, on the
enables of the taps' clock gates (run ``lane-r4``).

Cause
-----

``kernel_valid`` and ``kernel_tag`` reach the enables of the two gates of ``u_taps``
through two cells from the port. A gate is clocked ahead of its registers, because the
tree below it is deeper, while the port's input delay counts from the mean arrival at the
registers.

::

    495.78 1134.78 v input external delay
      6.78 1141.56 v kernel_tag[1] (in)
     29.00 1170.56 v remap2688/Y (XOR2x1_ASAP7_75t_SL)
     17.69 1188.25 ^ remap2692/Y (NOR3x2_ASAP7_75t_SL)
    321.68 1262.68   clock network delay (propagated)
    -65.24 1169.43   library setup time
                     -19.59   slack (VIOLATED)

The tree builder reported the gates reached 168 to 178 ps before the last register. Its
option to copy clock gates gave the same tree and figures.

Fix
---

The RTL's clock gates are placed in the SLVT flavour before the tree
(``flow/scripts/clock_prepare.tcl``). At SS and the smaller slews of its table, an
SLVT ``ICGx1`` needs about 35 to 45 ps of enable setup, where the RVT one needs 55 to 65.

.. list-table::
   :header-rows: 1

   * - Figure, flow
     - ``lane-r4``
     - ``lane-r5``
   * - setup WNS at SS after the tree (ps)
     - -19.6
     - 2.8
   * - setup WNS at SS after global routing (ps)
     - not routed
     - 10.2
   * - hold WNS after global routing (ps)
     - not routed
     - 10.6

Not checked
-----------

The enable keeps the least slack of the lane at sign-off (8 ps to 12 ps in later runs).
Registering it in the RTL, or copies of the gates near their registers, would give it
the time that the port budget assumes. Neither was tried.
