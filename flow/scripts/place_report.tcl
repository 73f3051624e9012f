# DEF FOR TOOLS THAT CAN'T READ THE DATABASE
write_def $::env(RESULTS_DIR)/3_place.def

# AREA AND TIMING
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

estimate_parasitics -placement
set summary [open $::env(RESULTS_DIR)/3_place_summary.txt w]
puts $summary "design       $::env(DESIGN_NAME)"
puts $summary "cells        $cells (taps $taps, macros $macros)"
puts $summary [format "cell area    %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $summary [format "utilization  %.1f %%" $utilization]
puts $summary [format "setup WNS    %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS    %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_place_setup_ends.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt

# CHECKS THAT STOP THE FLOW
set faults {}

# Every endpoint constrained, but for those that the level's configuration lists as open
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set open_patterns [expr {[info exists ::env(OPEN_ENDPOINTS)] ? $::env(OPEN_ENDPOINTS) : {}}]
foreach line [split $unconstrained \n] {
  if {![string match "  *" $line]} continue
  set endpoint [string trim $line]
  set listed 0
  foreach pattern $open_patterns {
    if {[string match $pattern $endpoint]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend faults "unconstrained endpoint $endpoint"
  }
}

# Macros placed, locked, inside the core and apart
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [$inst getName] $box
}

# Every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {[llength $faults] > 0} {
  error "placement checks failed:\n[join $faults \n]"
}
