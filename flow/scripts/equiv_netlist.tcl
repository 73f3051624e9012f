read_db $::env(NETLIST_DB)

# Outputs that the layout adds or rewires (scan) leave this copy only; the database stays as it is.
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Spare cells are no function: their outputs are open or reach only a scan input, which the
# functional comparison holds off, and a spare flop has no partner in the RTL.
if {[info exists ::env(NETLIST_SPARES)]} {
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match $::env(NETLIST_SPARES) [$inst getName]]} {
      # A spare flop's place in its chain is bridged from its scan input to the next flop.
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
  }
  puts "equiv_netlist: $spares spare cells left out of the copy"
}

write_verilog $::env(NETLIST_OUT)
