# Asynchronous inputs of bfp_top

# Each asynchronous input meets only the first stage of a bfp_sync, which absorbs any phase. We
# bound the wire to one period of the capturing clock and drop the hold check.
set core_period [get_property [get_clocks $core_clock] period]
set ref_period [get_property [get_clocks ref_clk] period]
set fab_period [get_property [get_clocks fab_clk] period]

# core reset into its synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reference reset into its synchronizer
set_max_delay -ignore_clock_latency $ref_period -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n]

# fabric reset into its synchronizer
set_max_delay -ignore_clock_latency $fab_period -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# PLL lock into both domains
set_max_delay -ignore_clock_latency $core_period -from [get_pins u_pll/lock] -to [get_clocks $core_clock]
set_max_delay -ignore_clock_latency $ref_period -from [get_pins u_pll/lock] -to [get_clocks ref_clk]
set_false_path -hold -from [get_pins u_pll/lock]
