# ROW GATING
# A symbol whose enable is off queues no rows and counts none as dropped. The window's row
# test reads state_valid only, so the register's complement is widened by the symbol's
# enable-off flag: rows_idle is the complement of state_valid and not enable_off.
metal_gate enable_off INVx1 {A {qn u_rows.context_enable_off}}
metal_gate rows_idle OR2x2 {A {qn u_rows.state_valid} B {gate enable_off}}
metal_move_loads {qn u_rows.state_valid} {gate rows_idle}
