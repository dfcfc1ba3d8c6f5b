# Forwarded core clock against the west port registers

# The decoders and the writer take core_clk_out, while the west budgets count from the mean
# clock arrival at our port registers. We hold the rising edge at the cell that drives the pin
# to that mean plus or minus 30 ps. The pin itself is a clock source, where the timer ends no
# path. With several corners in one session the window is the overlap of the corners' windows.
lassign [::clock_arrival::measure core_clk] name pins means
set late 1e9
set early -1e9
dict for {corner seconds} $means {
    set arrival [sta::time_sta_ui $seconds]
    set late [expr {min($late, $arrival + 30)}]
    set early [expr {max($early, $arrival - 30)}]
}
if {![dict size $means]} {
    set late 30
    set early -30
}
set forward_driver [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]

# The window applies once the clock tree is built and the pin has its own buffer. Before the
# tree the window would be measured on an ideal, unbuffered net of some 1,600 sinks, and on a
# synthesized netlist the PLL output drives the pin straight, so there is no path to hold.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built && [get_full_name $forward_driver] ne "u_pll/clk_out"} {
    # forwarded clock no later than the port registers' mean plus 30 ps
    set_max_delay $late -rise_to $forward_driver
    # and no earlier than that mean minus 30 ps
    set_min_delay $early -rise_to $forward_driver
}
