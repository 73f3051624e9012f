set_thread_count $::env(ECO_THREADS)
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc fail {message} {
  puts stderr "eco_edit: $message"
  exit 1
}

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(ECO_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(ECO_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

# CONSTRAINTS
# As the flow reads them after the tree, in layout mode.
set ::env(SIGNOFF_MODE) layout
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# START STATE
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# A cell whose outputs drive nothing
proc dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# Cells that drove nothing before the patch are not the patch's to sweep.
set dead_before {}
foreach inst [$block getInsts] {
  if {[dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

remove_fillers
global_route -start_incremental

# EDITS
# The edits file from scripts/eco_patch.py calls the procedures below.
set touched_nets {}
set added_cells {}
set added_flops {}
set added_gates {}
set clock_pins {}
set removed_cells {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "cell $name is there already"
  }
  odb::dbInst_create $::block $master $name
  if {[string match DFF* $master_name]} {
    lappend ::added_flops $name
  }
  if {[string match ICG* $master_name]} {
    lappend ::added_gates $name
  }
  lappend ::added_cells $name
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name is there already"
  }
  touch [odb::dbNet_create $::block $name]
}

proc eco_connect {cell pin net_name} {
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $cell"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_rewire {cell pin net_name} {
  set iterm [[find_inst $cell] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  eco_connect $cell $pin $net_name
}

# A clock pin goes on the nearest leaf of its tree once the cell is placed.
proc eco_clock {cell pin leaves} {
  lappend ::clock_pins [list $cell $pin $leaves]
}

# An output port takes the new value through its buffer.
proc eco_port {port net_name} {
  set net [[$::block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    eco_rewire [[$driver getInst] getName] A $net_name
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_PORT_BUFFER)] "eco_port_[llength $::added_cells]"]
  lappend ::added_cells [$buffer getName]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [find_net $net_name]
  touch $net
  touch [find_net $net_name]
}

# A register whose kind of flop changed takes its new name.
set renamed {}
proc eco_rename {cell name} {
  [find_inst $cell] rename $name
  dict set ::renamed $cell $name
}

proc eco_remove {cell} {
  lappend ::removed_cells $cell
}

source $::env(ECO_EDITS)
puts "eco_edit: [llength $added_cells] cells and [llength $added_flops] flops added, [llength $removed_cells] registers and gates to remove"

# SCAN FLOPS
# The new flops are swapped as the flow swaps its own, then their names are looked up again.
source $::env(ECO_SCAN_SWAP)
set added_cells [lmap name $added_cells {expr {[$block findInst $name] eq "NULL" ? [fail "$name lost in the swap"] : $name}}]

# SCAN CHAINS
# The frozen order, chain by chain, with the successor of each flop found on its wiring.
set chains {}
set chain_of {}
set order [open $::env(ECO_SCAN_ORDER)]
while {[gets $order line] >= 0} {
  lassign [split $line " "] chain position name
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $order

# The pin that a flop's scan output reaches: an SI pin or a scan output buffer, through
# buffers only (hold repair pads shift paths).
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_output* [$inst getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        # Timing repair may have split the net that a chain runs on with inverters.
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[$flop getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# REMOVED REGISTERS
# Each leaves its chain first: its successor takes its scan input.
foreach name $removed_cells {
  set flop [find_inst $name]
  if {[dict exists $chain_of [$flop getName]]} {
    set successor [chain_successor $flop]
    set scan_net [[$flop findITerm SI] getNet]
    touch [$successor getNet]
    $successor disconnect
    $successor connect $scan_net
    touch $scan_net
    set chain [dict get $chain_of [$flop getName]]
    set members [dict get $chains $chain]
    set index [lsearch -exact $members [$flop getName]]
    dict set chains $chain [lreplace $members $index $index]
    dict unset chain_of [$flop getName]
  }
  foreach iterm [$flop getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $flop
}

# SWEEP
# Cells whose outputs now drive nothing go, until none is left.
set swept {}
set swept_names {}
set pending 1
while {$pending} {
  set pending 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match SDF* [$master getName]] || [dict exists $dead_before [$inst getName]]} continue
    if {![dead $inst]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend swept "[$inst getName] [$master getName]"
    lappend swept_names [$inst getName]
    odb::dbInst_destroy $inst
    set pending 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched_nets $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
puts "eco_edit: [llength $swept] cells swept"

# FROZEN EXCEPTIONS
# The start's cells that the patch removes, decided here before anything is placed, are the
# only ones that sign-off's frozen check of the ECO lane lets go (signoff/rmc_lane_eco.toml
# includes this file). Names lose the database's escapes, as sign-off prints them.
set removed_start {}
foreach name [concat $removed_cells $swept_names] {
  if {[dict exists $start_masters $name]} {
    lappend removed_start [string map {\\ {}} $name]
  }
}
set except [open $reports/frozen_except.toml w]
puts $except "# Written by flow/scripts/eco_edit.tcl (make eco-patch): the frozen lane's cells that the patch"
puts $except "# removes, the registers and clock gates that the new netlist lacks and the cells swept after them."
puts $except "\[frozen\]"
puts $except "except = \["
foreach name [lsort -unique $removed_start] {
  puts $except "  \"$name\","
}
puts $except "\]"
close $except
puts "eco_edit: [llength [lsort -unique $removed_start]] cells of the start removed"

# INITIAL PLACES
# Each new cell starts at the mean place of the placed cells on its nets; a few passes let
# chains of new cells settle between their ends.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set core [$block getCoreArea]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $added_cells {
    set inst [$block findInst $name]
    set centre [neighbour_centre $inst]
    if {$centre eq ""} continue
    lassign $centre x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach name $added_cells {
  if {![[$block findInst $name] isPlaced]} {
    fail "$name has no placed neighbour to start from"
  }
}

# LEGALIZATION
# Every other cell is held, so that only new and resized cells move.
proc lock_others {movable} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {movable} {
  set held [lock_others $movable]
  detailed_placement
  release $held
  check_placement -verbose
}

proc movable_cells {} {
  set movable {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_masters $name] || [dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
      dict set movable $name 1
    }
  }
  return $movable
}

legalize [movable_cells]

# CLOCK AND SCAN ENABLE OF NEW FLOPS
# The nearest leaf of the tree, judged by the place of its driver, and the scan enable of
# the nearest frozen flop, so that no port takes a load of its own.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# New flops go on leaf buffers of their own, so that no frozen leaf takes more load: one
# frozen leaf that took 32 new flops beside its 13 had a clock slew of 179 ps at TT.
set overflow [dict create]
foreach entry $clock_pins {
  lassign $entry name pin leaves
  set inst [find_inst $name]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    set net [find_net $leaf]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gap [distance $inst [$iterm getInst]]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    fail "no driven clock leaf for $name"
  }
  dict lappend overflow [$best getName] [list $inst $pin]
}

# NEW LEAF BUFFERS
# The new flops nearest one frozen leaf get leaf buffers of their own on that leaf's parent
# net, at most ECO_LEAF_SINKS flops each, placed among their flops.
set added_leaves 0
dict for {leaf flops} $overflow {
  set net [find_net $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set parent ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
  }
  if {$parent eq ""} { fail "the leaf buffer of $leaf has no parent net" }
  for {set first 0} {$first < [llength $flops]} {incr first $::env(ECO_LEAF_SINKS)} {
    set group [lrange $flops $first [expr {$first + $::env(ECO_LEAF_SINKS) - 1}]]
    set name eco_clkbuf_$added_leaves
    set buffer [odb::dbInst_create $block [$::db findMaster $::env(ECO_LEAF_BUFFER)] $name]
    set leaf_net [odb::dbNet_create $block eco_clknet_$added_leaves]
    $leaf_net setSigType CLOCK
    incr added_leaves
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry inst pin
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      [$inst findITerm $pin] connect $leaf_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $parent }
      if {[$iterm isOutputSignal]} { $iterm connect $leaf_net }
    }
    touch $parent
    touch $leaf_net
  }
}
if {$added_leaves > 0} {
  puts "eco_edit: $added_leaves new leaf buffers"
  legalize [movable_cells]
}

proc nearest_chain_flop {inst limit} {
  set best {}
  set best_distance {}
  dict for {name chain} $::chain_of {
    if {[llength [dict get $::chains $chain]] >= $limit} continue
    set flop [$::block findInst $name]
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  return $best
}

# Chains fill up to the flow's margin of 15% under the limit first, as scan_stitch.tcl
# leaves them, and only then up to the limit.
set limit $::env(ECO_SCAN_LIMIT)
set margin [expr {int($limit / 1.15)}]
set stitched {}
foreach name $added_flops {
  set inst [find_inst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set neighbour [nearest_chain_flop $inst $margin]
  if {$neighbour eq ""} {
    set neighbour [nearest_chain_flop $inst $limit]
  }
  if {$neighbour eq ""} {
    fail "every chain holds $limit flops, none takes $name"
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect [[$neighbour findITerm SE] getNet]
  touch [$enable getNet]

  # The new flop goes in after its neighbour, or before it where the neighbour ends its
  # chain: a chain's last flop drives a scan output, which makes it a port register in the
  # functional mode, and the flow balanced the frozen one's clock arrival; on 1.3's lane,
  # new flops at chain ends arrived up to 63 ps before the registers' mean at SS.
  set chain [dict get $chain_of [$neighbour getName]]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members [$neighbour getName]]
  if {$index == [llength $members] - 1} {
    set successor [$neighbour findITerm SI]
    set place $index
  } else {
    set successor [chain_successor $neighbour]
    set place [expr {$index + 1}]
  }
  set scan_net [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  $successor connect $output
  touch $scan_net
  touch $output

  dict set chains $chain [linsert $members $place $name]
  dict set chain_of $name $chain
  lappend stitched "$name $chain [$neighbour getName]"
}

# SUPPLIES
global_connect

# A netlist-only run ends here, with the patched and stitched netlist for its proof. Spare
# cells are no function and have no partner in the new synthesis: the copy leaves them out,
# as the proof of the placed lane does, and bridges a spare flop's place in its chain.
if {[info exists ::env(ECO_NETLIST_OUT)]} {
  if {[info exists ::env(ECO_SPARES)]} {
    set spares 0
    foreach inst [$block getInsts] {
      if {![string match $::env(ECO_SPARES) [$inst getName]]} {
        continue
      }
      set si [$inst findITerm SI]
      set qn [$inst findITerm QN]
      if {$si ne "NULL" && $qn ne "NULL" && [$si getNet] ne "NULL" && [$qn getNet] ne "NULL"} {
        set through [$si getNet]
        foreach iterm [[$qn getNet] getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $through
          }
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr spares
    }
    puts "eco_edit: $spares spare cells left out of the netlist for the proof"
  }
  write_verilog $::env(ECO_NETLIST_OUT)
  exit
}

# CLOCK TREES OF NEW GATES
# A new clock gate gets a tree of its own, built as the flow builds its trees, with every
# other cell held. Its clock pin sits on a leaf of the clk tree, as the frozen gates' do.
set gate_nets {}
foreach name $added_gates {
  set net [[[find_inst $name] findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gate_nets [$net getName]
  }
}
if {[llength $gate_nets] > 0} {
  set locked [lock_others [movable_cells]]
  clock_tree_synthesis -clk_nets $gate_nets {*}$::env(ECO_CTS_ARGS)
  release $locked
  legalize [movable_cells]
  foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
}

# TIMING REPAIR
# Only the patch's cells and nets may change: every other cell and net is held, and so is
# the clock tree, leaves that took a new flop included.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} {
      return 1
    }
  }
  return 0
}

estimate_parasitics -placement
set movable [movable_cells]
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {![dict exists $touched_nets [$net getName]] || [clock_net $net]} {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
# The repairs place their new cells as they go, which would shift held neighbours too.
set locked [lock_others $movable]
repair_design
# Setup is repaired with hold set aside, and the constraints are then read again for the hold
# repair that follows: the router takes a setup repair back whole once it costs any hold
# slack, even where the hold repair after it would mend that, which left the first ECO of the
# gated lane 826 ps short of setup (run lane-eco-3).
set_clock_uncertainty -hold -1000 [all_clocks]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -verbose
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -verbose
release $locked
foreach object $held {
  $object setDoNotTouch 0
}

set movable [movable_cells]
legalize $movable
dict for {name flag} $movable {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ROUTING
# The wires of every net whose pins changed or moved go, and the router lays them again.
set rerouted {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set record [open $reports/rerouted.txt w]
foreach name [lsort $rerouted] {
  puts $record $name
}
close $record
global_route -end_incremental

set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  fail "the router left violations, see $drc_report"
}

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect

write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)

# SCAN REPORTS
# In the layout of the flow's own report, so that the project's target check reads either. The
# wire is the distance from the scan input port through the flops' centres to the output port.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set dbu [$block getDbUnitsPerMicron]
set listing [open $reports/scan_order.txt w]
set summary [open $reports/scan_chains.rpt w]
puts $summary "scan chains of [$block getName]: [dict size $chain_of] flops on [dict size $chains] chains, limit $limit, after the ECO with its new flops stitched in"
puts $summary [format "%-6s %6s %10s  %-40s %s" chain flops "wire (um)" first last]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set previous [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  set wire 0
  set position 0
  foreach name $members {
    puts $listing "$chain $position $name"
    incr position
    set place [centre [[find_inst $name] getBBox]]
    incr wire [span $previous $place]
    set previous $place
  }
  incr wire [span $previous [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]]
  puts $summary [format "%-6d %6d %10.1f  %-40s %s" $chain [llength $members] [expr {double($wire) / $dbu}] \
    [lindex $members 0] [lindex $members end]]
}
close $listing
close $summary
set record [open $reports/stitched.txt w]
foreach line $stitched {
  puts $record $line
}
close $record

set record [open $reports/added.txt w]
foreach name $added_cells {
  puts $record $name
}
close $record
set record [open $reports/swept.txt w]
foreach line $swept {
  puts $record $line
}
close $record
puts "eco_edit: [llength $rerouted] nets rerouted"
