set_thread_count $::env(ECO_THREADS)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# FIGURES
# Worst slack with its endpoint, total negative slack and failing endpoints, for setup and
# hold, in ps.
proc figures {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "wns=none tns=0.0 failing=0 worst=none"
  }
  set path [lindex $paths 0]
  set worst [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  format "wns=%.1f tns=%.1f failing=%d worst=%s" $worst $total $count $endpoint
}

# The patch's own endpoints, those that this layout has.
set endpoints {}
set stream [open $::env(ECO_ENDPOINTS)]
foreach name [split [read $stream] \n] {
  if {$name eq ""} continue
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  lappend endpoints {*}$objects
}
close $stream

set out [open $::env(ECO_TIMING_OUT) w]
puts $out "mode=$::env(ECO_MODE) corner=$::env(ECO_CORNER) patch_endpoints=[llength $endpoints]"
puts $out "setup [figures max]"
puts $out "hold [figures min]"
if {[llength $endpoints] > 0} {
  puts $out "patch_setup [figures max -to $endpoints]"
  puts $out "patch_hold [figures min -to $endpoints]"
}
close $out
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
