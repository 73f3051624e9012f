source $::env(FLOW_DIR)/scripts/lane_plan.tcl

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Snap to the placement grid: sites across, rows up.
proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set queue [instances_of fakeram7_64x256]
set buffers [instances_of fakeram_256x128]
if {[llength $queue] != 1 || [llength $buffers] != 8} {
  error "lane_macros: expected 1 row queue and 8 buffer macros, found [llength $queue] and [llength $buffers]"
}

# ROW QUEUE
# On the band edge beside the row builder, pins west toward it.
set x [snap [expr {$core_x + $lane_west_logic}] 0.054]
place_macro -macro_name [[lindex $queue 0] getName] -location [list $x $core_y] -orientation R0
set x [expr {$x + 33.25 + $lane_queue_gap}]

# BUFFER PAIRS
# Four facing pairs, west macro mirrored so that both pin edges face the shared channel.
set buffer_width 16.72
set y [snap [expr {$core_y + ($core_height - 84.0) / 2}] 0.27]
foreach {west east} $buffers {
  set x [snap $x 0.054]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set x [snap [expr {$x + $buffer_width + $lane_pair_channel}] 0.054]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0

  # The macros' M4 obstructions fill them, so the next pair keeps the wide-metal spacing
  # and the site grid, rounded up.
  set x [expr {ceil(($x + $buffer_width + $lane_pair_gap) / 0.054) * 0.054}]
}

foreach inst [concat $queue $buffers] {
  $inst setPlacementStatus LOCKED
}
