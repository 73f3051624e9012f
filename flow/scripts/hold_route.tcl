# Hold repair on the routed layout, at one corner and on the parasitics extracted from its DEF
# as sign-off extracts them, so that the port budgets count from the register that sign-off
# picks at that corner.
set_thread_count $::env(HOLD_THREADS)
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
read_db $::env(HOLD_IN_DB)
set block [ord::get_db_block]
source $::env(HOLD_WIRE_RC)
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/scripts/final_rc.tcl

# The flow's barred cells, less the delay cells that this repair may use.
set_dont_use $::env(HOLD_DONT_USE)
unset_dont_use $::env(HOLD_DELAY_CELLS)

proc fail {message} {
  puts stderr "hold_route: $message"
  exit 1
}

# TIMING ON THE EXTRACTED LAYOUT
read_spef $::env(HOLD_SPEF)
set ::SIGNOFF_MODE layout
set ::clock_tree_built 1
set channel [open $::env(HOLD_REFERENCE)]
set ::port_reference [string trim [read $channel]]
close $channel
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
# The constraints' port loads reach the timer only once the parasitics are read again.
read_spef $::env(HOLD_SPEF)
set before_hold [sta::worst_slack_cmd min]
puts "hold_route: $::env(HOLD_CORNER): before: worst hold [sta::format_time $before_hold 1] ps"

# FILL
# The fill goes, and comes back after the router, in the masters that it had.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
if {[llength $fill_masters] == 0} { fail "no fill in $::env(HOLD_IN_DB)" }
remove_fillers

# REPAIR
# Every cell that is there now stays where it is, and only the new buffers are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -verbose {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set added {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} continue
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
puts "hold_route: $::env(HOLD_CORNER): [llength $added] buffers added on [dict size $touched] nets"

# ROUTING
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $::env(HOLD_REPORTS)/hold_route_drc_$::env(HOLD_CORNER).rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set count [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
  if {$count > 0} { fail "the router left $count violations, see $drc_report" }
}
filler_placement $fill_masters
global_connect

# RESULT
# The new nets carry estimates until the final layout is extracted, so the slack after repair
# is read from that (make route-timing).
set record [open $::env(HOLD_REPORTS)/hold_route_added_$::env(HOLD_CORNER).txt w]
foreach name [lsort $added] { puts $record $name }
close $record
write_db $::env(HOLD_OUT_DB)
