include = ["signoff/rmc_lane.limits.toml", "signoff/rmc_lane.sources.toml"]
# Written by make metal-designs from designs/rmc_lane.json, with the patched sources and the revision's cases.
design = "build/metal/designs/rmc_lane_metal.json"

# The revised lane, as make metal-lane leaves it. The synthesised netlist is that of the patched RTL.
[files]
synth = "build/metal/rmc_lane/synth/rmc_lane.v"
def = "build/metal/rmc_lane/final.def"
gds = "build/metal/rmc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/rmc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/rmc_lane.sdc"]

# FROZEN LAYOUT
# The revision starts from the base's routed layout, as DEF because the command's reader takes
# an older database schema than the flow writes. Only wiring may change.
[frozen]
start = "build/rmc_lane/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "The revision changes connections and function by design, so netlist and logic are left out: its function is proved by the equivalence check against the synthesis of the patched RTL. Every cell of the base, spares and fill included, keeps its master, place and orientation."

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

# LANE BENCHES
# A symbol with its enable off queues no rows and ends with rows_queued 0 and enable_off set,
# which no top port shows: this bench drives the revised lane alone and checks every row and
# end on its row link. metal/lane_tb.patch adds it to the patched copy.
[[extra_bench]]
top = "rmc_lane_enable_tb"
files = ["build/metal/src/tests/lane_enable/rmc_lane_enable_tb.sv"]
plusargs = ["+test=enable_rows"]        # names the run; the bench reads no plusarg but the period

# The base lane's row-link and clock benches, on the patched copy.
[[extra_bench]]
top = "rmc_lane_rows_tb"
files = ["build/metal/src/tests/lane_rows/rmc_lane_rows_tb.sv"]
plusargs = ["+test=queue_full_ends"]

[[extra_bench]]
top = "rmc_lane_clock_tb"
files = ["build/metal/src/tests/lane_clock/rmc_lane_clock_tb.sv"]
plusargs = ["+test=bank_clocks"]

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
