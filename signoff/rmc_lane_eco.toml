include = ["signoff/rmc_lane.limits.toml", "signoff/rmc_lane.sources.toml"]
# Written by make eco-designs from designs/rmc_lane.json, with the patched sources and the ECO's cases.
design = "build/eco/designs/rmc_lane_eco.json"

# The patched lane, as make eco-lane leaves it. The synthesised netlist is that of the patched RTL.
[files]
synth = "build/eco/rmc_lane/synth/rmc_lane.v"
def = "build/eco/rmc_lane/final.def"
gds = "build/eco/rmc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/rmc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rmc_lane.sdc"]

# FROZEN LAYOUT
# The ECO starts from the signed-off lane's routed layout, as DEF because the command's reader
# takes an older database schema than the flow writes.
[frozen]
start = "build/rmc_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*_", "rebuffer*", "hold*", "remap*", "clkbuf_0__04766_", "u_rows.g_held[0].*"]
reason = "The patch removes the cells of the cones that the widened rule replaces: synthesised gates, the repair buffers on them, the clock buffer of a removed gate, and held slot 0 of the row builder with its registers and clock gate, since the patched RTL holds its slots from 1. No other cell of the start is moved or removed (cells_moved is 0, and the stage's own record fails on a frozen cell moved by one site)."

# BENCH GOALS
# The goals of the top's limits on the bench figures, which the lane's bench measures too.
[[goal]]
figure = "bench_bin_interval_cycles"
max = 4

[[goal]]
figure = "bench_first_bin_latency_cycles"
max = 7000

[[goal]]
figure = "bench_symbol_drain_cycles"
max = 37946

# Port budgets (Port budgets, Functional mode): every port is a register-to-register crossing of the top,
# of which the partition keeps 274 ps in func.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.639]
output_ns = [-0.05, 0.639]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.05, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lib = { slow = "build/sram_views/fakeram_256x128_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
lib = { slow = "build/sram_views/fakeram7_64x256_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "build/sram_views/fakeram7_64x256_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The estimator's store, which the top's bench needs around the lane.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Slot 4 of a row is the edge bin's, which the mask always leaves out, so the lane drives
# those 32 bits as constant zeros and the stations and the estimator keep no register for them
# (Specification, Observation rows).
[[allow]]
what = "constant_output"
names = ["row_data[128]", "row_data[129]", "row_data[130]", "row_data[131]", "row_data[132]", "row_data[133]", "row_data[134]", "row_data[135]", "row_data[136]", "row_data[137]", "row_data[138]", "row_data[139]", "row_data[140]", "row_data[141]", "row_data[142]", "row_data[143]", "row_data[144]", "row_data[145]", "row_data[146]", "row_data[147]", "row_data[148]", "row_data[149]", "row_data[150]", "row_data[151]", "row_data[152]", "row_data[153]", "row_data[154]", "row_data[155]", "row_data[156]", "row_data[157]", "row_data[158]", "row_data[159]"]
reason = "row slot 4 holds the edge bin, which the mask excludes, so its 32 bits are zero by definition"
