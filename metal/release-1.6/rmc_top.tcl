# Registers give their complement only (SDFHx1 has QN), so most terms below come inverted.
# Every spare cluster of the top holds one scan flop, two INVx1, one each of NAND2, NOR2, NAND3,
# NOR3, AOI22, OAI22, AND2, OR2 and XOR2, and a BUFx4. Global placement decides where the
# clusters stand, so each gate is taken nearest the cells that it serves rather than from a
# named cluster: each committed register and its AND2 by its lane's enable pin, the decode by
# antenna 0's word registers, the flag's gates by the flag, and the staged registers of lanes 0
# and 1 by their committed registers. A gate takes the nearest spare of its kind that is still
# free, so the groups are made in the order that leaves each the cluster it needs: the flag's
# gates before the staged registers, and lane 3's staged register before lane 2's. Every term
# that crosses more than a few tens of um leaves through a spare BUFx4, or a spare OR2x2 or
# XOR2x1 with its second input on its tie, and a term of 250 um or more through a second one on
# the way, since an x1 gate loses hundreds of picoseconds on such a wire, and a flop's output or
# a lone BUFx4 over 270 um passes the slew limit (run records metal-1.4, metal-1.5 and
# metal-1.6).

# COMMITTED LANE_DISABLE
# Lane n runs with enable and not lane_disable[n]; the committed register's complement is the
# second term of its enable, taken by an AND2 at the lane's pin. The register is loaded when a
# tag opens, from the staged value before this cycle's write, as the commit gate's registers
# are; its inputs are connected once the staged registers are made.
proc committed {lane} {
  set pin [list pin u_lane$lane cfg_enable]
  metal_register committed$lane $pin
  metal_gate lane_on$lane AND2x2 [list A $pin B [list gate committed$lane]] $pin
  metal_connect u_lane$lane cfg_enable [list gate lane_on$lane]
}

foreach lane {0 1 2 3} {
  committed $lane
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

# CFG_ERROR
# Between symbols a write to address 4 no longer sets the flag, so the flag's next value is
# masked there to its hold term: cfg_error and not the clear of a sent status word. The write
# term reaches the flag through a BUFx4 by it, and the status register's term through a BUFx4
# by that register.
metal_buffer error_bus BUFx4 {gate write_bus} {qn u_config.cfg_error}
metal_buffer pending_bus BUFx4 {qn u_status.pending_q} {qn u_status.pending_q}
metal_gate error_clear NOR2x1 {A {gate pending_bus} B {pin u_lane0 out_valid}} {qn u_config.cfg_error}
metal_gate error_unheld OR2x2 {A {qn u_config.cfg_error} B {gate error_clear}} {qn u_config.cfg_error}
# The mask is applied at the flag's D, where the set path from antenna 0's word registers has
# about 250 ps to spare, so the patch needs no knowledge of how synthesis built the next value:
# D = next & !(write & unheld).
metal_gate error_mask NAND2x1 {A {gate error_bus} B {gate error_unheld}} {qn u_config.cfg_error}
metal_gate error_next AND2x2 {A {pin u_config.cfg_error D} B {gate error_mask}} {qn u_config.cfg_error}
metal_connect u_config.cfg_error D {gate error_next}

# WRITE, COMMIT, RESET AND DATA
# The write term reaches lanes 1 and 3's staged registers through a second BUFx4 by lane 1's
# pins. The commit leaves the commit gate's enable through a BUFx4 by lane 1's register for
# lanes 0 and 1, and one by lane 2's register for lanes 2 and 3.
metal_buffer write_bus2 BUFx4 {gate write_bus} {pin u_lane1 cfg_enable}
set commit_gate {pin u_config.u_commit_gate.u_cell ENA}
metal_buffer commit_high BUFx4 $commit_gate {gate committed1}
metal_buffer commit_low BUFx4 $commit_gate {gate committed2}

# The reset, from its register, to the staged registers: lanes 2 and 3's through an OR2x2 by the
# register, and lanes 0 and 1's through a second OR2x2 by lane 1's pins, which the register's x3
# output drives too, since one OR2x2 across both groups left 0.42 ns of slew at the farthest
# inverter and one behind the other 0.32 ns.
metal_buffer reset_bus OR2x2 {qn u_reset.reset_n} {qn u_reset.reset_n}
metal_buffer reset_bus2 OR2x2 {qn u_reset.reset_n} {pin u_lane1 cfg_enable}

# The data bits from antenna 0's word registers to the staged registers, three through spare
# OR2x2 taken nearest the registers, and bit 2 on through an XOR2x1 by the flag; bit 0 goes
# straight, with its register's light load.
metal_buffer data_bus1 OR2x2 {qn u_sequencer.bin_q[1]} {qn u_sequencer.bin_q[1]}
metal_buffer data_bus2 OR2x2 {qn u_sequencer.bin_q[2]} {qn u_sequencer.bin_q[2]}
metal_buffer data_bus3 OR2x2 {qn u_sequencer.bin_q[3]} {qn u_sequencer.bin_q[3]}
metal_buffer data_bus2a XOR2x1 {gate data_bus2} {gate error_bus}

# STAGED LANE_DISABLE
# Reset 0, written from data[3:0]. Lanes 0 and 1's stand by their committed registers, lane 3's
# by the reset register, and lane 2's in the first cluster of the status block, since the
# cluster by the flag gives its kinds to the flag's gates.
proc staged {lane near data write reset} {
  metal_register staged$lane $near
  set place [list gate staged$lane]
  metal_gate write_hold$lane INVx1 [list A [list gate $write]] $place
  metal_gate reset_n$lane INVx1 [list A [list gate $reset]] $place
  metal_gate staged_next$lane OAI22x1 [list A1 [list gate write_hold$lane] A2 $data \
    B1 [list gate $write] B2 [list gate staged$lane]] $place
  metal_gate staged_d$lane AND2x2 [list A [list gate reset_n$lane] B [list gate staged_next$lane]] $place
  metal_d staged$lane [list gate staged_d$lane]
}

staged 0 {gate committed0} {qn u_sequencer.bin_q[0]} write_bus reset_bus2
staged 1 {gate committed1} {gate data_bus1} write_bus2 reset_bus2
staged 3 {qn u_reset.reset_n} {gate data_bus3} write_bus2 reset_bus
staged 2 {cluster status0} {gate data_bus2a} error_bus reset_bus

# The staged values of lanes 2 and 3 go down to their committed registers, 250 to 280 um, in
# stages of 100 to 175 um: lane 3's through a BUFx4 by its staged register and an OR2x2 by lane
# 2's pins, and lane 2's through a BUFx4 by its staged register and one halfway to lane 2.
metal_buffer staged_bus3 BUFx4 {gate staged3} {gate staged3}
metal_buffer staged_bus3a OR2x2 {gate staged_bus3} {pin u_lane2 cfg_enable}
metal_buffer staged_bus2 BUFx4 {gate staged2} {gate staged2}
metal_buffer staged_bus2h BUFx4 {gate staged_bus2} {between {gate staged_bus2} {gate committed2}}

# The staged value may take either input of the OAI22's first pair. Lane 2's takes A1, since on
# A2 the router left its wire shorted to lane 2's M6 pins at the lane's west edge.
proc committed_d {lane staged commit {staged_pin A2}} {
  set place [list gate committed$lane]
  set hold_pin [expr {$staged_pin eq "A2" ? "A1" : "A2"}]
  metal_gate commit_hold$lane INVx1 [list A [list gate $commit]] $place
  metal_gate committed_d$lane OAI22x1 [list $hold_pin [list gate commit_hold$lane] $staged_pin $staged \
    B1 [list gate $commit] B2 [list gate committed$lane]] $place
  metal_d committed$lane [list gate committed_d$lane]
}

committed_d 0 {gate staged0} commit_high
committed_d 1 {gate staged1} commit_high
committed_d 2 {gate staged_bus2h} commit_low A1
committed_d 3 {gate staged_bus3a} commit_low
