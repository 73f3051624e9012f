# The register that sign-off's timer takes as the port budgets' reference at one corner, on the
# extracted layout. The router's timer finds the mean arrival from its own arrival reports and
# can pick another register behind a clock gate (run record top-r23).
foreach lib $::env(REFERENCE_LIBS) { read_liberty $lib }
foreach lef $::env(REFERENCE_LEFS) { read_lef $lef }
read_def $::env(REFERENCE_DEF)
read_spef $::env(REFERENCE_SPEF)
set ::SIGNOFF_MODE $::env(REFERENCE_MODE)
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]

set outside [at_mean_arrival [lindex [all_clocks] 0]]
set at [lsearch -exact $outside -reference_pin]
if {$at < 0} {
  puts stderr "port_reference: no reference register in $outside"
  exit 1
}
set channel [open $::env(REFERENCE_OUT) w]
puts $channel [get_full_name [lindex $outside [expr {$at + 1}]]]
close $channel
