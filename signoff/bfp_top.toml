# Ditchling-BFP top: implementation settings
include = "signoff/bfp_top.limits.toml"
design = "design.json"

# the routed lane's views; the early run takes the placed lane's with -D lane_views=...
[vars]
lane_views = "build/bfp_lane/views"

[files]
synth = "build/bfp_top/results/asap7/bfp_top/base/1_2_yosys.v"
odb = "build/bfp_top/results/asap7/bfp_top/base/6_final.odb"
gds = "build/bfp_top/results/asap7/bfp_top/base/6_final.gds"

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
# The PLL lock also gates the core's release as it comes (bfp_top_reset), so that a lock loss
# holds the core reset before any clock edge. What it reaches through that gate is listed here.
[[crossing]]
scheme = "other"
from = ["u_pll/lock"]
to = ["u_reset.stretch", "u_reset.core_reset", "u_lane_port_*.lane_rst_n", "u_west_io.core_rst_n_out", "u_west_io.row_ready", "u_west_io.verdict_credit", "u_west_io.held"]
modes = ["func"]
reason = "the unsynchronized PLL lock gates the release hold into the registers that take the core reset; each takes a lock loss on the first or second core edge after it, since the PLL keeps the lock low for at least three core periods and its clock running for eight edges (PLL integration, section Lock, reset and scan), and the release waits for the lock through its bfp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ref_rst_n", "fab_rst_n", "u_pll/lock"]
modes = ["func"]
reason = "outside resets and the PLL lock, each into the first stage of a two-flop bfp_sync in the domain that uses it"

# Mode scan has no entry of its own: sign-off searches no crossing in a mode that only shifts
# the chains, and an entry for it matched nothing (top sign-off run 1, runs/bfp_top_signoff_1.rst).

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls, constant for the whole of a test mode"

[power]
workload = "test=workload"
