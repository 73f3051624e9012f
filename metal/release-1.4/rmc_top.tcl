# Registers give their complement only (SDFHx1 has QN), so most terms below come inverted.
# Every spare cluster of the top holds one scan flop, two INVx1, one each of NAND2, NOR2, NAND3,
# NOR3, AOI22, OAI22, AND2, OR2 and XOR2, and a BUFx4. The clusters in the west channel stand by
# antenna 0's word registers and lane 0's pins (sequencer3), by lane 1's pins and the
# sequencer's state registers (config0 to config2, sequencer2), above the estimator (config3),
# by lane 2's and lane 3's pins (sequencer1, sequencer0), and by the reset register between
# the estimator and lane 1 (stations0). The staged registers stand by lane 1's pins, each
# committed register by the lane that it enables (lane 1's above the estimator), and every
# term that crosses more than a few tens of um leaves through a spare BUFx4, or a spare OR2x2
# or XOR2x1 with its second input on its tie, since an x1 gate loses hundreds of picoseconds
# on such a wire, and a flop's output nears the slew limit (run record metal-1.4).
proc at {cluster} {
  list pin spare_${cluster}_1 CLK
}

# ADDRESS 4 BETWEEN SYMBOLS
# A type-3 word on antenna 0, outside a symbol, not a start, to address 4 (word[29:26] = 0100).
# The word's bits are decoded by their registers (sequencer3) into one term, address_n, which a
# BUFx4 takes down to lane 1's pins, where the valid, start and inside terms join it; only
# that term crosses the 90 um between the two groups of registers:
#   write = valid & b31 & b30 & !b29 & b28 & !b27 & !b26 & !inside & !sos
metal_gate type3 NOR3x1 {A {qn u_sequencer.bin_q[31]} B {qn u_sequencer.bin_q[30]} C {qn u_sequencer.bin_q[30]}} [at sequencer3]
metal_gate not_low_bits NAND3x1 {A {qn u_sequencer.bin_q[27]} B {qn u_sequencer.bin_q[26]} C {gate type3}} [at sequencer3]
metal_gate address_high NOR2x1 {A {gate not_low_bits} B {qn u_sequencer.bin_q[28]}} [at sequencer3]
metal_gate address_n NAND2x1 {A {gate address_high} B {qn u_sequencer.bin_q[29]}} [at sequencer3]
metal_buffer address_bus BUFx4 {gate address_n} [at sequencer3]
metal_gate between_n NAND2x1 {A {qn u_config.inside_q} B {qn u_sequencer.sos_q[0]}} [at config2]
metal_gate disable_write NOR3x1 {A {gate address_bus} B {gate between_n} C {qn u_sequencer.valid_q[0]}} [at config2]
metal_buffer write_bus BUFx4 {gate disable_write} [at config0]

# The reset, from its register between the estimator and lane 1, to the staged registers.
metal_buffer reset_bus OR2x2 {qn u_reset.reset_n} [at stations0]

# The data bits from antenna 0's word registers down to the staged registers, two through the
# spares left by them; bits 0 and 3 go straight, with their registers' light loads.
metal_buffer data_bus1 OR2x2 {qn u_sequencer.bin_q[1]} [at sequencer3]
metal_buffer data_bus2 XOR2x1 {qn u_sequencer.bin_q[2]} [at sequencer3]

# STAGED LANE_DISABLE
# Reset 0, written from data[3:0].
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

staged 0 [at config0] {qn u_sequencer.bin_q[0]} write_bus reset_bus
staged 1 [at sequencer2] {gate data_bus1} write_bus reset_bus
staged 2 [at config2] {gate data_bus2} write_bus reset_bus
staged 3 [at config1] {qn u_sequencer.bin_q[3]} write_bus reset_bus

# COMMITTED LANE_DISABLE
# Loaded when a tag opens, from the staged value before this cycle's write, as the commit
# gate's registers are. The commit leaves the commit gate's enable (by the estimator's west
# end) through a BUFx4 above the estimator for lanes 0 and 1 and one by lane 2 for lanes 2 and 3.
metal_buffer commit_high BUFx4 {pin u_config.u_commit_gate.u_cell ENA} [at config3]
metal_buffer commit_low BUFx4 {pin u_config.u_commit_gate.u_cell ENA} [at sequencer1]

# The staged values to the committed registers.
metal_buffer staged_bus0 BUFx4 {gate staged0} [at config2]
metal_buffer staged_bus2 BUFx4 {gate staged2} [at config1]
metal_buffer staged_bus3 BUFx4 {gate staged3} [at sequencer2]
metal_buffer staged_bus3a OR2x2 {gate staged_bus3} [at sequencer1]

# Lane n runs with enable and not lane_disable[n]; the committed register's complement is the
# second term of its enable, taken by an AND2 at the lane's pin.
proc committed {lane near staged commit and_near} {
  set pin [list pin u_lane$lane cfg_enable]
  metal_register committed$lane $near
  set place [list gate committed$lane]
  metal_gate commit_hold$lane INVx1 [list A [list gate $commit]] $place
  metal_gate committed_d$lane OAI22x1 [list A1 [list gate commit_hold$lane] A2 $staged \
    B1 [list gate $commit] B2 [list gate committed$lane]] $place
  metal_d committed$lane [list gate committed_d$lane]
  metal_gate lane_on$lane AND2x2 [list A $pin B [list gate committed$lane]] $and_near
  metal_connect u_lane$lane cfg_enable [list gate lane_on$lane]
}

committed 0 [at sequencer3] {gate staged_bus0} commit_high [at sequencer3]
committed 1 [at config3] {gate staged1} commit_high [at config3]
committed 2 [at sequencer1] {gate staged_bus2} commit_low [at sequencer1]
committed 3 [at sequencer0] {gate staged_bus3a} commit_low [at sequencer0]

# CFG_ERROR
# Between symbols a write to address 4 no longer sets the flag, so the flag's next value is
# masked there to its hold term: cfg_error and not the clear of a sent status word. The status
# register's term leaves through a spare by it (status1).
metal_buffer pending_bus OR2x2 {qn u_status.pending_q} [at status1]
metal_gate error_clear NOR2x1 {A {gate pending_bus} B {pin u_lane0 out_valid}} {qn u_config.cfg_error}
metal_gate error_unheld OR2x2 {A {qn u_config.cfg_error} B {gate error_clear}} {qn u_config.cfg_error}
# The flag lies 330 um east of the decode, in the channel between lanes 0 and 1: the write
# term's buffer sits at that channel's west cluster.
metal_buffer error_bus BUFx4 {gate write_bus} [at spread3]
# The mask enters the flag's next-value gate (the base's OA331 _14533_, which synthesis named:
# Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1) at its C1 input, which arrives early, and not after
# its output, so the flag's set path, which crosses the die from antenna 0's word registers,
# gains no gate: Y with C1 & mask equals Y & mask. One AOI22 makes C1 & !(write & unheld).
metal_gate early_n INVx1 {A {pin _14533_ C1}} {qn u_config.cfg_error}
metal_gate error_next AOI22x1 {A1 {gate error_bus} A2 {gate error_unheld} B1 {gate early_n} B2 {gate early_n}} {qn u_config.cfg_error}
metal_connect _14533_ C1 {gate error_next}
