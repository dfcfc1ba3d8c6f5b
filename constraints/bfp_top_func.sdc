# bfp_top in mode func

# The core clock starts at the PLL output, a pin of the black box.
create_clock -name core_clk -period 888.8 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The decoders and the writer run on this copy of the core clock.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

# reference clock
create_clock -name ref_clk -period 8000 [get_ports ref_clk]
set_clock_uncertainty -setup 240 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# fabric clock
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan is off, so the PLL bypass is deselected.
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free, so that it repairs hold on the shift paths as well.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    # sign-off holds it, and every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}

# The tester parks the shift clock low outside scan, which also takes the bypass arc out.
set_case_analysis 0 [get_ports scan_clk]

source constraints/bfp_common.tcl

# west row stream and verdicts
bfp_port_budget core_clk 355 [get_ports {row_* verdict_*}]
bfp_port_budget core_clk 266.7 [get_ports core_rst_n_out]
source constraints/bfp_top_forward.tcl

# fabric bus
bfp_port_budget fab_clk 500 [get_ports bus_*]

# PLL control
bfp_port_budget ref_clk 3200 [get_ports pll_*]

# scan chains, in their own domains
bfp_port_budget core_clk 266.7 [bfp_bits scan_in 0 19]
bfp_port_budget core_clk 266.7 [bfp_bits scan_out 0 19]
bfp_port_budget fab_clk 300 [bfp_bits scan_in 20 20]
bfp_port_budget fab_clk 300 [bfp_bits scan_out 20 20]
bfp_port_budget ref_clk 2400 [bfp_bits scan_in 21 21]
bfp_port_budget ref_clk 2400 [bfp_bits scan_out 21 21]

# test controls
bfp_port_budget core_clk 266.7 [get_ports {scan_mode scan_en}]

# Sign-off holds scan_en at 0 here, and in mode scan it only has to settle within the 10 ns shift
# period. The flow keeps it free for hold repair on the shift paths, and bounds it by the shift
# period into flops of all three clocks, so that it neither steers setup repair nor counts as a
# crossing between asynchronous clocks.
if {!([info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE])} {
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# asynchronous inputs
set core_clock core_clk
source constraints/bfp_top_async.tcl
