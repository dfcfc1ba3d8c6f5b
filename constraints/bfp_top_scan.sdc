# bfp_top in mode scan

# The tester's shift clock reaches the core domain through the PLL bypass.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# forwarded shift clock
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

# The tester drives the reference and fabric clocks at the shift rate.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Shift: the PLL passes scan_clk through, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/bfp_common.tcl

# core domain ports and chains 0 to 19
bfp_port_budget scan_clk 3000 [get_ports {row_* verdict_* core_rst_n_out}]
bfp_port_budget scan_clk 3000 [bfp_bits scan_in 0 19]
bfp_port_budget scan_clk 3000 [bfp_bits scan_out 0 19]

# fabric bus and chain 20
bfp_port_budget fab_clk 3000 [get_ports bus_*]
bfp_port_budget fab_clk 3000 [bfp_bits scan_in 20 20]
bfp_port_budget fab_clk 3000 [bfp_bits scan_out 20 20]

# PLL control and chain 21
bfp_port_budget ref_clk 3000 [get_ports pll_*]
bfp_port_budget ref_clk 3000 [bfp_bits scan_in 21 21]
bfp_port_budget ref_clk 3000 [bfp_bits scan_out 21 21]

# asynchronous inputs
set core_clock scan_clk
source constraints/bfp_top_async.tcl
