include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.sources.toml"]
# Written by make metal-designs from designs/rmc_top.json, with the patched sources and the revision's cases.
design = "build/metal/designs/rmc_top_metal.json"

# The revised top, as make metal-top leaves it, with the revised lanes merged into its GDS. The
# synthesised netlist is that of the patched RTL.
[files]
synth = "build/metal/rmc_top/synth/rmc_top.v"
def = "build/metal/rmc_top/final.def"
gds = "build/metal/rmc_top/final.gds"

[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/rmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/rmc_top.sdc"]

# FROZEN LAYOUT
# The revision starts from the base's routed layout, as DEF because the command's reader takes
# an older database schema than the flow writes. Only wiring may change.
[frozen]
start = "build/rmc_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "The revision changes connections and function by design, so netlist and logic are left out: its function is proved by the equivalence check against the synthesis of the patched RTL. Every cell of the base, spares and fill included, keeps its master, place and orientation."

# The lanes enter as the revised lane's layout and views, the estimator as the base's.
[[macro]]
name = "rmc_lane"
lef = "build/metal/rmc_lane/views/rmc_lane.lef"
gds = "build/metal/rmc_lane/final.gds"
lib = { slow = "build/metal/rmc_lane/views/rmc_lane_slow.lib", typical = "build/metal/rmc_lane/views/rmc_lane_typical.lib", fast = "build/metal/rmc_lane/views/rmc_lane_fast.lib" }

[[macro]]
name = "rmc_estimator"
lef = "build/rmc_estimator/views/rmc_estimator.lef"
gds = "build/rmc_estimator/final.gds"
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

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "rmc_estimator_intake"
text = ["default: state <= ST_IDLE"]
reason = "The tag state has three codes in two bits. Reset sets it to idle and no transition leads to the fourth code."

[[coverage.exclude]]
module = "rmc_estimator_rsqrt"
text = ["default: state <= R_IDLE"]
reason = "The reciprocal root's state has three codes in two bits. Reset sets it to idle and no transition leads to the fourth code."

[[coverage.exclude]]
module = "rmc_estimator_norm"
text = ["raw_re <= flag ? read_re", "raw_im <= flag ? read_im"]
reason = "A solve with every first-write flag clear skips normalization, and otherwise every flag is set. A pass writes all 35 entries, a tag closes only when no pass is in flight, and the flags are cleared only when a tag opens."

[[coverage.exclude]]
module = "rmc_estimator_norm"
text = ["if (!max_q[41])"]
reason = "The maximum is taken over diagonal sums plus lambda << 16, which are never negative. A link gives an open tag the rows of one symbol at most, because the symbol's end follows its rows and ends the link, so a tag sums at most 256 rows of less than 2^29 each and the 40-bit sums never wrap."

[[coverage.exclude]]
module = "rmc_estimator_norm"
text = ["thr_full > 55'd67108864"]
reason = "The threshold is (lambda << 39) >> bitlen(M), and M is at least lambda << 16, so the threshold stays below 2^23 and never reaches the cap of 2^26."

[[coverage.exclude]]
module = "rmc_estimator_norm"
text = ["wide > 66'sh0_01FF_FFFF", "wide < -66'sh0_0200_0000"]
reason = "The Gram sums are exact, so each part of an off-diagonal sum is at most the largest diagonal sum in magnitude. After the shift by bitlen(M) every Gram entry therefore lies within 2^24 of zero, and the 26-bit saturation never acts."
