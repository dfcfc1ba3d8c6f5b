# Ditchling-BFP top, release 1.3: T resets to 48, on the patched copy and the frozen layout
include = "signoff/bfp_top.limits.toml"
name = "bfp_top-eco"
design = "$source/design.json"

# make eco-source writes the copy; make eco-bench-on-base passes its own with -D source=...
# -D results=build/bfp_top/results/asap7/bfp_top/base judges the base's netlists and layout instead
[vars]
source = "build/eco/source"
lane_views = "build/bfp_lane/views"
results = "build/eco/bfp_top/results/asap7/bfp_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# the routed top of the frozen sources
[frozen]
start = "build/bfp_top/results/asap7/bfp_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.3 changes only the reset value of the disable threshold T, in metal and via layers on spare cells, so the ports, pins, outline, the cells of the base layers and the M8 and M9 supply mesh of the routed top stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/bfp_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/bfp_top_scan.sdc"]

# SRAMs inside the lanes
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bfp_pll"
lef = "views/bfp_pll.lef"
lib = { slow = "views/bfp_pll_ss.lib", typical = "views/bfp_pll_tt.lib", fast = "views/bfp_pll_ff.lib" }
model = ["views/bfp_pll_model.sv"]

# hardened lane, four copies
[[macro]]
name = "bfp_lane"
lef = "$lane_views/bfp_lane.lef"
gds = "build/bfp_lane/results/asap7/bfp_lane/base/6_final.gds"
lib = { slow = "$lane_views/bfp_lane_ss.lib", typical = "$lane_views/bfp_lane_tt.lib", fast = "$lane_views/bfp_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; the RTL has the scan ports with scan_out tied low"

# Ditchling-BFP interface, section Row beat format, reserves row_data[287:264]: they must be
# 0 and the design ignores them.
[[allow]]
what = "unread_input"
names = ["row_data[264]", "row_data[265]", "row_data[266]", "row_data[267]", "row_data[268]", "row_data[269]", "row_data[270]", "row_data[271]", "row_data[272]", "row_data[273]", "row_data[274]", "row_data[275]", "row_data[276]", "row_data[277]", "row_data[278]", "row_data[279]", "row_data[280]", "row_data[281]", "row_data[282]", "row_data[283]", "row_data[284]", "row_data[285]", "row_data[286]", "row_data[287]"]
reason = "reserved bits of the row stream, which must be 0 and which the design ignores"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ref_rst_n", "fab_rst_n", "u_pll/lock"]
modes = ["func"]
reason = "outside resets and the PLL lock, each into the first stage of a two-flop bfp_sync in the domain that uses it"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls, constant for the whole of a test mode"

[power]
workload = "test=workload"
