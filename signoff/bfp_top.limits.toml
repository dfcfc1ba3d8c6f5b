# Ditchling-BFP top: limits from the specification
kind = "block"
kit = "asap7"

# planned 16,000 cells at the top, held at twice that
cells = 32000

# top share of the 2.5% static IR budget
[limits]
ir_drop_pct = 1.5

# top signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# row stream and verdicts, west edge
[[timing.port]]
name = ["row_*", "verdict_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# fabric bus, north in and south out
[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# PLL control, 40% of the reference period
[[timing.port]]
name = ["pll_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port, and drive and load for all
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload, two rows a cycle
[[goal]]
figure = "bench_rows_per_cycle"
min = 2.0

# outline at 52% lane starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 110200
