set_thread_count $::env(HOLD_THREADS)
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
read_db $::env(HOLD_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
if {[info exists ::env(HOLD_REFERENCE)]} { set ::port_reference $::env(HOLD_REFERENCE) }
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]

# PATH CLASSES
# A hold buffer's class is the first cell or port before its chain of buffers and the first
# after it.
proc is_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match rebuffer* $name]
                || [string match input* $name] || [string match output* $name]
                || [string match split* $name]}]
}

proc register_group {name} {
  regsub {\\} $name {} name
  if {[regexp {^(u_[a-z_]+?)(_?[0-9]+)?[._]} $name -> group]} { return $group }
  return top
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regsub {[0-9]+$} [$inst getName] {} name
    return "$name/[$iterm getMTerm]"
  }
  if {[$master isSequential]} {
    return "reg [register_group [$inst getName]]"
  }
  return "logic"
}

proc source_of {inst} {
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} { return "port" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "undriven" }
    set previous [$driver getInst]
    if {![is_buffer $previous]} {
      set class [end_class $driver]
      regsub {/[^/]*$} $class {} class
      if {[string match u_* $class] && ![string match reg* $class]} { set class "$class output" }
      return $class
    }
    set inst $previous
  }
}

proc sinks_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} { lappend found port }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_buffer $next]} {
          lappend queue $next
        } else {
          set class [end_class $load]
          regsub {/[^/]*$} $class {} class
          lappend found $class
        }
      }
    }
  }
  return [lsort -unique $found]
}

set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set class "[source_of $inst] -> [join [sinks_of $inst] {, }]"
  dict incr classes $class
}
puts "hold_report: $total hold buffers"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $classes]] {
  puts [format "hold_report: %6d  %s" $count $class]
}

# HOLD SLACK OF REPAIRED PATHS
# The endpoints that a hold buffer leads to, with their hold slack at this corner.
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_buffer $next]} { lappend queue $next; continue }
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          dict set endpoints "[$next getName]/[[$load getMTerm] getName]" 1
        }
      }
    }
  }
}
set slacks {}
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < 1e6} { lappend slacks [expr {$slack}] }
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
if {$count == 0} {
  puts "hold_report: no repaired endpoint found"
  exit 1
}
puts [format "hold_report: %d repaired endpoints, hold slack min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f" \
  $count [lindex $slacks 0] [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 2}]] \
  [lindex $slacks [expr {$count * 9 / 10}]] [lindex $slacks end]]
puts "hold_report: worst hold [sta::format_time [sta::worst_slack_cmd min] 1]"
