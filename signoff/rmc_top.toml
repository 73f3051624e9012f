include = "signoff/rmc_top.limits.toml"
design = "designs/rmc_top.json"

# The placed database until the top is routed.
[files]
synth = "build/rmc_top/synth/rmc_top.v"
def = "build/rmc_top/place.def"

[[mode]]
name = "func"
sdc = ["constraints/rmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_top.sdc"]

# Partitions enter as the views of their placed databases until they are routed.
[[macro]]
name = "rmc_lane"
lef = "build/rmc_lane/views/rmc_lane.lef"
lib = { slow = "build/rmc_lane/views/rmc_lane_slow.lib", typical = "build/rmc_lane/views/rmc_lane_typical.lib", fast = "build/rmc_lane/views/rmc_lane_fast.lib" }

[[macro]]
name = "rmc_estimator"
lef = "build/rmc_estimator/views/rmc_estimator.lef"
lib = { slow = "build/rmc_estimator/views/rmc_estimator_slow.lib", typical = "build/rmc_estimator/views/rmc_estimator_typical.lib", fast = "build/rmc_estimator/views/rmc_estimator_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
