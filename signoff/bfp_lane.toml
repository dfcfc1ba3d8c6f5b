# Probe lane partition: implementation settings
include = "signoff/bfp_lane.limits.toml"
design = "designs/bfp_lane.json"

[files]
synth = "build/bfp_lane/results/asap7/bfp_lane/base/1_2_yosys.v"
odb = "build/bfp_lane/results/asap7/bfp_lane/base/6_final.odb"
gds = "build/bfp_lane/results/asap7/bfp_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfp_lane_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/bfp_lane_scan.sdc"]

[[macro]]
name = "fakeram_256x64"

# the PLL is in the top's bench only
[[macro]]
name = "bfp_pll"
model = ["views/bfp_pll_model.sv"]

# lane port budgets, half the period each way, set by the lane's pin registers
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; the RTL has the scan ports with scan_out tied low"

# The lane has no test-mode logic of its own: its clock gates take scan_en, and its flops have
# no asynchronous reset to bypass. scan_mode is a port so that the lane's test ports follow the
# top's, where it selects the PLL bypass.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test-mode port kept for the chip's scan plan; the lane has no test-mode logic that reads it"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls, constant for the whole of a test mode"

[power]
workload = "test=workload"
