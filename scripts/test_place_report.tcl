foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

# CONSTRAINTS
# The unconstrained case reads a copy that has lost the output delays of the row link.
set sdc $::env(GATE_SDC)
if {$::env(GATE_CASE) eq "unconstrained"} {
  set source [open $sdc]
  set text [read $source]
  close $source
  if {[regsub {list \$row_outputs } $text {list } text] != 1} {
    error "the row outputs' delays are not where the case expects them in $sdc"
  }
  set sdc [file join $::env(RESULTS_DIR) [file tail $sdc]]
  set copy [open $sdc w]
  puts -nonewline $copy $text
  close $copy
}
read_sdc $sdc
source $::env(GATE_RC)

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# FAULTS
switch -- $::env(GATE_CASE) {
  clean -
  unconstrained {}
  unlocked {
    [lindex $macros 0] setPlacementStatus PLACED
  }
  outside {
    set core [$block getCoreArea]
    set macro [lindex $macros 0]
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {[$core xMax] - [[$macro getBBox] getDX] / 2}] [[$macro getBBox] yMin]
    $macro setPlacementStatus $status
  }
  overlap {
    set macro [lindex $macros 1]
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setLocation {*}[[lindex $macros 0] getLocation]
    $macro setPlacementStatus $status
  }
  supply {
    set done 0
    foreach inst [$block getInsts] {
      if {$done || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
          puts "disconnecting [$inst getName]/[[$iterm getMTerm] getName]"
          $iterm disconnect
          set done 1
          break
        }
      }
    }
  }
  default {
    error "unknown case $::env(GATE_CASE)"
  }
}

# CHECKS
if {[catch {source $::env(GATE_SCRIPT)} message]} {
  puts "GATE STOPPED: $message"
} else {
  puts "GATE PASSED"
}
