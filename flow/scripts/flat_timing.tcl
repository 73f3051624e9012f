set start [clock milliseconds]
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set_thread_count $::env(FLAT_THREADS)

set level_name "$level $mode $corner:"
proc fail {message} {
  puts stderr "flat_timing: $::level_name $message"
  exit 1
}

# Design named in a SPEF header
proc spef_design {path} {
  set channel [open $path]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  return $design
}

# INPUTS
foreach lib $::env(FLAT_LIBS) {
  if {![file isfile $lib]} { fail "library $lib is missing" }
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file isfile $netlist]} { fail "netlist $netlist is missing" }
}
if {![file isfile $::env(FLAT_SDC)]} { fail "constraints $::env(FLAT_SDC) are missing" }

# Every SPEF must exist and name the block that it is read for.
set spefs [dict create $level $::env(FLAT_SPEF)]
foreach pair $::env(FLAT_BLOCK_SPEFS) {
  lassign [split $pair =] block spef
  dict set spefs $block $spef
}
dict for {block spef} $spefs {
  if {![file isfile $spef]} { fail "SPEF $spef for $block is missing" }
  set design [spef_design $spef]
  if {$design ne $block} { fail "SPEF $spef is of '$design' rather than $block" }
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $level]} {
  fail "linking left a cell or block unresolved (STA-0199 above names it)"
}

# PARASITICS
# The level's own nets, then each partition instance's from its block's SPEF.
read_spef $::env(FLAT_SPEF)
set partitions {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  set instance [get_full_name $cell]
  set block [get_property $cell ref_name]
  if {![dict exists $spefs $block]} {
    fail "no SPEF is given for $instance ($block)"
  }
  read_spef -path $instance [dict get $spefs $block]
  lappend partitions $instance
}
dict for {block spef} $spefs {
  if {$block ne $level && [llength [get_cells -quiet -filter "ref_name == $block" *]] == 0} {
    fail "SPEF $spef is given for $block, which $level does not instantiate"
  }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the level's own registers. Flat, the
# partitions' registers would move that mean, so the register that sign-off takes on the
# level's own layout, found before the session (flow/flat_timing.mk), is named instead.
if {$::env(FLAT_REFERENCE) ne ""} {
  if {![file isfile $::env(FLAT_REFERENCE)]} { fail "reference register file $::env(FLAT_REFERENCE) is missing" }
  set channel [open $::env(FLAT_REFERENCE)]
  set ::port_reference [string trim [read $channel]]
  close $channel
  if {$::port_reference eq "" || [llength $::port_reference] != 1} {
    fail "$::env(FLAT_REFERENCE) names no reference register for the port budgets"
  }
  if {[get_pins -quiet $::port_reference] eq ""} { fail "reference register $::port_reference is not in the netlist" }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The constraints' port loads reach the timer only once the level's parasitics are read again,
# since asking for the mean arrival has already reduced each net.
read_spef $::env(FLAT_SPEF)

# ANNOTATION
# Drivers with no parasitics, or parasitics for only some of their loads. One whose net has
# no load (a spare adder carry, an unread SRAM bit) needs none, so only loaded drivers count
# against the limit.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts 0
set listed 0
set unannotated {}
set unloaded 0
set expected 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
    incr counts
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "unparsed annotation line '$line'" }
  incr listed
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} { incr loads }
  }
  $connected finish
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {$counts != 2 || $listed != $expected} {
  fail "the annotation report counts $expected drivers in $counts totals but lists $listed"
}

# FIGURES
proc figure {value} {
  set value [sta::time_sta_ui $value]
  if {abs($value) > 1e20} { fail "no constrained path" }
  format %.1f $value
}
set setup_wns [figure [sta::worst_slack_cmd max]]
set setup_tns [figure [sta::total_negative_slack_cmd max]]
set hold_wns [figure [sta::worst_slack_cmd min]]
set hold_tns [figure [sta::total_negative_slack_cmd min]]

# Worst endpoint of each part
set parts [dict create $level {}]
foreach instance $partitions {
  dict set parts $instance {}
}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set part [lindex [split [get_full_name [$path pin]] /] 0]
    if {$part ni $partitions} { set part $level }
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $parts $part $side] || $slack < [dict get $parts $part $side]} {
      dict set parts $part $side $slack
    }
  }
}

# Worst path that starts and ends among each part's own cells, so that a partition at the
# level above can be set against the same block timed alone
set own_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} { lappend own_cells $cell }
}
foreach part [dict keys $parts] {
  set cells [expr {$part eq $level ? $own_cells : [get_cells $part/*]}]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from $cells -to [get_pins -of_objects $cells] -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $parts $part inside_$side] || $slack < [dict get $parts $part inside_$side]} {
        dict set parts $part inside_$side $slack
      }
    }
  }
}

proc part_figures {part} {
  lmap key {max min inside_max inside_min} {
    if {[dict exists $::parts $part $key]} { format %.1f [dict get $::parts $part $key] } else { list - }
  }
}

# REPORT
set report $out_dir/report.txt
set channel [open $report w]
puts $channel "Flat timing of $level, $mode mode, $corner corner"
puts $channel ""
puts $channel [format "%-24s %10s" "setup WNS (ps)" $setup_wns]
puts $channel [format "%-24s %10s" "setup TNS (ps)" $setup_tns]
puts $channel [format "%-24s %10s" "hold WNS (ps)" $hold_wns]
puts $channel [format "%-24s %10s" "hold TNS (ps)" $hold_tns]
puts $channel [format "%-24s %10s" "unannotated nets" [llength $unannotated]]
puts $channel [format "%-24s %10s" "unloaded drivers" $unloaded]
puts $channel ""
puts $channel "Worst endpoint in each part, and worst path inside each part (ps)"
puts $channel [format "%-16s %10s %10s %14s %14s" part setup hold "inside setup" "inside hold"]
dict for {part slacks} $parts {
  puts $channel [format "%-16s %10s %10s %14s %14s" $part {*}[part_figures $part]]
}
puts $channel ""
puts $channel "Loaded drivers without parasitics:"
foreach name $unannotated {
  puts $channel "  $name"
}
puts $channel ""
close $channel
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "flat_timing: $level_name setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps,\
  TNS $hold_tns ps, [llength $unannotated] unannotated nets, $seconds s"

# LIMIT
set limit $::env(FLAT_UNANNOTATED_LIMIT)
if {[llength $unannotated] > $limit} {
  fail "[llength $unannotated] loaded nets have no parasitics, over the limit of $limit (see $report)"
}

# FIGURES FOR THE SUMMARY
set figures [open $out_dir/figures.txt w]
puts $figures "level $level"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "setup_wns $setup_wns"
puts $figures "setup_tns $setup_tns"
puts $figures "hold_wns $hold_wns"
puts $figures "hold_tns $hold_tns"
puts $figures "unannotated [llength $unannotated]"
puts $figures "unloaded $unloaded"
dict for {part slacks} $parts {
  puts $figures "part $part [part_figures $part]"
}
puts $figures [format "seconds %.1f" $seconds]
close $figures
