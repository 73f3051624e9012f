# Miter of two cut netlists (scripts/eco_cut.py), one output a point: the point's equality.
# Each cell of the kit is read with its logic from Liberty; the macros are already cut away.
yosys -import
foreach lib $::env(MITER_LIBS) {
  read_liberty -ignore_miss_func $lib
}
read_verilog $::env(MITER_GOLDEN)
yosys rename $::env(MITER_TOP) golden
read_verilog $::env(MITER_CANDIDATE)
yosys rename $::env(MITER_TOP) candidate
hierarchy -check
# Flattened before the miter, so that constant points keep their outputs.
flatten -noscopeinfo golden candidate
miter -equiv -make_outcmp golden candidate miter
hierarchy -top miter
flatten -noscopeinfo
yosys delete -port miter/trigger
techmap
aigmap
opt_clean
write_aiger -map $::env(MITER_MAP) $::env(MITER_AIG)
