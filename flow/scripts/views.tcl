# One corner a session: with two loaded, the fast view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The routed constraints less the port drivers, which name the slow library and which the
# level above replaces with its own cells.
set source [open $::env(VIEW_SDC)]
set sdc [file join $::env(VIEW_DIR) [file tail $::env(VIEW_SDC)]]
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The view carries no source latency; the level above times its own tree.
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
