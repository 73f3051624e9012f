SRAM clock pins
===============

The lane's nine SRAMs were taken off the clock before the tree was built, and each was
hung after it on the register leaf whose driver lay nearest its clock pin. That is the
usual cure where a tree builder puts the macros on a tree of their own.

Cause
-----

The register leaves lie in the west and east logic, and the SRAMs' clock pins sit near
the top of the buffer columns, so the nearest leaf driver was 45 to 124 um away. Five
SRAMs landed on one leaf, which then drove five long branches.

::

    clock_repair: u_buffer.g_half\[1\].g_bank\[2\].u_bank.u_macro/clk on clknet_leaf_49_clk, driver 123.8 um away
     940.71 source latency u_buffer.g_half[1].g_bank[2].u_bank.u_macro/clk ^
    -382.26 target latency u_buffer.word[69]$_DFF_P_/CLK ^

The SRAMs were clocked about 520 ps after their registers. Hold repair ran into its
buffer limit on the SRAMs' inputs and setup failed from their outputs.

Fix
---

The tree builder of the router gives every SRAM a leaf buffer of its own, at the level of
the register leaves and balanced with them. In a scratch session of the placed lane with
the clock pins left on, it reported the registers at 462 to 487 ps, and the SRAMs'
clock pins arrived at 429 to 441 ps early and 487 to 500 ps late. The flow now leaves
them on the tree (run ``lane-r4``).
``flow/scripts/clock_repair.tcl`` stops the flow if an SRAM's clock pin is not driven by
a buffer of the tree.

.. list-table::
   :header-rows: 1

   * - Figure after the tree and its repair, flow
     - ``lane-r3``
     - ``lane-r4``
   * - setup WNS at SS (ps)
     - -128.8
     - -19.6
   * - hold WNS (ps)
     - -57.4
     - 6.1
   * - hold buffers
     - 4,850, the limit
     - 2,094

Not checked
-----------

Neither run was routed or taken to sign-off. The remaining miss of ``lane-r4`` is the
subject of *Clock gate enables*.
