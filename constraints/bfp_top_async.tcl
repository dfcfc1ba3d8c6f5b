# Asynchronous inputs of bfp_top

# Each asynchronous input meets only the first stage of a synchronizer, which absorbs any phase. We
# give each reset the port budget of the clock that samples it, bound the wire to one period of
# that clock and drop the hold check. The budget counts from the mean register arrival, which
# the bound must therefore add: after the tree the core clock arrives some 570 ps late, and a
# bare one-period bound left the reset wire under 50 ps.
# Latest of the per-corner mean register arrivals, 0 before the tree. mean_clock_arrival wants
# one corner named when several are loaded, as in the flow.
proc bfp_latest_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {corner time} $means {
        set latest [expr {max($latest, $time)}]
    }
    return [sta::time_sta_ui $latest]
}

set core_period [get_property [get_clocks $core_clock] period]
set ref_period [get_property [get_clocks ref_clk] period]
set fab_period [get_property [get_clocks fab_clk] period]

# core reset into its synchronizer
bfp_port_budget $core_clock [expr {0.3 * $core_period}] [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {[bfp_latest_mean_arrival $core_clock] + 1.3 * $core_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reference reset into its synchronizer
bfp_port_budget ref_clk [expr {0.3 * $ref_period}] [get_ports ref_rst_n]
set_max_delay -ignore_clock_latency [expr {[bfp_latest_mean_arrival ref_clk] + 1.3 * $ref_period}] -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n]

# fabric reset into its synchronizer
bfp_port_budget fab_clk [expr {0.3 * $fab_period}] [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency [expr {[bfp_latest_mean_arrival fab_clk] + 1.3 * $fab_period}] -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# PLL lock into both domains
# In the core domain the lock also gates the release in bfp_top_reset as it comes, so the core
# bound also holds its paths through that gate to the registers that take the core reset.
# The PLL Liberty has no arc on lock, so the timer warns that the pin is no valid start point,
# yet it starts an unclocked path there and applies these bounds to it. Sign-off takes a black
# box's asynchronous pin only in this form.
set_max_delay -ignore_clock_latency $core_period -from [get_pins u_pll/lock] -to [get_clocks $core_clock]
set_max_delay -ignore_clock_latency $ref_period -from [get_pins u_pll/lock] -to [get_clocks ref_clk]
set_false_path -hold -from [get_pins u_pll/lock]
