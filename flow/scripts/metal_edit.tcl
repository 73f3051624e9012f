set_thread_count $::env(METAL_THREADS)
set reports $::env(METAL_REPORTS)
file mkdir $reports

proc fail {message} {
  puts stderr "metal_edit: $message"
  exit 1
}

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(METAL_START)
source $::env(METAL_RC)
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::env(SIGNOFF_MODE) layout
set ::clock_tree_built 1
source $::env(METAL_SDC)
set_propagated_clock [all_clocks]

# START STATE
# Every cell's master, place and orientation, to show at the end that none changed.
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return $state
}
set start_state [cell_state]

global_route -start_incremental

# NAMES
# Registers are named as synthesis wrote them, with a suffix for the flop's kind and escaped
# brackets; the patch names them as in the RTL.
set plain_names {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $plain {} plain
  dict lappend plain_names $plain $inst
}

proc find_cell {name} {
  if {![dict exists $::plain_names $name]} {
    fail "no cell $name"
  }
  set found [dict get $::plain_names $name]
  if {[llength $found] != 1} {
    fail "[llength $found] cells are named $name"
  }
  return [lindex $found 0]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on [$inst getName]"
  }
  return $iterm
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# SOURCES
# {qn REGISTER} the register's output, {pin CELL PIN} the net on a cell's pin, {gate NAME} the
# output of a gate or register of this patch.
set outputs {}
proc source_net {spec} {
  lassign $spec kind name pin
  switch -- $kind {
    qn {
      set net [[pin_of [find_cell $name] QN] getNet]
    }
    pin {
      set net [[pin_of [find_cell $name] $pin] getNet]
    }
    gate {
      if {![dict exists $::outputs $name]} {
        fail "gate $name is used before it is made"
      }
      set net [dict get $::outputs $name]
    }
    default {
      fail "unknown source $spec"
    }
  }
  if {$net eq "NULL"} {
    fail "source $spec has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The centre of the cells that drive the given nets.
proc drivers_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# SPARES
# Every spare cell that the base holds, by kind; a spare counts as free while its inputs are on
# its cluster's tie net.
set spares {}
foreach inst [$block getInsts] {
  if {![string match "$::env(METAL_PREFIX)*" [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  dict lappend spares $kind $inst
}
set used {}
set record [open $reports/spares_used.txt w]

proc take_spare {kind target name} {
  if {![dict exists $::spares $kind]} {
    fail "the base holds no spare $kind"
  }
  set best {}
  set best_gap {}
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::used [$inst getName]]} continue
    lassign [centre $inst] x y
    set gap [expr {$target eq "" ? 0 : abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind is left for $name"
  }
  dict set ::used [$best getName] $name
  lassign [centre $best] x y
  puts $::record [format "%-16s %-10s %-24s %8.2f %8.2f %8.2f" $name $kind [$best getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [expr {double($best_gap) / $::dbu}]]
  return $best
}

# A spare input leaves its tie net for the patch's net.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# A place to look for a spare near: a cell pin's own place for {pin CELL PIN}, the midpoint of two
# places for {between NEAR NEAR}, a point in um for {at X Y}, a spare cluster's scan flop for
# {cluster NAME} (the clusters are named by their sets in the level's settings), else the place
# of the source's driver.
proc place_of {spec} {
  lassign $spec kind name pin
  if {$kind eq "at"} {
    return [list [expr {round($name * $::dbu)}] [expr {round($pin * $::dbu)}]]
  }
  if {$kind eq "cluster"} {
    return [centre [find_cell spare_${name}_1]]
  }
  if {$kind eq "between"} {
    lassign [place_of $name] x1 y1
    lassign [place_of $pin] x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  if {$kind eq "pin"} {
    set box [[pin_of [find_cell $name] $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [drivers_centre [list [source_net $spec]]]
}

# PATCH COMMANDS
# metal_gate NAME KIND {PIN SOURCE ...} ?NEAR?: a spare gate of the kind, its inputs on the
# sources, its output on a new net. It is taken nearest NEAR, or else nearest its inputs'
# drivers.
proc metal_gate {name kind inputs {near {}} {tied {}}} {
  set nets {}
  dict for {pin spec} $inputs {
    dict set nets $pin [source_net $spec]
  }
  set target [expr {$near eq "" ? [drivers_centre [dict values $nets]] : [place_of $near]}]
  set inst [take_spare $kind $target $name]
  dict for {pin net} $nets {
    rewire [pin_of $inst $pin] $net
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $nets $pin] && $pin ni $tied} {
      if {[string match "$::env(METAL_PREFIX)*_tie_lo" [[$iterm getNet] getName]]} {
        fail "input $pin of $name is left on its tie"
      }
    }
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [odb::dbNet_create $::block "metal_$name"]
  $inst setDoNotTouch 0
  $output connect $net
  $inst setDoNotTouch 1
  touch $net
  dict set ::outputs $name $net
}

# metal_buffer NAME KIND SOURCE NEAR: a spare OR2 or XOR2 as a buffer, its input A on the source
# and B left on its tie (x or 0, x xor 0), or a spare buffer.
proc metal_buffer {name kind spec near} {
  if {$kind eq "BUFx4"} {
    metal_gate $name $kind [list A $spec] $near
  } elseif {$kind in {OR2x2 XOR2x1}} {
    metal_gate $name $kind [list A $spec] $near B
  } else {
    fail "$kind can't stand as a buffer for $name"
  }
}

# spare_gap KIND NEAR: the distance in um from NEAR to the nearest free spare of the kind, or
# -1 when none is left.
proc spare_gap {kind near} {
  lassign [place_of $near] x0 y0
  set best -1
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::used [$inst getName]]} continue
    lassign [centre $inst] x y
    set gap [expr {double(abs($x - $x0) + abs($y - $y0)) / $::dbu}]
    if {$best < 0 || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# metal_register NAME NEAR: the spare scan flop nearest NEAR. Its output net is the one that
# the chain already reads, so {gate NAME} is the register's complement.
set registers {}
proc metal_register {name near} {
  set inst [take_spare SDFHx1 [place_of $near] $name]
  dict set ::registers $name $inst
  dict set ::outputs $name [[pin_of $inst QN] getNet]
}

# metal_d NAME SOURCE: the register's D leaves its tie for the source.
proc metal_d {name spec} {
  if {![dict exists $::registers $name]} {
    fail "register $name is not made"
  }
  rewire [pin_of [dict get $::registers $name] D] [source_net $spec]
}

# metal_connect CELL PIN SOURCE: a pin of the base moves to the source.
proc metal_connect {cell pin spec} {
  rewire [pin_of [find_cell $cell] $pin] [source_net $spec]
}

# metal_move_loads SOURCE NEW: every input on the source's net but scan inputs and the new
# gate's own goes to the new net.
proc metal_move_loads {spec new} {
  set net [source_net $spec]
  set target [source_net $new]
  set own {}
  foreach iterm [$target getITerms] {
    dict set own [[$iterm getInst] getName] 1
  }
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[dict exists $own [[$iterm getInst] getName]]} continue
    rewire $iterm $target
    incr moved
  }
  if {$moved == 0} {
    fail "no load of $spec moved"
  }
  puts "metal_edit: $moved loads of $spec moved to $new"
}

source $::env(METAL_PATCH)
close $record
dict for {name inst} $registers {
  if {[string match "$::env(METAL_PREFIX)*_tie_lo" [[[pin_of $inst D] getNet] getName]]} {
    fail "register $name has no D"
  }
}

# NO CELL CHANGED
set end_state [cell_state]
if {$end_state ne $start_state} {
  fail "the patch changed a cell's master, place or orientation"
}

# ROUTING
# The wires of every net whose pins changed go, and the router lays them again.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental

# A violation that the router leaves is met again with the wires of every net in it destroyed,
# up to METAL_ROUTE_ROUNDS rounds.
for {set round 1} {1} {incr round} {
  set drc_report $reports/route_drc_$round.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(METAL_MIN_LAYER) \
    -top_routing_layer $::env(METAL_MAX_LAYER) -verbose 1
  if {![file exists $drc_report] || [file size $drc_report] == 0} break
  if {$round >= $::env(METAL_ROUTE_ROUNDS)} {
    fail "the router left violations after $round rounds, see $drc_report"
  }
  set stream [open $drc_report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $stream]]]
  close $stream
  if {[llength $names] == 0} {
    fail "the router left violations on no net, see $drc_report"
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  puts "metal_edit: round $round left violations on [join $names], routed again"
}
set rerouted [lsort -unique $rerouted]
set stream [open $reports/rerouted.txt w]
puts $stream [join $rerouted \n]
close $stream

if {[cell_state] ne $start_state} {
  fail "routing changed a cell's master, place or orientation"
}

write_db $::env(METAL_OUT_DB)
write_sdc -no_timestamp $::env(METAL_OUT_SDC)
puts "metal_edit: [dict size $used] spares used, [llength $rerouted] nets rerouted"
