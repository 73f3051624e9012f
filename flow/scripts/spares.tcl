# Spare cells for metal-only fixes, placed after global placement and before the chains are
# stitched, so that the spare flops join the chains like every other flop.

# A cluster: every kind once, one tie cell for all its inputs.
proc spare_cluster {block prefix x y} {
  set db [ord::get_db]
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]

  set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  set enable [$block findNet scan_en]
  set index 0
  foreach master_name $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_[incr index]"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      switch -- [$mterm getName] {
        CLK { $iterm connect $clock }
        SE { $iterm connect $enable }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
    lappend cells $inst
  }

  # In a row, beside the anchor; detailed placement legalizes them.
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {$x + $offset}] [expr {$y - $y % $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  return $cells
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # KEEP-CLEAR
  # No spare near a macro's or a block's edge (pin access and halo), near a block's corner
  # (the channel mouths at the top), or near the die's edge (pins).
  set macro_clear [expr {int($::env(SPARE_MACRO_CLEAR) * $dbu)}]
  set mouth_clear [expr {int($::env(SPARE_MOUTH_CLEAR) * $dbu)}]
  set edge_clear [expr {int($::env(SPARE_EDGE_CLEAR) * $dbu)}]
  set boxes {}
  set corners {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $macro_clear}] [expr {[$box yMin] - $macro_clear}] \
      [expr {[$box xMax] + $macro_clear}] [expr {[$box yMax] + $macro_clear}]]
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        lappend corners [list $x $y]
      }
    }
  }
  set die [$block getDieArea]

  # Candidate anchors: the places of the standard cells that global placement put down.
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [spare_centre $inst] x y
    if {$x < [$die xMin] + $edge_clear || $x > [$die xMax] - $edge_clear} continue
    if {$y < [$die yMin] + $edge_clear || $y > [$die yMax] - $edge_clear} continue
    set clear 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set clear 0
        break
      }
    }
    foreach corner $corners {
      lassign $corner cx cy
      if {abs($x - $cx) < $mouth_clear && abs($y - $cy) < $mouth_clear} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict set candidates [$inst getName] [list $x $y]
    }
  }
  if {[dict size $candidates] == 0} {
    error "spares: no standard cell lies clear of the macros and edges"
  }

  # CLUSTERS BESIDE THE CONTROL LOGIC
  # A set's registers, sorted along the axis in which they spread most and cut into equal runs;
  # each run's median place anchors one cluster.
  set anchors {}
  foreach entry $::env(SPARE_SETS) {
    lassign [split $entry :] name count patterns
    set places {}
    dict for {inst_name place} $candidates {
      set member 0
      foreach pattern [split $patterns ,] {
        if {[string index $pattern 0] eq "-"} {
          if {[string match [string range $pattern 1 end] $inst_name]} {
            set member 0
            break
          }
        } elseif {[string match $pattern $inst_name]} {
          set member 1
        }
      }
      if {$member} {
        lappend places $place
      }
    }
    if {[llength $places] < $count} {
      error "spares: set $name finds [llength $places] cells for $count clusters ($patterns)"
    }
    set xs [lsort -integer [lmap place $places {lindex $place 0}]]
    set ys [lsort -integer [lmap place $places {lindex $place 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set places [lsort -integer -index $axis $places]
    set run [expr {[llength $places] / $count}]
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      set part [lrange $places [expr {$cluster * $run}] [expr {($cluster + 1) * $run - 1}]]
      set xs [lsort -integer [lmap place $part {lindex $place 0}]]
      set ys [lsort -integer [lmap place $part {lindex $place 1}]]
      set middle [expr {[llength $part] / 2}]
      lappend anchors [list $name$cluster [lindex $xs $middle] [lindex $ys $middle]]
    }
  }

  # CLUSTERS SPREAD OVER THE REST
  # Farthest-point picks among the candidates, so that every region gets one before any
  # region gets two.
  set points [dict values $candidates]
  for {set cluster 0} {$cluster < $::env(SPARE_SPREAD)} {incr cluster} {
    set best {}
    set best_gap -1
    foreach point $points {
      set gap {}
      foreach anchor $anchors {
        set d [expr {abs([lindex $point 0] - [lindex $anchor 1]) + abs([lindex $point 1] - [lindex $anchor 2])}]
        if {$gap eq "" || $d < $gap} {
          set gap $d
        }
      }
      if {$gap > $best_gap} {
        set best_gap $gap
        set best $point
      }
    }
    lappend anchors [list spread$cluster {*}$best]
  }

  set report [open $::env(REPORTS_DIR)/spares.rpt w]
  set total 0
  foreach anchor $anchors {
    lassign $anchor name x y
    set cells [spare_cluster $block "$::env(SPARE_PREFIX)$name" $x $y]
    # Repair must not size or remove them. The flops stay free, since the tree builder
    # stops on a sink that it may not touch.
    foreach inst $cells {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    incr total [llength $cells]
    puts $report [format "%-12s %8.2f %8.2f %3d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells]]
  }
  puts $report "spares: [llength $anchors] clusters, $total cells"
  close $report
  puts "spares: [llength $anchors] clusters, $total cells"
}

place_spares
