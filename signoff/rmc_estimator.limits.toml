kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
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
min = 11099
max = 11100

# Power on the workload at the signed-off period: at most 12.0 mW, against 17.24 mW in release 1.1
# (4.0 mW stated for the register files, about 11.4 mW of their clock pins in their Liberty, the rest cells)
[[goal]]
figure = "power_mw"
max = 12.0

# The standard cells' share, recorded at every run
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
