# PIN CLEARANCE OF THE SUPPLY VIAS
# The SRAMs' signal pins are 24 nm squares on M4 at the macro's edge, and the supply bars on
# M4 begin 24 nm further in, level with them. Where an M5 strap crosses a bar within a few
# tens of nm of that edge, the via's M4 pad and the wire that reaches the pin end less than
# M4's 40 nm apart (run top-r19: 54 markers of rule M4.S.2 in the lanes). Each supply via
# with a pad within the clearance below of a block's signal pin on the pad's layer is taken
# out; every bar keeps the vias of the other straps that cross it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# The router's wire runs up to 32 nm past a pin's edge; 40 nm of spacing on top, and margin.
set clearance [expr {round(0.12 * $units)}]
# Buckets of 2 um, so that each pad is held against the few pins near it. The flow sources
# this file inside a procedure, so the procedure below takes the size as an argument.
set bucket [expr {2 * $units}]

proc clearance_buckets {bucket x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

# Signal pins of the blocks (SRAMs, register files, partitions), grown by the clearance.
set grown [dict create]
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $clearance}]
    set y0 [expr {[$box yMin] - $clearance}]
    set x1 [expr {[$box xMax] + $clearance}]
    set y1 [expr {[$box yMax] + $clearance}]
    foreach layer [lsort -unique $layers] {
      foreach key [clearance_buckets $bucket $x0 $y0 $x1 $y1] {
        dict lappend grown $layer,$key [list $x0 $y0 $x1 $y1]
      }
    }
    incr pins
  }
}

# Supply vias with a metal pad on a grown pin.
set doomed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] vx vy
      set hit 0
      foreach pad [$via getBoxes] {
        set layer [$pad getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set x0 [expr {$vx + [$pad xMin]}]
        set y0 [expr {$vy + [$pad yMin]}]
        set x1 [expr {$vx + [$pad xMax]}]
        set y1 [expr {$vy + [$pad yMax]}]
        foreach key [clearance_buckets $bucket $x0 $y0 $x1 $y1] {
          if {![dict exists $grown $name,$key]} continue
          foreach near [dict get $grown $name,$key] {
            lassign $near px0 py0 px1 py1
            if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} { set hit 1; break }
          }
          if {$hit} break
        }
        if {$hit} break
      }
      if {$hit} {
        lappend doomed $sbox
        puts "pdn_pin_clearance: [$net getName] via [$via getName] at ([expr {$vx / double($units)}], [expr {$vy / double($units)}]) taken out"
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
puts "pdn_pin_clearance: [llength $doomed] supply vias within [expr {$clearance / double($units)}] um of $pins block signal pins taken out"
