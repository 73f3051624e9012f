set design $::env(DESIGN_NAME)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF); macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin and would block the scan swap; SDF* come in with scan.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and are never joined or dropped as constant, so that the
# sign-off RTL check can pair them; registers store the value of the RTL, not its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# SOURCES
# Kit cells and macros take the place of their simulation models among the sources.
set options {}
foreach name $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $name
}
read_rtl -top $design {*}$options {*}$::env(SYNTH_FILES)

# WIRES AND CONSTRAINTS
flow_source $::env(SYNTH_RC)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium -provable

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
