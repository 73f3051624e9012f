include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.sources.toml"]
# Written by make eco-designs from designs/rmc_top.json, with the patched sources and the ECO's cases.
design = "build/eco/designs/rmc_top_eco.json"

# The frozen top's netlist and routed layout, and its GDS merged with the patched lanes by
# make eco-top-gds.
[files]
synth = "build/rmc_top/synth/rmc_top.v"
def = "build/rmc_top/final.def"
gds = "build/eco/rmc_top/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/rmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rmc_top.sdc"]

# FROZEN LAYOUT
# Only the lanes' insides change, so all of the top's own design is kept. The start is the
# DEF because the command's reader takes an older database schema than the flow writes.
[frozen]
start = "build/rmc_top/final.def"
keep = ["pins", "pin_order", "outline", "netlist", "placement", "clock_tree"]

# The lanes enter as the patched lane's layout and views, the estimator as its frozen ones.
[[macro]]
name = "rmc_lane"
lef = "build/eco/rmc_lane/views/rmc_lane.lef"
gds = "build/eco/rmc_lane/final.gds"
lib = { slow = "build/eco/rmc_lane/views/rmc_lane_slow.lib", typical = "build/eco/rmc_lane/views/rmc_lane_typical.lib", fast = "build/eco/rmc_lane/views/rmc_lane_fast.lib" }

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
