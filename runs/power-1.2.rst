Run record power-1.2: release 1.2 against release 1.1
=====================================================

Release 1.2 is the block of release 1.1 at 166.7 mW on the workload instead of 280.8 mW
(run ``signoff-c6`` against ``signoff-c5``), with the same function, clock, outline, pins,
macros, port budgets and stated macro power. Power is the sign-off command's figure: its
power check reads the final netlist with its parasitics, on the bench's workload run at
941 ps, in functional mode at TT.

Changes, each with its reason and its saving
--------------------------------------------

The reasons come from run record ``power-1.1``; each saving was read by the command on a
routed layout, and the release run gave the same figures.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (``power-1.1``)
     - Saving
   * - A clock gate in each SRAM's wrapper, enabled by the macro's chip enable, open in
       scan shift (lane: eight buffer banks and the row queue)
     - The macros' clock pins drew 25.73 mW of the lane's 65.17 mW, 25.56 mW of it in
       cycles in which the macro was not enabled: a bank is enabled in about 1,025 of the
       workload's 144,705 cycles, the queue in 124.
     - lane 65.17 to 39.52 mW (``lane-p1``); the macros' clock pins 25.73 to 0.16 mW
   * - A clock gate for each register-file port, enabled by the port's enable
       (estimator: both ports of both stores)
     - 11.44 of the estimator's 17.24 mW were the stores' clock pins, 11.18 mW of it in
       cycles in which the port was not enabled (about 2,870 writes and 3,626 reads).
     - estimator 17.24 to 6.12 mW (``est-p1``); the stores' clock pins 11.44 to 0.26 mW
   * - The sequencer's lane bin and pilot registers of each antenna behind a clock gate
       enabled by the antenna's valid port register
     - With the partitions gated, the top's own cells read 2.995 mW against the 3.0 mW goal
       (``top-p1``); the four banks of 64 registers each held a word every cycle for lanes
       busy one cycle in nine (0.33 mW).
     - top's own cells 2.995 to 2.481 mW (``top-p2``)

The taps' two clock gates in the lane also take one buffer after the tree, which is a timing
change: the gated lane's kernel port reached them 3.3 ps late at SS (``lane-p1``,
*Floorplan and clocking*).

What the table shows beside the macro clocks, and was not changed:

* Lane, 3.19 mW of cells (``signoff-c6``): the convolver and its multipliers 1.28 mW, the
  clock tree 0.87 mW, the input 0.29 mW, the row builder 0.26 mW and repair 0.21 mW. The
  multipliers are behind the MAC gate, enabled in 34% of cycles, so their operands already
  stand still when idle. The cells' leakage is about 0.03 mW; the lane's 1.19 mW of leakage
  is the macros' own, so a change of threshold voltage on paths with slack would save
  little.
* Estimator, 1.60 mW of cells: the clock tree 0.48 mW, the kernel output 0.37 mW, the solver
  0.33 mW and the accumulators 0.20 mW.
* Top, 2.48 mW of own cells: the clock tree 1.05 mW and the port and status registers.

Each of these is under 1.3 mW a partition, against goals that are met with 5.5 mW to spare in
a lane, 5.9 mW in the estimator and 0.52 mW in the top's own cells, so none was attempted in
this release.

Lanes 1 to 3
------------

``make power-lanes`` on the lane of release 1.2 (``lane-r14``) read 39.518, 39.517 and
39.518 mW for lanes 1, 2 and 3, against 39.520 mW for lane 0 in ``signoff-c6``: the spread
is 0.003 mW, so the top's count of four lanes at lane 0's figure stands. In release 1.1 the
spread was 0.0032 mW (``power-1.1``).

Before and after
----------------

The tables below were made by ``scripts/power_table.py`` on the power folders of
``signoff-c5`` and ``signoff-c6`` and set side by side by ``scripts/power_compare.py``.

.. list-table:: Each level, release 1.1 (``signoff-c5``) against release 1.2 (``signoff-c6``)
   :header-rows: 1

   * - Figure
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
     - ``rmc_lane_eco``
     - ``rmc_top_eco``
   * - power (mW)
     - 65.17 / 39.52
     - 17.24 / 6.12
     - 280.83 / 166.68
     - 65.43 / 39.76
     - 281.86 / 167.63
   * - cells, or the top's own cells (mW)
     - 3.27 / 3.19
     - 1.54 / 1.60
     - 2.91 / 2.48
     - 3.53 / 3.42
     - 2.91 / 2.48
   * - macros and partitions (mW)
     - 61.90 / 36.33
     - 15.69 / 4.52
     - 277.92 / 164.20
     - 61.90 / 36.33
     - 278.95 / 165.15
   * - placed cells
     - 21,616 / 22,203
     - 31,544 / 32,496
     - 11,912 / 12,210
     - 22,426 / 22,846
     - 11,912 / 12,210
   * - SLVT share
     - 9.9% / 8.1%
     - 10.2% / 11.4%
     - 0.8% / 1.3%
     - 10.7% / 8.5%
     - 0.8% / 1.3%
   * - setup at SS (ps)
     - +11.6 / +17.9
     - +32.1 / +34.1
     - +137.0 / +126.5
     - +7.2 / +16.1
     - +137.0 / +126.5
   * - hold at FF (ps)
     - +9.9 / +7.9
     - +8.1 / +6.8
     - +1.2 / +1.1
     - +3.9 / +6.4
     - +1.2 / +1.1
   * - IR drop, the command's run (%)
     - 0.48 / 0.33
     - 0.60 / 0.17
     - 8.97 / 5.44
     - 0.48 / 0.37
     - 9.01 / 5.47
   * - port skew at SS (ps)
     - 11.7 / 35.9
     - 9.2 / 12.7
     - 26.2 / 36.0
     - 16.6 / 35.7
     - 26.2 / 36.0

In the top's columns power counts each partition at its own run, and "the top's own cells"
is ``top_cell_power_mw``. The IR figures are the command's own run, which for the top is the
open tool item; ``make top-ir`` reads 0.78% (VDD) and 0.57% (VSS) on the top's grid in
``signoff-c6`` against 1.29% and 0.93% in ``signoff-c5``. The lane's port skew rose from
11.7 ps to 35.9 ps against the 47.05 ps limit; its cause was not analysed. The whole
design's SLVT share is 9.1% in release 1.1 and 8.2% in release 1.2 (the ECO's 9.7% and 8.6%).

Level ``rmc_lane``
~~~~~~~~~~~~~~~~~~

.. csv-table:: Figures of the command, rmc_lane, mW (workload in ns)
   :header: "Figure", "signoff-c5", "signoff-c6", "Change"

   "power_mw", "65.170", "39.520", "-25.650"
   "clock_power_mw", "0.970", "0.898", "-0.072"
   "sequential_power_mw", "1.447", "1.442", "-0.005"
   "combinational_power_mw", "0.857", "0.847", "-0.010"
   "macro_power_mw", "61.896", "36.333", "-25.563"
   "internal_power_mw", "27.779", "2.212", "-25.567"
   "switching_power_mw", "1.194", "1.115", "-0.079"
   "leakage_power_mw", "1.198", "1.193", "-0.005"
   "workload_ns", "136167.405", "136167.405", "+0.000"

.. csv-table:: Power by unit and class, rmc_lane, mW, signoff-c5 / signoff-c6 (units under 0.0005 mW in both left out)
   :header: "Unit", "Sequential", "Combinational", "Clock", "Macro", "Stated", "Total"

   "detector", "0.040 / 0.039", "0.036 / 0.035", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.077 / 0.076"
   "input", "0.282 / 0.280", "0.009 / 0.009", "0.005 / 0.004", "0.000 / 0.000", "0.000 / 0.000", "0.296 / 0.293"
   "buffer macros", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "23.909 / 1.202", "32.000 / 32.000", "55.909 / 33.202"
   "buffer and mouth", "0.013 / 0.013", "0.014 / 0.013", "0.001 / 0.009", "0.000 / 0.000", "0.000 / 0.000", "0.028 / 0.035"
   "row builder", "0.226 / 0.226", "0.021 / 0.022", "0.007 / 0.007", "0.000 / 0.000", "0.000 / 0.000", "0.255 / 0.255"
   "queue macro", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "2.988 / 0.131", "3.000 / 3.000", "5.988 / 3.131"
   "queue", "0.054 / 0.054", "0.001 / 0.001", "0.001 / 0.002", "0.000 / 0.000", "0.000 / 0.000", "0.055 / 0.056"
   "taps", "0.000 / 0.000", "0.000 / 0.000", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.001 / 0.002"
   "convolver and MACs", "0.735 / 0.731", "0.541 / 0.543", "0.003 / 0.002", "0.000 / 0.000", "0.000 / 0.000", "1.279 / 1.277"
   "output", "0.096 / 0.096", "0.009 / 0.015", "0.001 / 0.002", "0.000 / 0.000", "0.000 / 0.000", "0.105 / 0.113"
   "scan and reset", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.002 / 0.002"
   "clock tree", "0.000 / 0.000", "0.000 / 0.000", "0.950 / 0.871", "0.000 / 0.000", "0.000 / 0.000", "0.950 / 0.871"
   "repair", "0.000 / 0.000", "0.226 / 0.207", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.226 / 0.207"
   "total", "1.447 / 1.442", "0.857 / 0.847", "0.970 / 0.898", "26.896 / 1.333", "35.000 / 35.000", "65.170 / 39.520"

.. csv-table:: Macro power, rmc_lane, mW, signoff-c5 / signoff-c6
   :header: "Instance", "Clock pins", "Other pins", "Leakage", "Stated", "Total"

   "u_buffer.g_half[0].g_bank[0].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.989 / 4.150"
   "u_buffer.g_half[0].g_bank[1].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.989 / 4.150"
   "u_buffer.g_half[0].g_bank[2].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.988 / 4.150"
   "u_buffer.g_half[0].g_bank[3].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.988 / 4.150"
   "u_buffer.g_half[1].g_bank[0].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.988 / 4.150"
   "u_buffer.g_half[1].g_bank[1].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.988 / 4.150"
   "u_buffer.g_half[1].g_bank[2].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.989 / 4.150"
   "u_buffer.g_half[1].g_bank[3].u_bank.u_macro", "2.859 / 0.020", "0.001 / 0.001", "0.129 / 0.129", "4.000 / 4.000", "6.989 / 4.151"
   "u_queue.u_store.u_macro", "2.859 / 0.002", "0.000 / 0.000", "0.129 / 0.129", "3.000 / 3.000", "5.988 / 3.131"
   "total", "25.728 / 0.164", "0.005 / 0.005", "1.160 / 1.160", "35.000 / 35.000", "61.896 / 36.333"

Level ``rmc_estimator``
~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table:: Figures of the command, rmc_estimator, mW (workload in ns)
   :header: "Figure", "signoff-c5", "signoff-c6", "Change"

   "power_mw", "17.239", "6.121", "-11.118"
   "clock_power_mw", "0.482", "0.486", "+0.004"
   "sequential_power_mw", "0.974", "1.025", "+0.051"
   "combinational_power_mw", "0.089", "0.093", "+0.004"
   "macro_power_mw", "15.694", "4.516", "-11.178"
   "internal_power_mw", "12.549", "1.446", "-11.103"
   "switching_power_mw", "0.384", "0.360", "-0.024"
   "leakage_power_mw", "0.306", "0.315", "+0.009"
   "workload_ns", "136167.405", "136167.405", "+0.000"

.. csv-table:: Power by unit and class, rmc_estimator, mW, signoff-c5 / signoff-c6 (units under 0.0005 mW in both left out)
   :header: "Unit", "Sequential", "Combinational", "Clock", "Macro", "Stated", "Total"

   "intake", "0.079 / 0.079", "0.000 / 0.000", "0.003 / 0.004", "0.000 / 0.000", "0.000 / 0.000", "0.082 / 0.083"
   "accumulators", "0.155 / 0.155", "0.044 / 0.046", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.200 / 0.203"
   "inverse square root", "0.012 / 0.012", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.013 / 0.013"
   "solver", "0.300 / 0.301", "0.029 / 0.029", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.330 / 0.332"
   "lambda table", "0.106 / 0.106", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.106 / 0.106"
   "kernel out", "0.319 / 0.370", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.319 / 0.370"
   "store macros", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "11.694 / 0.516", "4.000 / 4.000", "15.694 / 4.516"
   "store wrappers", "0.000 / 0.000", "0.002 / 0.002", "0.000 / 0.003", "0.000 / 0.000", "0.000 / 0.000", "0.002 / 0.005"
   "scan and reset", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.001 / 0.001"
   "clock tree", "0.000 / 0.000", "0.000 / 0.000", "0.477 / 0.478", "0.000 / 0.000", "0.000 / 0.000", "0.477 / 0.478"
   "repair", "0.000 / 0.000", "0.013 / 0.014", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.013 / 0.014"
   "total", "0.974 / 1.025", "0.089 / 0.093", "0.482 / 0.486", "11.694 / 0.516", "4.000 / 4.000", "17.239 / 6.121"

.. csv-table:: Macro power, rmc_estimator, mW, signoff-c5 / signoff-c6
   :header: "Instance", "Clock pins", "Other pins", "Leakage", "Stated", "Total"

   "u_store_im.u_macro", "5.717 / 0.128", "0.000 / 0.000", "0.129 / 0.129", "2.000 / 2.000", "7.847 / 2.258"
   "u_store_re.u_macro", "5.717 / 0.128", "0.000 / 0.000", "0.129 / 0.129", "2.000 / 2.000", "7.847 / 2.258"
   "total", "11.435 / 0.257", "0.000 / 0.000", "0.258 / 0.258", "4.000 / 4.000", "15.694 / 4.516"

Level ``rmc_top``
~~~~~~~~~~~~~~~~~

.. csv-table:: Figures of the command, rmc_top, mW (workload in ns)
   :header: "Figure", "signoff-c5", "signoff-c6", "Change"

   "power_mw", "280.828", "166.681", "-114.147"
   "clock_power_mw", "1.214", "1.055", "-0.159"
   "sequential_power_mw", "1.583", "1.314", "-0.269"
   "combinational_power_mw", "0.111", "0.112", "+0.001"
   "macro_power_mw", "277.920", "164.199", "-113.721"
   "internal_power_mw", "1.993", "1.649", "-0.344"
   "switching_power_mw", "0.911", "0.827", "-0.084"
   "leakage_power_mw", "0.004", "0.005", "+0.001"
   "workload_ns", "136167.405", "136167.405", "+0.000"

.. csv-table:: Power by unit and class, rmc_top, mW, signoff-c5 / signoff-c6 (units under 0.0005 mW in both left out)
   :header: "Unit", "Sequential", "Combinational", "Clock", "Macro", "Stated", "Total"

   "partition u_lane0", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "partition u_lane1", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "partition u_lane2", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "partition u_lane3", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "partition u_estimator", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "17.240 / 6.121", "17.240 / 6.121"
   "row stations", "0.016 / 0.016", "0.000 / 0.000", "0.003 / 0.003", "0.000 / 0.000", "0.000 / 0.000", "0.020 / 0.020"
   "kernel stations", "0.007 / 0.007", "0.001 / 0.000", "0.004 / 0.004", "0.000 / 0.000", "0.000 / 0.000", "0.011 / 0.011"
   "sequencer", "0.713 / 0.445", "0.017 / 0.020", "0.000 / 0.004", "0.000 / 0.000", "0.000 / 0.000", "0.731 / 0.470"
   "configuration", "0.080 / 0.080", "0.003 / 0.003", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.084 / 0.084"
   "status and outputs", "0.602 / 0.602", "0.012 / 0.015", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.614 / 0.616"
   "scan and reset", "0.165 / 0.164", "0.001 / 0.001", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.166 / 0.165"
   "clock tree", "0.000 / 0.000", "0.000 / 0.000", "1.207 / 1.042", "0.000 / 0.000", "0.000 / 0.000", "1.207 / 1.042"
   "hold cells", "0.000 / 0.000", "0.011 / 0.007", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.011 / 0.007"
   "repair", "0.000 / 0.000", "0.066 / 0.066", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "0.066 / 0.066"
   "total", "1.583 / 1.314", "0.111 / 0.112", "1.214 / 1.055", "0.000 / 0.000", "277.920 / 164.201", "280.828 / 166.682"

.. csv-table:: Macro power, rmc_top, mW, signoff-c5 / signoff-c6
   :header: "Instance", "Clock pins", "Other pins", "Leakage", "Stated", "Total"

   "u_estimator", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "17.240 / 6.121", "17.240 / 6.121"
   "u_lane0", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "u_lane1", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "u_lane2", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "u_lane3", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "65.170 / 39.520", "65.170 / 39.520"
   "total", "0.000 / 0.000", "0.000 / 0.000", "0.000 / 0.000", "277.920 / 164.201", "277.920 / 164.201"

Clock gates of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rising edges at each new gate and at the macro behind it, on the workload of ``signoff-c6``
(``scripts/power_table.py``). A macro now sees an edge in exactly the cycles in which it is
enabled.

.. csv-table:: New clock gates and their macros, signoff-c6
   :header: "Level", "Instance", "Clock pin", "Rising edges at it", "Enable", "Enabled cycles", "Edges passed"

   "rmc_lane", "u_buffer.g_half[0].g_bank[0].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,026", "1,026"
   "rmc_lane", "u_buffer.g_half[0].g_bank[0].u_bank.u_macro", "clk", "1,026", "ce_in", "1,026", "-"
   "rmc_lane", "u_buffer.g_half[0].g_bank[1].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,024", "1,024"
   "rmc_lane", "u_buffer.g_half[0].g_bank[1].u_bank.u_macro", "clk", "1,024", "ce_in", "1,024", "-"
   "rmc_lane", "u_buffer.g_half[0].g_bank[2].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,024", "1,024"
   "rmc_lane", "u_buffer.g_half[0].g_bank[2].u_bank.u_macro", "clk", "1,024", "ce_in", "1,024", "-"
   "rmc_lane", "u_buffer.g_half[0].g_bank[3].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,026", "1,026"
   "rmc_lane", "u_buffer.g_half[0].g_bank[3].u_bank.u_macro", "clk", "1,026", "ce_in", "1,026", "-"
   "rmc_lane", "u_buffer.g_half[1].g_bank[0].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,026", "1,026"
   "rmc_lane", "u_buffer.g_half[1].g_bank[0].u_bank.u_macro", "clk", "1,026", "ce_in", "1,026", "-"
   "rmc_lane", "u_buffer.g_half[1].g_bank[1].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,024", "1,024"
   "rmc_lane", "u_buffer.g_half[1].g_bank[1].u_bank.u_macro", "clk", "1,024", "ce_in", "1,024", "-"
   "rmc_lane", "u_buffer.g_half[1].g_bank[2].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,024", "1,024"
   "rmc_lane", "u_buffer.g_half[1].g_bank[2].u_bank.u_macro", "clk", "1,024", "ce_in", "1,024", "-"
   "rmc_lane", "u_buffer.g_half[1].g_bank[3].u_bank.u_gate.u_cell", "CLK", "144,705", "ENA", "1,026", "1,026"
   "rmc_lane", "u_buffer.g_half[1].g_bank[3].u_bank.u_macro", "clk", "1,026", "ce_in", "1,026", "-"
   "rmc_lane", "u_queue.u_store.u_gate.u_cell", "CLK", "144,705", "ENA", "124", "124"
   "rmc_lane", "u_queue.u_store.u_macro", "clk", "124", "ce_in", "124", "-"
   "rmc_estimator", "u_store_im.u_macro", "rclk, wclk", "3,626, 2,870", "wen_in, ren_in", "2,870, 3,626", "-"
   "rmc_estimator", "u_store_im.u_read_gate.u_cell", "CLK", "144,705", "ENA", "3,626", "3,626"
   "rmc_estimator", "u_store_im.u_write_gate.u_cell", "CLK", "144,705", "ENA", "2,870", "2,870"
   "rmc_estimator", "u_store_re.u_macro", "rclk, wclk", "3,626, 2,870", "wen_in, ren_in", "2,870, 3,626", "-"
   "rmc_estimator", "u_store_re.u_read_gate.u_cell", "CLK", "144,705", "ENA", "3,626", "3,626"
   "rmc_estimator", "u_store_re.u_write_gate.u_cell", "CLK", "144,705", "ENA", "2,870", "2,870"
   "rmc_top", "u_sequencer.g_lane[0].u_gate.u_cell", "CLK", "144,705", "ENA", "16,384", "16,384"
   "rmc_top", "u_sequencer.g_lane[1].u_gate.u_cell", "CLK", "144,705", "ENA", "16,384", "16,384"
   "rmc_top", "u_sequencer.g_lane[2].u_gate.u_cell", "CLK", "144,705", "ENA", "16,384", "16,384"
   "rmc_top", "u_sequencer.g_lane[3].u_gate.u_cell", "CLK", "144,705", "ENA", "16,384", "16,384"

