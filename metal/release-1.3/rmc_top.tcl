# Registers give their complement only (SDFHx1 has QN), so most terms below come inverted.
# Each lane's registers and gates sit by its cfg_enable pin, and the decode by antenna 0's word
# registers; the terms that cross the die go through a spare BUFx4 each, since an x1 gate
# loses hundreds of picoseconds on such a wire (run record metal-1.3).

# ADDRESS 4 BETWEEN SYMBOLS
# A type-3 word on antenna 0, outside a symbol, not a start, to address 4 (word[29:26] = 0100).
metal_gate config_word NOR3x1 {A {qn u_sequencer.valid_q[0]} B {qn u_sequencer.bin_q[31]} C {qn u_sequencer.bin_q[30]}}
metal_gate not_between NAND3x1 {A {qn u_config.inside_q} B {qn u_sequencer.sos_q[0]} C {qn u_sequencer.bin_q[29]}}
metal_gate not_low_bits NAND3x1 {A {qn u_sequencer.bin_q[27]} B {qn u_sequencer.bin_q[26]} C {gate config_word}}
metal_gate disable_write NOR3x1 {A {gate not_between} B {gate not_low_bits} C {qn u_sequencer.bin_q[28]}}

# BROADCAST TERMS
# A spare BUFx4 at the start of each long term, and a repeater at each lane strip that it
# passes, hold the slew within its limit along the west channel: a BUFx4 where one is free,
# else a spare OR2x2 with its second input left on its tie.
set lane_pin(0) {pin u_lane0 cfg_enable}
set lane_pin(1) {pin u_lane1 cfg_enable}
set lane_pin(2) {pin u_lane2 cfg_enable}
set lane_pin(3) {pin u_lane3 cfg_enable}
metal_buffer write_bus BUFx4 {gate disable_write} {gate disable_write}
metal_buffer write_bus1 BUFx4 {gate write_bus} $lane_pin(1)
metal_buffer write_bus2 OR2x2 {gate write_bus1} $lane_pin(2)
metal_buffer commit_bus BUFx4 {pin u_config.u_commit_gate.u_cell ENA} {pin u_config.u_commit_gate.u_cell ENA}
metal_buffer commit_bus1 OR2x2 {gate commit_bus} $lane_pin(1)
metal_buffer commit_bus_low BUFx4 {pin u_config.u_commit_gate.u_cell ENA} {pin u_config.u_commit_gate.u_cell ENA}
metal_buffer commit_bus2 OR2x2 {gate commit_bus_low} $lane_pin(2)
# The reset's buffer takes the band's spare by the west channel, which leaves the BUFx4 by lane 2
# to lane 3's staged value, and the way up to lane 1 takes a spare XOR2x1 in the band midway.
metal_buffer reset_bus BUFx4 {qn u_reset.reset_n} {pin spare_stations1_1 CLK}
metal_buffer reset_bus_mid XOR2x1 {gate reset_bus} {pin spare_stations0_1 CLK}
metal_buffer reset_bus1 OR2x2 {gate reset_bus_mid} $lane_pin(1)
metal_buffer reset_bus2 OR2x2 {gate reset_bus1} $lane_pin(0)

# STAGED AND COMMITTED LANE_DISABLE
# Staged: reset 0, written from data[3:0]. Committed: loaded when a tag opens, from the staged
# value before this cycle's write, as the commit gate's registers are. A lane's staged register
# sits by its data bit where the spares by its pin run short (lane 3), with buffers to its
# committed register.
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

# Lane n runs with enable and not lane_disable[n]; the committed register's complement is the
# second term of its enable.
proc committed {lane staged commit} {
  set pin [list pin u_lane$lane cfg_enable]
  metal_register committed$lane $pin
  metal_gate commit_hold$lane INVx1 [list A [list gate $commit]] $pin
  metal_gate committed_d$lane OAI22x1 [list A1 [list gate commit_hold$lane] A2 $staged \
    B1 [list gate $commit] B2 [list gate committed$lane]] $pin
  metal_d committed$lane [list gate committed_d$lane]
  metal_gate lane_on$lane AND2x2 [list A $pin B [list gate committed$lane]] $pin
  metal_connect u_lane$lane cfg_enable [list gate lane_on$lane]
}

staged 0 $lane_pin(0) {qn u_sequencer.bin_q[0]} write_bus reset_bus2
committed 0 {gate staged0} commit_bus1

staged 3 {qn u_sequencer.bin_q[3]} {qn u_sequencer.bin_q[3]} write_bus reset_bus2
metal_buffer staged_bus3 BUFx4 {gate staged3} {gate staged3}
metal_buffer staged_bus3a OR2x2 {gate staged_bus3} {pin u_config.u_commit_gate.u_cell ENA}
metal_buffer staged_bus3b BUFx4 {gate staged_bus3a} $lane_pin(2)

metal_buffer data_bus1 BUFx4 {qn u_sequencer.bin_q[1]} {qn u_sequencer.bin_q[1]}
staged 1 $lane_pin(1) {gate data_bus1} write_bus1 reset_bus1
committed 1 {gate staged1} commit_bus1

metal_buffer data_bus2 BUFx4 {qn u_sequencer.bin_q[2]} {qn u_sequencer.bin_q[2]}
staged 2 $lane_pin(2) {gate data_bus2} write_bus2 reset_bus
committed 2 {gate staged2} commit_bus2
committed 3 {gate staged_bus3b} commit_bus2

# CFG_ERROR
# Between symbols a write to address 4 no longer sets the flag, so the flag's next value is
# masked there to its hold term: cfg_error and not the clear of a sent status word.
metal_gate error_clear NOR2x1 {A {qn u_status.pending_q} B {pin u_lane0 out_valid}} {qn u_config.cfg_error}
metal_gate error_unheld OR2x2 {A {qn u_config.cfg_error} B {gate error_clear}} {qn u_config.cfg_error}
# The flag lies 350 um east of the decode: its buffer sits at the spare cluster midway, in the
# channel between lanes 0 and 1.
metal_buffer error_bus BUFx4 {gate write_bus} {pin spare_spread0_1 CLK}
metal_gate error_mask NAND2x1 {A {gate error_bus} B {gate error_unheld}} {qn u_config.cfg_error}
metal_gate error_next AND2x2 {A {pin u_config.cfg_error D} B {gate error_mask}} {qn u_config.cfg_error}
metal_connect u_config.cfg_error D {gate error_next}
