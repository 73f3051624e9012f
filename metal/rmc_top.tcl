# Registers give their complement only (SDFHx1 has QN), so most terms below come inverted.

# ADDRESS 4 BETWEEN SYMBOLS
# A type-3 word on antenna 0, outside a symbol, not a start, to address 4 (word[29:26] = 0100).
metal_gate config_word NOR3x1 {A {qn u_sequencer.valid_q[0]} B {qn u_sequencer.bin_q[31]} C {qn u_sequencer.bin_q[30]}}
metal_gate not_between NAND3x1 {A {qn u_config.inside_q} B {qn u_sequencer.sos_q[0]} C {qn u_sequencer.bin_q[29]}}
metal_gate not_low_bits NAND3x1 {A {qn u_sequencer.bin_q[27]} B {qn u_sequencer.bin_q[26]} C {gate config_word}}
metal_gate disable_write NOR3x1 {A {gate not_between} B {gate not_low_bits} C {qn u_sequencer.bin_q[28]}}
metal_gate disable_hold INVx1 {A {gate disable_write}}
metal_gate reset_n INVx1 {A {qn u_reset.reset_n}}

# STAGED AND COMMITTED LANE_DISABLE
# Staged: reset 0, written from data[3:0]. Committed: loaded when a tag opens, from the staged
# value before this cycle's write, as the commit gate's registers are.
metal_gate commit_hold INVx1 {A {pin u_config.u_commit_gate.u_cell ENA}}
foreach lane {0 1 2 3} {
  metal_register staged$lane {qn u_config.enable_q}
  metal_register committed$lane [list pin u_lane$lane cfg_enable]
}
foreach lane {0 1 2 3} {
  metal_gate staged_next$lane OAI22x1 [list A1 {gate disable_hold} A2 [list qn u_sequencer.bin_q\[$lane\]] \
    B1 {gate disable_write} B2 [list gate staged$lane]] [list gate staged$lane]
  metal_gate staged_d$lane AND2x2 [list A {gate reset_n} B [list gate staged_next$lane]] [list gate staged$lane]
  metal_d staged$lane [list gate staged_d$lane]
  metal_gate committed_d$lane OAI22x1 [list A1 {gate commit_hold} A2 [list gate staged$lane] \
    B1 {pin u_config.u_commit_gate.u_cell ENA} B2 [list gate committed$lane]] [list pin u_lane$lane cfg_enable]
  metal_d committed$lane [list gate committed_d$lane]
}

# LANE ENABLES
# Lane n runs with enable and not lane_disable[n]; the committed register's complement is the
# second term.
foreach lane {0 1 2 3} {
  metal_gate lane_on$lane AND2x2 [list A [list pin u_lane$lane cfg_enable] B [list gate committed$lane]] \
    [list pin u_lane$lane cfg_enable]
  metal_connect u_lane$lane cfg_enable [list gate lane_on$lane]
}

# CFG_ERROR
# Between symbols a write to address 4 no longer sets the flag, so the flag's next value is
# masked there to its hold term: cfg_error and not the clear of a sent status word.
metal_gate error_clear NOR2x1 {A {qn u_status.pending_q} B {pin u_lane0 out_valid}} {qn u_config.cfg_error}
metal_gate error_unheld OR2x2 {A {qn u_config.cfg_error} B {gate error_clear}} {qn u_config.cfg_error}
metal_gate error_mask NAND2x1 {A {gate disable_write} B {gate error_unheld}} {qn u_config.cfg_error}
metal_gate error_next AND2x2 {A {pin u_config.cfg_error D} B {gate error_mask}} {qn u_config.cfg_error}
metal_connect u_config.cfg_error D {gate error_next}
