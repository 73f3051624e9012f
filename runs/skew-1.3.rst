Port and clock skew of release 1.2, and the lane's fix
======================================================

The review of release 1.2 found the port skew up from 11.7 to 35.9 ps in the lane and from
26.2 to 36.0 ps at the top, and the top's clock skew up from 54 to 74 ps, with no cause given.
The sign-off's clocks check takes every register's clock pin at the midpoint of its early and
late arrival, and port skew is the largest distance from the mean of all registers of any
register on a port path. The arrivals below are the ``sink`` lines of its timing reports at
SS, traced through the tree with the run's database and SPEF. They reproduce its figures
exactly.

The lane
--------

Release 1.2's lane (``lane-r14``) against release 1.1's (``lane-r13``, rebuilt from
15c8281), registers by the clock gate above them:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers (on ports)
     - 1.1 (ps)
     - 1.2 (ps)
   * - ``u_taps.g_half[0]``, behind its gate
     - 224 (224)
     - -0.2
     - +34.2
   * - ``u_taps.g_half[1]``, behind its gate
     - 224 (224)
     - 0.0
     - +34.4
   * - ``u_queue.u_data_gate``
     - 224 (224)
     - +2.5
     - -3.7
   * - ``u_input``, ungated
     - 191 (99)
     - +1.1
     - -9.9
   * - every other group
     - 
     - -7.8 to +8.5
     - -11.1 to +0.8

The cause is the ``BUFx2`` that release 1.2 put ahead of the taps' two clock gates
(``CLOCK_DELAY_PINS``): it delays the gates, as it was meant to, and also the 448 tap
registers behind them, by 47.8 ps, and they take the kernel port's data, so they are port
registers. Nothing rebalanced them. The worst, ``u_taps.g_half[1].tap_set[4]``, stood at
382.4 ps against a mean of 346.5 ps. The same group made the lane's clock skew 55.2 ps against
22.8 ps. The SRAMs' gates cost no port skew: their registers stay within -8 to +1 ps.

The delay was needed because the gates' enable comes from the kernel port, whose budget counts
from the mean, while a gate must be clocked one gated subtree ahead of its registers. Release
1.2's subtree is 10 ps slower than 1.1's and its gate hangs on a leaf with 46 ps of slew, so
without the delay the enable missed by 3.3 ps (``lane-p1``). Other delay cells on the routed
1.2 lane only trade one against the other:

.. list-table::
   :header-rows: 1

   * - Delay cell
     - Enable slack (ps)
     - Tap registers against the mean (ps)
   * - ``BUFx2_R`` (as built)
     - 36.2
     - +35.9
   * - ``BUFx2_L``
     - 27.0
     - +25.3
   * - ``BUFx2_SL``
     - 21.2
     - +18.8
   * - ``BUFx3_SL``
     - 19.2
     - +15.4

The lasting lever is the time from the gate to its registers. From release 1.3 each delayed
gate drives its leaf buffers itself, without the buffer that the tree builder put between
them, and takes the size of ``CLOCK_DELAY_GATES`` that lands its registers nearest the mean
with at most 60 ps of slew at its leaves (``flow/scripts/clock_repair.tcl``; *Floorplan and
clocking*, Clocking). Both halves take ``ICGx5``; the gate to its registers is 84.1 ps against
105.9 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (ps)
     - 1.1 (``lane-r13``)
     - 1.2 (``lane-r14``)
     - fix on the 1.2 placement (``lane-f1``)
     - 1.3 (``lane-r16``, with spares)
   * - port skew at SS
     - 11.7
     - 35.9
     - 17.3
     - 17.4
   * - clock skew
     - 22.8
     - 55.2
     - 33.6
     - 38.8
   * - setup at SS / hold at FF
     - +11.6 / +9.9
     - +17.9 / +7.9
     - +16.3 / +9.9
     - +21.0 / +6.7
   * - taps' enable slack at SS
     - +14.1 / +11.6
     - +36.3 / +36.2
     - +23.6 / +26.9
     - 

The 1.3 column is the whole run ``lane-s2`` of the release base. ``lane-f1`` was judged with ``--only clocks,slack`` and ``--only
electrical,equiv,structure,placement``, all passed. The worst port register is still a tap
register, 17.3 ps late. Reaching 1.1's 11.7 ps would take about 6 ps more off the gate's
branch; ``ICGx5`` is the largest single-height gate, and the double-height ones were not
tried.

The top
-------

On release 1.2's top (``top-r24``) the worst port registers are early, not late: the 136
output registers of ``u_status`` sit 27 ps before the mean on average (``out_sos[1]`` at
-36.0 ps). They hang on main branch ``clkbuf_2_2_0_clk``, whose 1,413 registers average
-17.3 ps, while the two branches of the sequencer and the row stations average +11 and +13 ps.
At the tree stage ``flow/scripts/port_clock.tcl`` read those registers as the latest port
registers (+13.2 ps, on placement estimates) and changed nothing: its estimate is about 40 ps
off on these leaves, as it was 28 ps off in ``top-r19``. Part of the rise also came from the
lanes: a lane's view follows its latest register, the delayed tap group, and release 1.2's
top needed 377 clock cells against 240.

With the lane's fix the latest lane register is 22 ps earlier, and the top of release 1.3
(``top-r26``, on ``lane-r16``) reads 29.8 ps of port skew and 64.0 ps of clock skew in a
``--only timing,layout`` run (``top-s1``), against 36.0 and 74.4 ps. The rest stands: the
status registers' branch is still early, and no change to ``port_clock.tcl`` (measuring
against the mean of all registers, on routed parasitics, late groups too) was tried. The top
keeps 17 ps of its 47.05 ps window.
