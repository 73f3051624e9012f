# Times in ps, loads in fF. SIGNOFF_MODE selects func or shift (func if unset).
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
  shift   { set period 10000 }
  default { error "rmc_top.sdc: unknown mode $mode" }
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
# The partitions are timed by their own slow and fast views.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
if {$mode eq "func"} {
  # Functional mode: chains are not shifted, and shift paths are timed in the shift mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: the chains shift at 100 MHz, and capture is timed in the functional mode.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# The specification's port delays, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "func"} {
  set input_budget 425
  set output_budget 470
} else {
  set input_budget 4000
  set output_budget 4000
}

# Reset
set reset_inputs [get_ports rst_n]

# Antenna streams in, from the FFTs
set stream_inputs [get_ports {ant*_valid ant*_sos ant*_bin[*] ant*_pilot[*]}]

# Corrected streams out, to the equalizer
set stream_outputs [get_ports {out*_valid out*_sos out*_bin[*]}]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

foreach group [list $reset_inputs $stream_inputs $scan_inputs] {
  set_input_delay {*}$outside -max $input_budget $group
  set_input_delay {*}$outside -min 0 $group
}
foreach group [list $stream_outputs $scan_outputs] {
  set_output_delay {*}$outside -max $output_budget $group
  set_output_delay {*}$outside -min 0 $group
}
