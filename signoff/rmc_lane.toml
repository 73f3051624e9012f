include = "signoff/rmc_lane.limits.toml"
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

# Port budgets (doc/budgets.rst): every port is a register-to-register crossing of the top,
# of which the partition keeps 274 ps in func.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.639]
output_ns = [0.0, 0.639]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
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
