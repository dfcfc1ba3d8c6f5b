# Probe lane partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 22,000 cells, held at twice that
cells = 44000

# lane share of the 2.5% static IR budget
[limits]
ir_drop_pct = 1.0

# lanes use M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each SRAM counts at 2.5 mW
[power.macro_mw]
fakeram_256x64 = 2.5

# core clock, 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 17110
