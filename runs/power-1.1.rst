Run record power-1.1: where the power goes in release 1.1
==========================================================

Release 1.1 (commit 2220972) draws 280.83 mW at the top on the workload, of which 65.17 mW
in each lane and 17.24 mW in the estimator (run ``signoff-c5``). The sign-off command's power
check leaves each instance's power, the macro Liberty that it read and the activity of every
pin, and ``scripts/power_table.py`` splits the figure by unit, by class and by macro pin from
those files alone. Every figure below comes from these files or from the runs named with it.

Runs
----

* ``signoff-c5``: ``make signoff`` on a clean clone of 2220972, recorded in run record
  *make signoff from a clean clone of 2220972*. Its power folders of ``rmc_lane``,
  ``rmc_estimator``, ``rmc_top``, ``rmc_lane_eco`` and ``rmc_top_eco`` were read here, and
  nothing in that clone was rebuilt.
* ``power11-lane1`` to ``power11-lane3``: the power check alone on lanes 1 to 3, in the same
  clone and on its layouts, three runs side by side with two threads each (297 to 322 s).
* ``power11-lane0``: the same for lane 0, to see that a rerun gives the figure of
  ``signoff-c5`` (271 s).

The configurations of the ``power11`` runs were written into the clone's ``build/power11`` by
``scripts/power_instances.py``, which copies the design and the configuration and sets the
bench instance, so the runs read release 1.1's limits and macro powers::

    python3 scripts/power_instances.py --design designs/rmc_lane.json --config signoff/rmc_lane.toml \
        --instance lane0=dut.u_lane0 --instance lane1=dut.u_lane1 --instance lane2=dut.u_lane2 \
        --instance lane3=dut.u_lane3 --out-dir build/power11
    signoff run build/power11/rmc_lane_laneN.toml --only power --out build/power11/laneN -j 2

Each run ended ``SIGNOFF PARTIAL`` with exit 0 and its ``power`` check passed (3 of 3 items,
100% of 86,956 pins annotated). The tables were made with the tool of this commit on the
clone's folders, with ``--root`` at the clone, as
``python3 scripts/power_table.py build/signoff/rmc_lane lane --root CLONE``;
``make power-table LEVEL=lane DIR=... ROOT=...`` runs the same, and ``make power-lanes``
repeats the three lane runs on the current build.

How the tables are made
-----------------------

* Classes follow the command. Macros are the cells of the run's macro Liberty, clock cells
  are the clock gates and the buffers of the tree builder (``clkbuf*``), of the port clock
  (``port_clock*``) and of the ECO stage (``eco_clkbuf*``), sequential cells are those with a
  flip-flop or latch in Liberty, and fillers, decaps and taps count as zero. The tool stops
  unless each class adds up to the command's figure within 1%. In every run below they agree
  to the printed digit.
* Units are taken from the instance path. Synthesis leaves most gates with a flat name
  (``_12345_``), as do the gates that timing repair rebuilt (``remap*``) and the ECO's
  (``eco_cell*``). Such a gate goes to the unit where its fan-out ends, through repair
  buffers, by a majority that weighs each branch equally, or to the unit where its fan-in
  starts when the fan-out reaches only ports or partitions. The column "By fan-out" counts
  them. Repair buffers (``rebuffer*``, ``load_slew*``, ``input*``, ``output*``,
  ``port_buffer*``, and ``hold*`` in the partitions) form the repair row, and the top's hold
  buffers have a row of their own.
* A macro's power is split into its clock pins, its other pins, leakage and its outputs'
  switching from its Liberty and the activity, and these must make the instance's figure in
  ``instances.tsv`` within 1%. The command adds the stated power (``macro_mw`` of the limits,
  or a partition's own run) to its ``macro_power_mw`` and ``power_mw`` only. Neither
  ``instances.tsv`` nor the run's copy of the macro Liberty holds it, and for an SRAM that
  copy differs from the kit's file only in the output's timing type. The tool adds it in the same way, and
  all macros together must make the command's ``macro_power_mw`` within 1%.
* The command charges nothing to a macro's bus pins, although the kit's Liberty gives each
  address and data bit 0.013 pJ a transition. That power is shown beside the totals and left
  out of them.
* Rising edges are a clock pin's transitions over the workload's 136,167.405 ns, halved.
  Enabled cycles are the enable's duty times the workload's 144,704 cycles.
* Busy cycles per symbol are the busy signal's cycles per 37,946 cycles of the workload. The
  workload carries four symbols in 3.81 such periods, so a count per symbol received is 0.95
  of the figure.

Figures of the command
----------------------

.. csv-table:: Figures of the command in mW (workload in ns), run signoff-c5
   :header: "Figure", "rmc_lane", "rmc_estimator", "rmc_top", "rmc_lane_eco", "rmc_top_eco"

   "power_mw", "65.170", "17.239", "280.828", "65.428", "281.856"
   "clock_power_mw", "0.970", "0.482", "1.214", "1.021", "1.213"
   "sequential_power_mw", "1.447", "0.974", "1.583", "1.525", "1.583"
   "combinational_power_mw", "0.857", "0.089", "0.111", "0.985", "0.111"
   "macro_power_mw", "61.896", "15.694", "277.920", "61.896", "278.949"
   "internal_power_mw", "27.779", "12.549", "1.993", "27.884", "1.993"
   "switching_power_mw", "1.194", "0.384", "0.911", "1.342", "0.910"
   "leakage_power_mw", "1.198", "0.306", "0.004", "1.201", "0.004"
   "workload_ns", "136,167.405", "136,167.405", "136,167.405", "136,169.287", "136,169.287"

Lane
----

.. csv-table:: Power by unit and class in mW, run signoff-c5, rmc_lane
   :header: "Unit", "Cells", "By fan-out", "Sequential", "Combinational", "Clock", "Macro", "Stated", "Total", "Share"

   "detector", "1,157", "988", "0.040", "0.036", "0.001", "0.000", "0.000", "0.077", "0.1%"
   "input", "827", "424", "0.282", "0.009", "0.005", "0.000", "0.000", "0.296", "0.5%"
   "buffer macros", "8", "0", "0.000", "0.000", "0.000", "23.909", "32.000", "55.909", "85.8%"
   "buffer and mouth", "859", "726", "0.013", "0.014", "0.001", "0.000", "0.000", "0.028", "0.0%"
   "row builder", "1,587", "960", "0.226", "0.021", "0.007", "0.000", "0.000", "0.255", "0.4%"
   "queue macro", "1", "0", "0.000", "0.000", "0.000", "2.988", "3.000", "5.988", "9.2%"
   "queue", "1,101", "828", "0.054", "0.001", "0.001", "0.000", "0.000", "0.055", "0.1%"
   "taps", "463", "13", "0.000", "0.000", "0.001", "0.000", "0.000", "0.001", "0.0%"
   "convolver and MACs", "10,141", "8,794", "0.735", "0.541", "0.003", "0.000", "0.000", "1.279", "2.0%"
   "output", "430", "328", "0.096", "0.009", "0.001", "0.000", "0.000", "0.105", "0.2%"
   "scan and reset", "25", "0", "0.001", "0.000", "0.000", "0.000", "0.000", "0.002", "0.0%"
   "clock tree", "200", "0", "0.000", "0.000", "0.950", "0.000", "0.000", "0.950", "1.5%"
   "repair", "4,794", "0", "0.000", "0.226", "0.000", "0.000", "0.000", "0.226", "0.3%"
   "filler and tap", "61,429", "0", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.0%"
   "other", "32", "0", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.0%"
   "total", "83,054", "13,061", "1.447", "0.857", "0.970", "26.896", "35.000", "65.170", "100.0%"

.. csv-table:: Macro power in mW, run signoff-c5, rmc_lane
   :header: "Instance", "Cell", "Clock pins", "Other pins", "Leakage", "Outputs", "Stated", "Total", "Bus pins, uncharged"

   "u_buffer.g_half[0].g_bank[0].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.001", "4.000", "6.989", "0.026"
   "u_buffer.g_half[0].g_bank[1].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.000", "4.000", "6.989", "0.026"
   "u_buffer.g_half[0].g_bank[2].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.000", "4.000", "6.988", "0.026"
   "u_buffer.g_half[0].g_bank[3].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.000", "4.000", "6.988", "0.026"
   "u_buffer.g_half[1].g_bank[0].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.000", "4.000", "6.988", "0.026"
   "u_buffer.g_half[1].g_bank[1].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.000", "4.000", "6.988", "0.026"
   "u_buffer.g_half[1].g_bank[2].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.001", "4.000", "6.989", "0.026"
   "u_buffer.g_half[1].g_bank[3].u_bank.u_macro", "fakeram_256x128", "2.859", "0.001", "0.129", "0.001", "4.000", "6.989", "0.026"
   "u_queue.u_store.u_macro", "fakeram7_64x256", "2.859", "0.000", "0.129", "0.000", "3.000", "5.988", "0.026"
   "total", "", "25.728", "0.005", "1.160", "0.004", "35.000", "61.896", "0.232"

.. csv-table:: Clock edges and enabled cycles, run signoff-c5, rmc_lane
   :header: "Instance", "Unit", "Clock", "Rising edges", "Enable", "Enabled cycles", "Enabled share", "Gated edges", "Clock pins not enabled (mW)"

   "u_buffer.g_half[0].g_bank[0].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,026", "0.7%", "", "2.838"
   "u_buffer.g_half[0].g_bank[1].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,024", "0.7%", "", "2.838"
   "u_buffer.g_half[0].g_bank[2].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,024", "0.7%", "", "2.838"
   "u_buffer.g_half[0].g_bank[3].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,026", "0.7%", "", "2.838"
   "u_buffer.g_half[1].g_bank[0].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,026", "0.7%", "", "2.838"
   "u_buffer.g_half[1].g_bank[1].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,024", "0.7%", "", "2.838"
   "u_buffer.g_half[1].g_bank[2].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,024", "0.7%", "", "2.838"
   "u_buffer.g_half[1].g_bank[3].u_bank.u_macro", "buffer macros", "clk", "144,705", "ce_in", "1,026", "0.7%", "", "2.838"
   "u_buffer.u_mouth_gate.u_cell", "buffer and mouth", "CLK", "144,705", "ENA", "4,104", "2.8%", "4,104", ""
   "u_input.g_position[0].u_gate.u_cell", "input", "CLK", "144,705", "ENA", "4,096", "2.8%", "4,096", ""
   "u_input.g_position[1].u_gate.u_cell", "input", "CLK", "144,705", "ENA", "4,096", "2.8%", "4,096", ""
   "u_input.g_position[2].u_gate.u_cell", "input", "CLK", "144,705", "ENA", "4,096", "2.8%", "4,096", ""
   "u_input.g_position[3].u_gate.u_cell", "input", "CLK", "144,705", "ENA", "4,096", "2.8%", "4,096", ""
   "u_input.u_element_gate.u_cell", "input", "CLK", "144,705", "ENA", "16,384", "11.3%", "16,384", ""
   "u_output.u_convolver.u_mac_gate.u_cell", "convolver and MACs", "CLK", "144,705", "ENA", "49,164", "34.0%", "49,164", ""
   "u_output.u_convolver.u_window_gate.u_cell", "convolver and MACs", "CLK", "144,705", "ENA", "16,408", "11.3%", "16,408", ""
   "u_output.u_detector_gate.u_cell", "detector", "CLK", "144,705", "ENA", "16,408", "11.3%", "16,408", ""
   "u_output.u_feed_gate.u_cell", "output", "CLK", "144,705", "ENA", "16,408", "11.3%", "16,408", ""
   "u_queue.u_data_gate.u_cell", "queue", "CLK", "144,705", "ENA", "62", "0.0%", "62", ""
   "u_queue.u_store.u_macro", "queue macro", "clk", "144,705", "ce_in", "124", "0.1%", "", "2.856"
   "u_rows.g_held[0].u_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_rows.g_held[1].u_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_rows.g_held[2].u_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_rows.g_held[3].u_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_rows.g_held[4].u_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_rows.g_held[5].u_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_rows.u_stage_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "16,384", "11.3%", "16,384", ""
   "u_rows.u_window_gate.u_cell", "row builder", "CLK", "144,705", "ENA", "16,384", "11.3%", "16,384", ""
   "u_taps.g_half[0].u_gate.u_cell", "taps", "CLK", "144,705", "ENA", "2", "0.0%", "2", ""
   "u_taps.g_half[1].u_gate.u_cell", "taps", "CLK", "144,705", "ENA", "2", "0.0%", "2", ""
   "macros, total", "", "", "", "", "", "", "", "25.564"

.. csv-table:: Busy cycles, run signoff-c5, rmc_lane, symbol of 37,946 cycles
   :header: "Unit", "Busy signal", "Busy cycles", "Per symbol", "Share"

   "input", "accept (element stage gate)", "16,384", "4,296", "11.3%"
   "detector", "accept and feed_valid[0] (both detectors' gates)", "32,792", "8,599", "22.7%"
   "buffer and mouth", "load (mouth gate)", "4,104", "1,076", "2.8%"
   "row builder", "element_valid (stage gate)", "16,384", "4,296", "11.3%"
   "queue", "a read or an end handshake (data gate)", "62", "16", "0.0%"
   "taps", "tap_write of either half (tap gates)", "4", "1", "0.0%"
   "convolver and MACs", "shift (window gate)", "16,408", "4,303", "11.3%"
   "output", "select, one feed bin issued (feed gate)", "16,408", "4,303", "11.3%"

The 32 cells of the row "other" are the tie cells that drive the constant bits 128 to 159 of
``row_data``, with no fan-in and no load but the port.

Estimator
---------

.. csv-table:: Power by unit and class in mW, run signoff-c5, rmc_estimator
   :header: "Unit", "Cells", "By fan-out", "Sequential", "Combinational", "Clock", "Macro", "Stated", "Total", "Share"

   "intake", "1,193", "232", "0.079", "0.000", "0.003", "0.000", "0.000", "0.082", "0.5%"
   "accumulators", "13,750", "12,208", "0.155", "0.044", "0.001", "0.000", "0.000", "0.200", "1.2%"
   "inverse square root", "602", "510", "0.012", "0.001", "0.000", "0.000", "0.000", "0.013", "0.1%"
   "solver", "9,224", "7,729", "0.300", "0.029", "0.001", "0.000", "0.000", "0.330", "1.9%"
   "lambda table", "184", "101", "0.106", "0.000", "0.000", "0.000", "0.000", "0.106", "0.6%"
   "kernel out", "855", "620", "0.319", "0.000", "0.000", "0.000", "0.000", "0.319", "1.9%"
   "store macros", "2", "0", "0.000", "0.000", "0.000", "11.694", "4.000", "15.694", "91.0%"
   "store wrappers", "429", "249", "0.000", "0.002", "0.000", "0.000", "0.000", "0.002", "0.0%"
   "scan and reset", "29", "0", "0.001", "0.000", "0.000", "0.000", "0.000", "0.001", "0.0%"
   "clock tree", "130", "0", "0.000", "0.000", "0.477", "0.000", "0.000", "0.477", "2.8%"
   "repair", "5,148", "0", "0.000", "0.013", "0.000", "0.000", "0.000", "0.013", "0.1%"
   "filler and tap", "39,131", "0", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.0%"
   "total", "70,677", "21,649", "0.974", "0.089", "0.482", "11.694", "4.000", "17.239", "100.0%"

.. csv-table:: Macro power in mW, run signoff-c5, rmc_estimator
   :header: "Instance", "Cell", "Clock pins", "Other pins", "Leakage", "Outputs", "Stated", "Total", "Bus pins, uncharged"

   "u_store_im.u_macro", "fakeregfile_128x64", "5.717", "0.000", "0.129", "0.001", "2.000", "7.847", "0.005"
   "u_store_re.u_macro", "fakeregfile_128x64", "5.717", "0.000", "0.129", "0.001", "2.000", "7.847", "0.005"
   "total", "", "11.435", "0.000", "0.258", "0.002", "4.000", "15.694", "0.009"

.. csv-table:: Clock edges and enabled cycles, run signoff-c5, rmc_estimator
   :header: "Instance", "Unit", "Clock", "Rising edges", "Enable", "Enabled cycles", "Enabled share", "Gated edges", "Clock pins not enabled (mW)"

   "u_accum.u_gate.u_cell", "accumulators", "CLK", "144,705", "ENA", "2,498", "1.7%", "2,498", ""
   "u_intake.g_head[0].u_gate.u_cell", "intake", "CLK", "144,705", "ENA", "58", "0.0%", "58", ""
   "u_intake.g_head[1].u_gate.u_cell", "intake", "CLK", "144,705", "ENA", "58", "0.0%", "58", ""
   "u_intake.g_head[2].u_gate.u_cell", "intake", "CLK", "144,705", "ENA", "58", "0.0%", "58", ""
   "u_intake.g_head[3].u_gate.u_cell", "intake", "CLK", "144,705", "ENA", "58", "0.0%", "58", ""
   "u_solver.u_gate.u_cell", "solver", "CLK", "144,705", "ENA", "2,976", "2.1%", "2,976", ""
   "u_store_im.u_macro", "store macros", "rclk, wclk", "144,705, 144,705", "wen_in, ren_in", "2,870, 3,626", "2.5%", "", "5.589"
   "u_store_re.u_macro", "store macros", "rclk, wclk", "144,705, 144,705", "wen_in, ren_in", "2,870, 3,626", "2.5%", "", "5.589"
   "macros, total", "", "", "", "", "", "", "", "11.178"

.. csv-table:: Busy cycles, run signoff-c5, rmc_estimator, symbol of 37,946 cycles
   :header: "Unit", "Busy signal", "Busy cycles", "Per symbol", "Share"

   "intake", "row_take_q of the four links (head gates)", "232", "61", "0.2%"
   "accumulators", "a pass or its pipeline running (accumulator gate)", "2,498", "655", "1.7%"
   "solver", "phase not idle (solver gate)", "2,976", "780", "2.1%"
   "lambda table", "valid_q, a lambda written", "4", "1", "0.0%"
   "kernel out", "kernel_valid, a kernel sent", "4", "1", "0.0%"
   "inverse square root", "not measured: its state is two bits, whose joint duty no pin gives", "", "", ""

Top
---

The partitions count with their own runs' power as the command's note gives it, to 0.01 mW.
The top's own clock gates are listed below, and the partitions have no enable pin.

.. csv-table:: Power by unit and class in mW, run signoff-c5, rmc_top
   :header: "Unit", "Cells", "By fan-out", "Sequential", "Combinational", "Clock", "Macro", "Stated", "Total", "Share"

   "partition u_lane0", "1", "0", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "23.2%"
   "partition u_lane1", "1", "0", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "23.2%"
   "partition u_lane2", "1", "0", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "23.2%"
   "partition u_lane3", "1", "0", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "23.2%"
   "partition u_estimator", "1", "0", "0.000", "0.000", "0.000", "0.000", "17.240", "17.240", "6.1%"
   "row stations", "1,856", "932", "0.016", "0.000", "0.003", "0.000", "0.000", "0.020", "0.0%"
   "kernel stations", "2,271", "1,123", "0.007", "0.001", "0.004", "0.000", "0.000", "0.011", "0.0%"
   "sequencer", "1,125", "574", "0.713", "0.017", "0.000", "0.000", "0.000", "0.731", "0.3%"
   "configuration", "531", "326", "0.080", "0.003", "0.001", "0.000", "0.000", "0.084", "0.0%"
   "status and outputs", "1,532", "1,068", "0.602", "0.012", "0.000", "0.000", "0.000", "0.614", "0.2%"
   "scan and reset", "274", "120", "0.165", "0.001", "0.000", "0.000", "0.000", "0.166", "0.1%"
   "clock tree", "240", "0", "0.000", "0.000", "1.207", "0.000", "0.000", "1.207", "0.4%"
   "hold cells", "585", "0", "0.000", "0.011", "0.000", "0.000", "0.000", "0.011", "0.0%"
   "repair", "3,498", "0", "0.000", "0.066", "0.000", "0.000", "0.000", "0.066", "0.0%"
   "filler and tap", "108,027", "0", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.0%"
   "total", "119,944", "4,143", "1.583", "0.111", "1.214", "0.000", "277.920", "280.828", "100.0%"

.. csv-table:: Macro power in mW, run signoff-c5, rmc_top
   :header: "Instance", "Cell", "Clock pins", "Other pins", "Leakage", "Outputs", "Stated", "Total", "Bus pins, uncharged"

   "u_estimator", "rmc_estimator", "0.000", "0.000", "0.000", "0.000", "17.240", "17.240", "0.000"
   "u_lane0", "rmc_lane", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "0.000"
   "u_lane1", "rmc_lane", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "0.000"
   "u_lane2", "rmc_lane", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "0.000"
   "u_lane3", "rmc_lane", "0.000", "0.000", "0.000", "0.000", "65.170", "65.170", "0.000"
   "total", "", "0.000", "0.000", "0.000", "0.000", "277.920", "277.920", "0.000"

.. csv-table:: Clock edges and enabled cycles, run signoff-c5, rmc_top
   :header: "Instance", "Unit", "Clock", "Rising edges", "Enable", "Enabled cycles", "Enabled share", "Gated edges", "Clock pins not enabled (mW)"

   "u_config.u_commit_gate.u_cell", "configuration", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_kernel_station.u_clock_gate.u_cell", "kernel stations", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_kernel_station0.u_clock_gate.u_cell", "kernel stations", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_kernel_station1.u_clock_gate.u_cell", "kernel stations", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_kernel_station2.u_clock_gate.u_cell", "kernel stations", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_kernel_station3.u_clock_gate.u_cell", "kernel stations", "CLK", "144,705", "ENA", "4", "0.0%", "4", ""
   "u_row_station0.u_clock_gate.u_cell", "row stations", "CLK", "144,705", "ENA", "62", "0.0%", "62", ""
   "u_row_station1.u_clock_gate.u_cell", "row stations", "CLK", "144,705", "ENA", "62", "0.0%", "62", ""
   "u_row_station2.u_clock_gate.u_cell", "row stations", "CLK", "144,705", "ENA", "62", "0.0%", "62", ""
   "u_row_station3.u_clock_gate.u_cell", "row stations", "CLK", "144,705", "ENA", "62", "0.0%", "62", ""

.. csv-table:: Busy cycles, run signoff-c5, rmc_top, symbol of 37,946 cycles
   :header: "Unit", "Busy signal", "Busy cycles", "Per symbol", "Share"

   "row stations", "take, summed over the four stations", "248", "65", "0.2%"
   "kernel stations", "in_valid, summed over the five stations", "20", "5", "0.0%"
   "sequencer", "lane_valid[0], a bin sent to lane 0", "16,384", "4,296", "11.3%"
   "configuration", "tag_open (commit gate)", "4", "1", "0.0%"
   "status and outputs", "out_valid[0]", "16,388", "4,297", "11.3%"

Lanes 1 to 3
------------

The lane's sign-off measures the lane at ``dut.u_lane0``, and the top counts every lane at
that figure. The four lanes read 65.1702, 65.1687, 65.1670 and 65.1684 mW in their runs'
reports, so the others differ from lane 0 by at most 0.0032 mW (0.005%), all of it in their
cells, and the top's figure stands.

.. csv-table:: Lane power by instance in mW
   :header: "Run", "Instance", "power_mw", "macro_power_mw", "Sequential", "Combinational", "Clock", "Cells"

   "signoff-c5", "dut.u_lane0", "65.170", "61.896", "1.447", "0.857", "0.970", "3.274"
   "power11-lane0", "dut.u_lane0", "65.170", "61.896", "1.447", "0.857", "0.970", "3.274"
   "power11-lane1", "dut.u_lane1", "65.169", "61.896", "1.445", "0.857", "0.970", "3.272"
   "power11-lane2", "dut.u_lane2", "65.167", "61.896", "1.445", "0.856", "0.970", "3.271"
   "power11-lane3", "dut.u_lane3", "65.168", "61.896", "1.445", "0.858", "0.970", "3.272"

Reading
-------

* In the lane, 35.000 mW (53.7%) is stated macro power, a constant of the limits for each
  instance (4 mW a 256 x 128 bank, 3 mW the 64 x 256 queue) whatever the macro does.
* The lane's nine macros take 25.728 mW (39.5%) at their clock pins, because the kit's
  Liberty charges 1.345 pJ for each rising and each falling edge and the macro clock is never
  gated. A buffer bank's ``ce_in`` is high in 1,024 to 1,026 of 144,705 edges (0.7%) and the
  queue's in 124, so 25.564 mW (39.2% of the lane) are edges in cycles that neither read nor
  write. Macro leakage adds 1.160 mW.
* The lane's cells take 3.274 mW (5.0%): the clock tree 0.950 mW, the convolver and MACs
  1.279 mW (their MAC gate is open 34% of cycles), the input stage 0.296 mW, mostly its port and
  threshold registers, which are clocked in every cycle, and repair buffers 0.226 mW.
* The estimator's two register files take 11.435 mW (66.3%) at their two clock pins each,
  11.178 mW of it in cycles whose own enable is low (reads in 3,626 cycles, writes in 2,870).
  The stated 4.000 mW is 23.2%, and the cells 1.545 mW, of which the clock tree 0.477 mW and
  the kernel output register 0.319 mW, which sends four kernels in the run but is clocked in
  every cycle.
* At the top, 277.920 mW (99.0%) is the partitions'. Its own cells take 2.908 mW, mostly the
  clock tree (1.207 mW) and the ungated sequencer and status registers (0.731 and 0.614 mW).
* For the whole block, from the lane's and the estimator's tables: stated power 144.000 mW
  (51.3%), macro clock pins 114.347 mW (40.7%), of which 113.434 mW in cycles whose enable is
  low, macro leakage 4.898 mW, and the cells of all levels 17.549 mW (6.2%).
* Release 1.2's limits ask at most 45.0 mW of a lane. With the stated 35.000 mW fixed, that
  leaves 10.0 mW for what took 30.170 mW in 1.1, and the macro clock edges in cycles without a
  read or write are 25.564 mW of it.

What the checks caught
----------------------

While the tool was written, one of its checks failed on these runs and one of its results
was wrong inside its bound, and both faults were in the tool's rules. The class check failed
on ``rmc_lane_eco`` (combinational 1.0139 mW against the command's 0.9851 mW) until the ECO
stage's own leaf buffers, ``eco_clkbuf*`` at 0.0289 mW, were counted as clock.

The macro parts first counted the bus pins' Liberty power and came out 0.9% above
``instances.tsv`` for every buffer bank, which the 1% bound let through. A pin-by-pin sum
showed that the command charges ``clk``, ``ce_in`` and ``we_in`` (0.587 uW on the last two in
bank 0, matching the figure to seven digits) and nothing on the buses, so the bus pins are now
shown apart and the parts agree to the printed digit.

Not measured
------------

* The macro power is only what the kit's fake SRAM Liberty and the stated figures give. No
  memory model with a real read, write and idle energy exists on this machine, so how much
  of the stated power an idle macro would save is not known.
* Glitch power is left out, because the workload runs without cell delays.
* The inverse square root has no busy figure: its state is two register bits, and the
  activity gives each pin's duty but not their joint one.
* The unit rows rest on the tool's fan-out rule for 13,061 gates of the lane, 21,649 of the
  estimator and 4,143 of the top. The class columns are the command's.
* The ECO levels are given by their figures only. The tool ran on both and its checks passed.
  The ECO top's partitions read 278.960 mW from the command's rounded notes, against its
  ``macro_power_mw`` of 278.949 mW.
* Only the functional mode at the typical corner on the workload run was measured, which is
  what release 1.2's limits set for power. ``power11-lane0`` gave 65.1702 mW, the figure of
  ``signoff-c5``, on release 1.1's limits, whose power item reads the same run, mode and
  corner. No IR drop was run for this record.
