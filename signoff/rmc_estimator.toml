include = "signoff/rmc_estimator.limits.toml"
design = "designs/rmc_estimator.json"

# The routed layout, as make route-rmc_estimator and gds-rmc_estimator leave it.
[files]
synth = "build/rmc_estimator/synth/rmc_estimator.v"
def = "build/rmc_estimator/final.def"
gds = "build/rmc_estimator/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmc_estimator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_estimator.sdc"]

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
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/sram_views/fakeregfile_128x64_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
