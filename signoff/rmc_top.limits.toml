kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_bin_interval_cycles"
max = 4

[[goal]]
figure = "bench_first_bin_latency_cycles"
max = 7000

[[goal]]
figure = "bench_symbol_drain_cycles"
max = 37946

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 175749
max = 175750

# Power of the whole block, each partition counted at its own run: four lanes at 45.0 mW, the
# estimator at 12.0 mW and the top's own cells at 3.0 mW give at most 195.0 mW, against 280.83 mW
# in release 1.1
[[goal]]
figure = "power_mw"
max = 195.0

# The top's own cells, partitions left out: at most 3.0 mW (at most 2.91 mW in release 1.1)
[[goal]]
figure = "top_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.0
