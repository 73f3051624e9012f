source $::env(FLOW_DIR)/scripts/top_plan.tcl

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

set lanes [instances_of rmc_lane]
set estimators [instances_of rmc_estimator]
if {[llength $lanes] != 4 || [llength $estimators] != 1} {
  error "top_partitions: expected 4 lanes and 1 estimator, found [llength $lanes] and [llength $estimators]"
}

# LANES
# In antenna order from north to south. Lanes 2 and 3 are mirrored so that their row and
# kernel pins face the band, as those of lanes 0 and 1 do.
set x [snap $::top_side_channel 0.054]
for {set lane 0} {$lane < 4} {incr lane} {
  set y [snap [top_strip_bottom $height [top_lane_strip $lane]] 0.27]
  set orientation [expr {$lane < 2 ? "R0" : "MX"}]
  place_macro -macro_name [[lindex $lanes $lane] getName] -location [list $x $y] -orientation $orientation
}

# ESTIMATOR
# West of the keep-out, row ports toward the lanes above and below.
set band [top_strip_bottom $height 2]
set y [snap $band 0.27]
place_macro -macro_name [[lindex $estimators 0] getName] -location [list $x $y] -orientation R0

foreach inst [concat $lanes $estimators] {
  $inst setPlacementStatus LOCKED
}

# OUTPUT REGISTERS
# The stream output registers are held to the east side channel, beside their ports. The
# output budget leaves them 443 ps to the port, and left free the placer can draw one
# toward the status word in the band, a hundred microns away.
set lane_east [expr {$x + [[[lindex $lanes 0] getMaster] getWidth] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block stream_outputs]
odb::dbBox_create $region [expr {round($lane_east * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region stream_outputs]
foreach inst [$block getInsts] {
  if {[string match {u_status.out_*} [$inst getName]]} {
    $group addInst $inst
  }
}

# KEEP-OUT
# No cells and no wires on M1 to M7 over the monitor: a hard placement blockage and an
# obstruction on each layer.
set centre_x [expr {$width / 2 + $::top_keepout_east}]
set centre_y [expr {$band + $::top_band_height / 2}]
set half [expr {$::top_keepout_size / 2}]
set keepout [lmap value [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout
}
