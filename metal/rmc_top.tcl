# Registers give their complement only (SDFHx1 has QN), so most terms below come inverted.
# Every spare cluster of the top holds one scan flop, two INVx1, one each of NAND2, NOR2, NAND3,
# NOR3, AOI22, OAI22, AND2, OR2 and XOR2, and a BUFx4. Global placement decides where the
# clusters stand, so every gate is taken nearest a cell of the base that it serves, named by
# its RTL name, never from a named cluster. A gate takes the nearest spare of its kind that is
# still free, so the groups are made in the order that leaves each the spares it needs. Every
# term that crosses more than about 130 um is carried through relays (carry, below), and a
# register's output through one by the register first, since the spare register's output also
# drives its scan chain and an x1 gate loses hundreds of picoseconds on such a wire (run records
# metal-1.4 to metal-1.7).

# RELAYS
# carry NAME SOURCE TARGET ?FIRST?: the source carried towards the target through a relay every
# CARRY_STEP um or less: a spare BUFx4 where one is free within CARRY_REACH um of the point, else
# the nearest spare OR2x2 or XOR2x1, with its second input on its tie, within half a step of it.
# The chain stops where no spare is that near. FIRST names a relay kind to take by the source
# first. The result is the last relay's output, or the source itself.
set carry_step 130.0
set carry_reach 40.0

proc distance {from to} {
  lassign [place_of $from] x1 y1
  lassign [place_of $to] x2 y2
  expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}
}

proc carry {name spec target {first {}}} {
  set current $spec
  set count 0
  if {$first ne "" && [distance $spec $target] > $::carry_reach} {
    metal_buffer ${name}_$count $first $current $current
    set current [list gate ${name}_$count]
    incr count
  }
  while {[set left [distance $current $target]] > $::carry_step} {
    lassign [place_of $current] x1 y1
    lassign [place_of $target] x2 y2
    set share [expr {$::carry_step / $left}]
    set point [list at [expr {($x1 + ($x2 - $x1) * $share) / $::dbu}] \
      [expr {($y1 + ($y2 - $y1) * $share) / $::dbu}]]
    set kind BUFx4
    set gap [spare_gap BUFx4 $point]
    if {$gap < 0 || $gap > $::carry_reach} {
      set kind {}
      foreach other {OR2x2 XOR2x1} {
        set other_gap [spare_gap $other $point]
        if {$other_gap >= 0 && ($kind eq "" || $other_gap < $gap)} {
          set kind $other
          set gap $other_gap
        }
      }
    }
    if {$kind eq "" || $gap > $::carry_step / 2} {
      break
    }
    metal_buffer ${name}_$count $kind $current $point
    set current [list gate ${name}_$count]
    incr count
  }
  return $current
}

# COMMITTED LANE_DISABLE
# Lane n runs with enable and not lane_disable[n]; the committed register's complement is the
# second term of its enable, taken by an AND2 at the lane's pin. The register is loaded when a
# tag opens, from the staged value before this cycle's write, as the commit gate's registers
# are. The commit gate's enable arrives late in the cycle, so the registers stand within about
# 150 um of the gate, lanes 0 and 1's by lane 1's pin and lanes 2 and 3's on the way to theirs,
# and their outputs, a cycle early, are carried on to the lanes' pins. Their inputs are
# connected once the staged registers are made.
set commit_gate {pin u_config.u_commit_gate.u_cell ENA}
metal_register committed1 {pin u_lane1 cfg_enable}
metal_register committed0 {gate committed1}
metal_register committed2 [list between $commit_gate {pin u_lane2 cfg_enable}]
metal_register committed3 [list between {gate committed2} {pin u_lane3 cfg_enable}]

# The AND2 at each lane's pin is taken first, since the clusters there are the ones that the
# other groups reach for too.
foreach lane {0 1 2 3} {
  set pin [list pin u_lane$lane cfg_enable]
  set term [carry lane_term$lane [list gate committed$lane] $pin OR2x2]
  metal_gate lane_on$lane AND2x2 [list A $pin B $term] $pin
  metal_connect u_lane$lane cfg_enable [list gate lane_on$lane]
}

# ADDRESS 4 BETWEEN SYMBOLS
# A type-3 word on antenna 0, outside a symbol, not a start, to address 4 (word[29:26] = 0100).
# The word's bits are decoded by their registers into one term, address_n, which a BUFx4 takes
# to the valid register, where the start and inside terms join it:
#   write = valid & b31 & b30 & !b29 & b28 & !b27 & !b26 & !inside & !sos
set word_registers {qn u_sequencer.bin_q[29]}
metal_gate type3 NOR3x1 {A {qn u_sequencer.bin_q[31]} B {qn u_sequencer.bin_q[30]} C {qn u_sequencer.bin_q[30]}} $word_registers
metal_gate not_low_bits NAND3x1 {A {qn u_sequencer.bin_q[27]} B {qn u_sequencer.bin_q[26]} C {gate type3}} $word_registers
metal_gate address_high NOR2x1 {A {gate not_low_bits} B {qn u_sequencer.bin_q[28]}} $word_registers
metal_gate address_n NAND2x1 {A {gate address_high} B {qn u_sequencer.bin_q[29]}} $word_registers
metal_buffer address_bus BUFx4 {gate address_n} $word_registers

metal_gate between_n NAND2x1 {A {qn u_config.inside_q} B {qn u_sequencer.sos_q[0]}} {qn u_config.inside_q}
metal_gate disable_write NOR3x1 {A {gate address_bus} B {gate between_n} C {qn u_sequencer.valid_q[0]}} {qn u_sequencer.valid_q[0]}
metal_buffer write_bus BUFx4 {gate disable_write} {gate disable_write}

# STAGED REGISTERS
# Each stands by the write term, which arrives late: lane 0's by antenna 0's word registers,
# lane 1's by its committed register, and the others by the write term's buffer. The write
# term reaches the farthest through a BUFx4 by it, which also starts its way to the flag.
metal_register staged0 {qn u_sequencer.bin_q[0]}
metal_register staged1 {gate committed1}
metal_register staged2 {gate write_bus}
metal_register staged3 {gate write_bus}
metal_buffer write_far BUFx4 {gate write_bus} {gate staged3}

# CFG_ERROR
# Between symbols a write to address 4 no longer sets the flag, so the flag's next value is
# masked there to its hold term: cfg_error and not the clear of a sent status word. The write
# term reaches the flag's gates from the far write buffer, and the status register's term is
# carried to them. The mask is applied at the flag's D, where the set path from
# antenna 0's word registers has time to spare, so the patch needs no knowledge of how
# synthesis built the next value: D = next & !(write & unheld).
set flag {qn u_config.cfg_error}
set pending [carry pending {qn u_status.pending_q} $flag BUFx4]
metal_gate error_clear NOR2x1 [list A $pending B {pin u_lane0 out_valid}] $flag
metal_gate error_unheld OR2x2 [list A $flag B {gate error_clear}] $flag
metal_gate error_mask NAND2x1 {A {gate write_far} B {gate error_unheld}} $flag
metal_gate error_next AND2x2 [list A {pin u_config.cfg_error D} B {gate error_mask}] $flag
metal_connect u_config.cfg_error D {gate error_next}

# COMMIT
# The enable is loaded with two BUFx4 only, one by the gate for lanes 0 and 1 and one by lane
# 2's register for lanes 2 and 3, since one for all four took 80 fF.
metal_buffer commit_north BUFx4 $commit_gate $commit_gate
metal_buffer commit_south BUFx4 $commit_gate {gate committed2}

# STAGED NEXT VALUES
# Reset 0, written from data[3:0]. The reset leaves its register through a BUFx4 by it, which
# drives lane 3's staged register and a second BUFx4 by lane 1's, for the others. The data bits
# come from their registers.
metal_buffer reset_bus BUFx4 {qn u_reset.reset_n} {qn u_reset.reset_n}
metal_buffer reset_top BUFx4 {gate reset_bus} {gate staged1}

proc staged {lane write reset} {
  set place [list gate staged$lane]
  set value [carry data$lane [list qn u_sequencer.bin_q\[$lane\]] $place OR2x2]
  metal_gate write_hold$lane INVx1 [list A $write] $place
  metal_gate staged_next$lane OAI22x1 [list A1 [list gate write_hold$lane] A2 $value \
    B1 $write B2 $place] $place
  # The reset is applied by whichever of an AND2, a NOR2 and an AOI22 with its inputs paired
  # stands nearest, since the clusters by the lanes' pins give their AND2 to the lanes' enables.
  set and [spare_gap AND2x2 $place]
  set nor [spare_gap NOR2x1 $place]
  set aoi [spare_gap AOI22x1 $place]
  set other [expr {$nor >= 0 && ($aoi < 0 || $nor <= $aoi) ? "NOR2x1" : "AOI22x1"}]
  set other_gap [expr {$other eq "NOR2x1" ? $nor : $aoi}]
  if {$and >= 0 && ($other_gap < 0 || $and <= $other_gap + 10.0)} {
    metal_gate reset_n$lane INVx1 [list A $reset] $place
    metal_gate staged_d$lane AND2x2 [list A [list gate reset_n$lane] B [list gate staged_next$lane]] $place
  } else {
    metal_gate next_n$lane INVx1 [list A [list gate staged_next$lane]] $place
    set next [list gate next_n$lane]
    if {$other eq "NOR2x1"} {
      metal_gate staged_d$lane NOR2x1 [list A $reset B $next] $place
    } else {
      metal_gate staged_d$lane AOI22x1 [list A1 $reset A2 $reset B1 $next B2 $next] $place
    }
  }
  metal_d staged$lane [list gate staged_d$lane]
}

staged 0 {gate write_bus} {gate reset_top}
staged 1 {gate write_bus} {gate reset_top}
staged 2 {gate write_bus} {gate reset_top}
staged 3 {gate write_far} {gate reset_bus}

# COMMITTED NEXT VALUES
# The staged value may take either input of the OAI22's first pair.
proc committed_d {lane commit} {
  set place [list gate committed$lane]
  set staged [carry staged_term$lane [list gate staged$lane] $place XOR2x1]
  metal_gate commit_hold$lane INVx1 [list A [list gate $commit]] $place
  metal_gate committed_d$lane OAI22x1 [list A1 [list gate commit_hold$lane] A2 $staged \
    B1 [list gate $commit] B2 $place] $place
  metal_d committed$lane [list gate committed_d$lane]
}

committed_d 0 commit_north
committed_d 1 commit_north
committed_d 2 commit_south
committed_d 3 commit_south
