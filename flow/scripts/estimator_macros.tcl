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
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set files [instances_of fakeregfile_128x64]
if {[llength $files] != 2} {
  error "estimator_macros: expected 2 register files, found [llength $files]"
}

# REGISTER FILES
# Real and imaginary sums side by side in the middle of the block, pins facing a shared
# 14 um channel, so that the accumulators between them reach both at one address.
set channel 14.04
set width 8.36
set x [snap [expr {$core_x + ($core_width - 2 * $width - $channel) / 2}] 0.054]
set y [snap [expr {$core_y + ($core_height - 33.6) / 2}] 0.27]
lassign $files real imaginary
place_macro -macro_name [$real getName] -location [list $x $y] -orientation MY
place_macro -macro_name [$imaginary getName] -location [list [snap [expr {$x + $width + $channel}] 0.054] $y] -orientation R0

foreach inst $files {
  $inst setPlacementStatus LOCKED
}
