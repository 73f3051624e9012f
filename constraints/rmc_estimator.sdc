# Times in ps, loads in fF. SIGNOFF_MODE selects func, shift or layout (func if unset).
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# CLOCK
switch -- $mode {
  func    { set period 941 }
  layout  { set period 941 }
  shift   { set period 10000 }
  default { error "rmc_estimator.sdc: unknown mode $mode" }
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their arcs carry 10% each way at every corner.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# TEST MODE
if {$mode eq "func"} {
  # Functional mode: chains are not shifted, and shift paths are timed in the shift mode.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: the chains shift at 100 MHz, and capture is timed in the functional mode.
  set_case_analysis 1 [get_ports scan_en]
}
# Layout mode leaves scan_en free, because the layout tools ignore slews on a constant net
# and would leave its buffer tree unsized. Sign-off reads only func and shift.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Every port is a register-to-register crossing of the top. The estimator keeps 274 ps of
# the 913 ps left after uncertainty, the rest is outside (Port budgets). Shift takes 4 ns.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  # The flow's timing after routing names the register that sign-off's timer picks, since the
  # router's own timer can pick another one behind a clock gate.
  set outside [list -clock clk -reference_pin [get_pins $::port_reference]]
} else {
  set outside [at_mean_arrival clk]
}
if {$mode ne "shift"} {
  set input_budget 639
  set output_budget 639
} else {
  set input_budget 4000
  set output_budget 4000
}
# The top's registers beside the partition are clocked level with its own, so every output
# holds for 50 ps after the mean clock arrival. The hold buffers that this takes stand in
# the partition, not in the top's narrow channels.
set output_hold 50

# Reset
set reset_inputs [get_ports rst_n]

# Row links from the four lanes
set row_inputs [get_ports {row*_valid row*_eos row*_tag[*] row*_data[*]}]
set row_outputs [get_ports {row*_ready}]

# Starts and bins from the sequencer
set sequencer_inputs [get_ports {seq_open seq_start[*] seq_tag[*] seq_bin[*]}]

# Configuration
set config_inputs [get_ports {cfg_lambda_valid cfg_lambda_tag[*] cfg_lambda[*]}]

# Kernel out
set kernel_outputs [get_ports {kernel_valid kernel_tag[*] kernel_data[*] kernel_status[*]}]

# Scan
# In layout mode the enable is only sized, so it enters at the clock edge.
if {$mode eq "layout"} {
  set scan_inputs [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
} else {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
}
set scan_outputs [get_ports {scan_out[*]}]

foreach group [list $reset_inputs $row_inputs $sequencer_inputs $config_inputs $scan_inputs] {
  set_input_delay {*}$outside -max $input_budget $group
  set_input_delay {*}$outside -min 0 $group
}
foreach group [list $row_outputs $kernel_outputs $scan_outputs] {
  set_output_delay {*}$outside -max $output_budget $group
  set_output_delay {*}$outside -min -$output_hold $group
}
