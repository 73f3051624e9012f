kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
# Power is read in functional mode at the typical corner, on the workload run, over its whole length
mode = "func"
corner = "TT"
workload = "test=workload"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 32199
max = 32200

# Power on the workload at the signed-off period: at most 45.0 mW, against 65.17 mW in release 1.1
# (35.0 mW stated for the SRAMs, about 25.7 mW of SRAM clock pins in their Liberty, the rest cells)
[[goal]]
figure = "power_mw"
max = 45.0

# The standard cells' share, recorded at every run
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
