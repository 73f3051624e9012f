set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# FLOPS TO SCAN FLOPS
# DFFHQNxN and SDFHxN share D, CLK and QN, but swapMaster refuses masters with different
# pins, so each flop is rebuilt under its own name with the same nets.
# Flops named in SCAN_KEEP stay plain: they already carry a chain between a scan port and
# a partition, and a scan flop there would take its shift data from another chain.
proc kept {name} {
  foreach pattern [expr {[info exists ::env(SCAN_KEEP)] ? $::env(SCAN_KEEP) : {}}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && [kept [$inst getName]]} {
    incr plain
    continue
  }
  if {![regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![kept [$inst getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] flops have no scan twin, first [lindex $left 0]"
}
puts "scan_swap: $swapped flops swapped for scan flops, $plain kept plain"
