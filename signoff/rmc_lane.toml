include = ["signoff/rmc_lane.limits.toml", "signoff/rmc_lane.sources.toml"]
design = "designs/rmc_lane.json"

# The routed layout, as make route-rmc_lane and gds-rmc_lane leave it.
[files]
synth = "build/rmc_lane/synth/rmc_lane.v"
def = "build/rmc_lane/final.def"
gds = "build/rmc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_lane.sdc"]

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

# The top's station takes rows as fast as the lane gives them, so no end of symbol in the
# top's bench finds the row queue full, and losing such an end (mutant 109 of release 1.2's
# draw) changes no top port. This bench drives the lane alone with its row link held back and
# checks that every symbol's end comes out and counts its rows.
[[extra_bench]]
top = "rmc_lane_rows_tb"
files = ["tests/lane_rows/rmc_lane_rows_tb.sv"]
plusargs = ["+test=queue_full_ends"]    # names the run; the bench reads no plusarg but the period

# A buffer bank's clock gate that also opens in every read of its half (mutant 6 of release
# 1.2's draw) changes no output word, so no port shows it. This bench drives the lane alone
# through writes and reads of both halves and checks every bank's macro clock in every cycle.
[[extra_bench]]
top = "rmc_lane_clock_tb"
files = ["tests/lane_clock/rmc_lane_clock_tb.sv"]
plusargs = ["+test=bank_clocks"]        # names the run; the read window is the default 7 bins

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
