include = ["signoff/rmc_estimator.limits.toml", "signoff/rmc_estimator.sources.toml"]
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
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/sram_views/fakeregfile_128x64_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The lanes' memories, which the top's bench needs around the estimator.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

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

# Slot 4 of a row is the edge bin's, which the mask always leaves out, so the lanes send
# those 32 bits as constant zeros and the estimator reads none of them (Specification,
# Observation rows).
[[allow]]
what = "unread_input"
names = ["row0_data[128]", "row0_data[129]", "row0_data[130]", "row0_data[131]", "row0_data[132]", "row0_data[133]", "row0_data[134]", "row0_data[135]", "row0_data[136]", "row0_data[137]", "row0_data[138]", "row0_data[139]", "row0_data[140]", "row0_data[141]", "row0_data[142]", "row0_data[143]", "row0_data[144]", "row0_data[145]", "row0_data[146]", "row0_data[147]", "row0_data[148]", "row0_data[149]", "row0_data[150]", "row0_data[151]", "row0_data[152]", "row0_data[153]", "row0_data[154]", "row0_data[155]", "row0_data[156]", "row0_data[157]", "row0_data[158]", "row0_data[159]", "row1_data[128]", "row1_data[129]", "row1_data[130]", "row1_data[131]", "row1_data[132]", "row1_data[133]", "row1_data[134]", "row1_data[135]", "row1_data[136]", "row1_data[137]", "row1_data[138]", "row1_data[139]", "row1_data[140]", "row1_data[141]", "row1_data[142]", "row1_data[143]", "row1_data[144]", "row1_data[145]", "row1_data[146]", "row1_data[147]", "row1_data[148]", "row1_data[149]", "row1_data[150]", "row1_data[151]", "row1_data[152]", "row1_data[153]", "row1_data[154]", "row1_data[155]", "row1_data[156]", "row1_data[157]", "row1_data[158]", "row1_data[159]", "row2_data[128]", "row2_data[129]", "row2_data[130]", "row2_data[131]", "row2_data[132]", "row2_data[133]", "row2_data[134]", "row2_data[135]", "row2_data[136]", "row2_data[137]", "row2_data[138]", "row2_data[139]", "row2_data[140]", "row2_data[141]", "row2_data[142]", "row2_data[143]", "row2_data[144]", "row2_data[145]", "row2_data[146]", "row2_data[147]", "row2_data[148]", "row2_data[149]", "row2_data[150]", "row2_data[151]", "row2_data[152]", "row2_data[153]", "row2_data[154]", "row2_data[155]", "row2_data[156]", "row2_data[157]", "row2_data[158]", "row2_data[159]", "row3_data[128]", "row3_data[129]", "row3_data[130]", "row3_data[131]", "row3_data[132]", "row3_data[133]", "row3_data[134]", "row3_data[135]", "row3_data[136]", "row3_data[137]", "row3_data[138]", "row3_data[139]", "row3_data[140]", "row3_data[141]", "row3_data[142]", "row3_data[143]", "row3_data[144]", "row3_data[145]", "row3_data[146]", "row3_data[147]", "row3_data[148]", "row3_data[149]", "row3_data[150]", "row3_data[151]", "row3_data[152]", "row3_data[153]", "row3_data[154]", "row3_data[155]", "row3_data[156]", "row3_data[157]", "row3_data[158]", "row3_data[159]"]
reason = "row slot 4 holds the edge bin, which the mask excludes, so its 32 bits are zero by definition and are not read"
