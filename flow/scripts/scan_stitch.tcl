set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The nearest free flop to a point, taken out of the pool.
proc take_nearest {pool_name point} {
  upvar 1 $pool_name pool
  set best {}
  set best_distance {}
  dict for {inst place} $pool {
    set gap [distance $place $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  dict unset pool $best
  return $best
}

# Net on a flop's QN, made if the flop drove nothing.
proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A port buffer goes inside the core beside its pin, and detailed placement legalizes it.
proc place_beside {block inst bterm} {
  set core [$block getCoreArea]
  lassign [centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# FLOPS AND PORTS
set pool {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set pool $inst [centre [$inst getBBox]]
  }
}
set flops [dict size $pool]

# The level's own chains take the scan ports from SCAN_FIRST_CHAIN on; the ports below it
# belong to chains that pass through partitions.
set first [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set last $first
while {[$block findBTerm "scan_in\[$last\]"] ne "NULL"} {
  incr last
}
set chains [expr {$last - $first}]
if {$chains != $::env(SCAN_CHAINS) || [$block findBTerm "scan_out\[[expr {$last - 1}]\]"] eq "NULL"} {
  error "scan_stitch: $chains scan_in ports from $first on, expected $::env(SCAN_CHAINS) each way"
}

# CHAIN LENGTH
# The longest chain must stay 15% under the limit, to leave room for flops added by ECOs.
set longest [expr {($flops + $chains - 1) / $chains}]
set allowed [expr {int($::env(SCAN_MAX_FLOPS) / 1.15)}]
set needed [expr {int(ceil($flops * 1.15 / $::env(SCAN_MAX_FLOPS)))}]
if {$longest > $allowed} {
  error "scan_stitch: $flops flops give $longest a chain on $chains chains, over $allowed ($::env(SCAN_MAX_FLOPS) less 15%)"
}

# CHAIN ENDS
# The first and last flop of each chain are the free flops nearest its ports, since the
# port paths are timed at the functional clock. The hops between them are shift paths.
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$first + $chain}]
  set pin [centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]
  lappend tails [take_nearest pool $pin]
  set pin [centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]
  lappend heads [take_nearest pool $pin]
}

# CHAIN BODIES
# Serpentine through columns 5 um wide, up one column and down the next, cut into equal runs.
# With SCAN_REGIONS set (a top, whose cells lie in channels between blocks), the serpentine
# runs in each channel in turn: down the west channel, along each horizontal channel from the
# south, alternating direction, and down the east channel, so that no hop crosses a block.
set column_width [expr {5 * $dbu}]
set regions [expr {[info exists ::env(SCAN_REGIONS)] && $::env(SCAN_REGIONS)}]
set edges {}
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [$box yMin] [$box yMax]
  set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
  set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
}
set edges [lsort -integer -unique $edges]

set keyed {}
dict for {inst place} $pool {
  lassign $place x y
  set column [expr {$x / $column_width}]
  set height [expr {$column % 2 ? -$y : $y}]
  if {!$regions} {
    lappend keyed [list 0 $column $height $inst]
  } elseif {$x < $west} {
    lappend keyed [list 0 0 [expr {-$y}] $inst]
  } elseif {$x > $east} {
    lappend keyed [list [expr {[llength $edges] + 2}] 0 [expr {-$y}] $inst]
  } else {
    set slot [llength [lmap edge $edges {expr {$edge <= $y ? 1 : [continue]}}]]
    lappend keyed [list [expr {$slot + 1}] [expr {$slot % 2 ? -$column : $column}] $height $inst]
  }
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

set start 0
set bodies {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($flops - $chain + $chains - 1) / $chains - 2}]
  lappend bodies [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# STITCHING
# SDFHx1 has only QN, so each flop shifts in its neighbour's complement.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $report "scan chains of $::env(DESIGN_NAME): $flops flops on $chains chains, limit $::env(SCAN_MAX_FLOPS), at most $allowed with 15% margin, $needed chains needed"
puts $report [format "%-6s %6s %10s  %-40s %s" chain flops "wire (um)" first last]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [concat [list [lindex $heads $chain]] [lindex $bodies $chain] [list [lindex $tails $chain]]]
  set index [expr {$first + $chain}]

  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_input$index"]
  [$input_buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_input${index}_out"]
  [$input_buffer findITerm Y] connect $net
  place_beside $block $input_buffer $port

  set wire 0
  set previous [centre [$port getBBox]]
  set position 0
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
    set place [centre [$flop getBBox]]
    incr wire [distance $previous $place]
    set previous $place
    puts $listing "$index $position [$flop getName]"
    incr position
  }

  # The port's tie cell gives way to a buffer from the last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_output$index"]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $port_net
  place_beside $block $output_buffer $port
  incr wire [distance $previous [centre [$port getBBox]]]

  puts $report [format "%-6d %6d %10.1f  %-40s %s" $index [llength $members] [expr {double($wire) / $dbu}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
close $listing

# Port buffers onto the supply nets
global_connect
