# bfp_lane in mode scan

# shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The SRAM has only a typical view, so it is derated twice as hard.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source constraints/bfp_common.tcl

# every functional port and the chains, half the period each way
bfp_port_budget scan_clk 5000 [get_ports {rst_n row_* result_* cfg_* order_* scan_in* scan_out*}]
