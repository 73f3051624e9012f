Top with the port registers' clock pulled toward their mean
===========================================================

In ``top-r19`` the 16 output registers on one leaf of the top's tree came 47.9 ps before
the mean clock arrival of the 548 port registers at SS, 0.9 ps past the 5% window. The
tree builder balances every sink alike, and a tighter skew bound gave the same tree. After
the tree, ``scripts/port_clock.tcl`` now takes each leaf whose port registers average more
than 10 ps before their mean, with wires estimated from placement, and gives it the leaf
buffer, or one more buffer ahead of the port registers, that lands them nearest the mean
with their slew within 60 ps. In this run three leaves took another leaf buffer:

::

    port_clock: before: 548 port registers, mean 636.8 ps, earliest -13.1 ps (u_status.out_valid[2]$_SDFF_PP0_/CLK), latest +23.9 ps (u_status.out_bin[23]$_DFF_P_/CLK)
    port_clock: clknet_leaf_64_clk, 7 port registers: leaf buffer BUFx6f_ASAP7_75t_R -> BUFx8_ASAP7_75t_R, from -11.0 to +0.4 ps
    port_clock: clknet_leaf_63_clk, 5 port registers: leaf buffer BUFx4f_ASAP7_75t_R -> BUFx2_ASAP7_75t_R, from -11.3 to -0.5 ps
    port_clock: clknet_leaf_59_clk, 11 port registers: leaf buffer BUFx5_ASAP7_75t_R -> BUFx4_ASAP7_75t_R, from -11.3 to -1.7 ps
    port_clock: 3 leaves changed
    port_clock: after: 548 port registers, mean 637.1 ps, earliest -10.0 ps (u_status.out_bin[56]$_DFF_P_/CLK), latest +23.6 ps (u_status.out_bin[23]$_DFF_P_/CLK)

The partitions are those of ``lane-r13``, whose supply vias beside the SRAM pins are gone,
and ``est-r3``. The new lane views gave a different tree from ``top-r19``'s, so the two
runs' trees are not the same apart from this step.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r19``
     - ``top-r21``
   * - port skew at SS, sign-off
     - 47.9 ps (14 of 548 over)
     - 34.5 ps (none of 549 over)
   * - M4.S.2 markers
     - 54
     - none in 356 windows
   * - setup at SS, sign-off
     - +40.1 ps
     - +35.4 ps
   * - hold at FF, sign-off
     - +4.0 ps
     - +9.4 ps
   * - hold buffers
     - 7,087
     - 7,242
   * - flat timing, func (setup SS, hold FF)
     - +22.6 ps, +8.8 ps
     - +25.5 ps, +9.3 ps

The top's whole run, made by ``make signoff`` from a clean checkout, passed every check
but its IR run, which still puts each partition's whole current on one node (8.80% and
8.97%) and stays a tool item in ``signoff/pending``. A run of that check alone (``--only
ir``) had read 0.41% with no drop at the partitions, so it leaves their current out. The
row was taken off after that run and put back when the whole run showed the fault again.
``make top-ir`` reads 1.29% and 0.93%.
