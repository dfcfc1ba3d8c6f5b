# bfp_lane in mode func

# core clock
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in the lane's test logic.
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free, so that it repairs hold on the shift paths as well.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    # sign-off holds it, so scan flops and clock gates follow their functional inputs
    set_case_analysis 0 [get_ports scan_en]
}

# The SRAM has only a typical view, so it is derated twice as hard.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source constraints/bfp_common.tcl

# every functional port and the chains, half the period each way
bfp_port_budget core_clk 444.4 [get_ports {rst_n row_* result_* cfg_* order_* scan_in* scan_out*}]

# test controls, so the flow times scan_en into the scan flops and clock gates
bfp_port_budget core_clk 444.4 [get_ports {scan_en scan_mode}]

# The flow keeps scan_en for hold repair only. Its setup matters in mode scan alone, at the
# 10 ns shift period, and sign-off holds it at 0 in this mode.
if {!([info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE])} {
    set_false_path -setup -from [get_ports scan_en]
}
