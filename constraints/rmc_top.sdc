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

# The SRAMs have a typical view only, so their arcs carry 10% each way. They are inside the
# partitions and loaded only where the top is timed flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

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
# The specification's port delays, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  # Flat timing names the register that the top's own timing chose, so that the ports are
  # judged as at the top and the partitions' registers do not move the mean. The flow's
  # timing after routing names the one that sign-off's timer picks.
  set outside [list -clock clk -reference_pin [get_pins $::port_reference]]
} else {
  set outside [at_mean_arrival clk]
}
if {$mode ne "shift"} {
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
# In layout mode the enable is buffered for slew and load only. Timed from the clock edge,
# as in a partition, it would have to cross the die to every register in one cycle, which
# no mode asks, since sign-off holds it constant in both.
if {$mode eq "layout"} {
  set scan_inputs [get_ports {scan_in[*]}]
} else {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
}
set scan_outputs [get_ports {scan_out[*]}]

foreach group [list $reset_inputs $stream_inputs $scan_inputs] {
  set_input_delay {*}$outside -max $input_budget $group
  set_input_delay {*}$outside -min 0 $group
}
foreach group [list $stream_outputs $scan_outputs] {
  set_output_delay {*}$outside -max $output_budget $group
  set_output_delay {*}$outside -min 0 $group
}
