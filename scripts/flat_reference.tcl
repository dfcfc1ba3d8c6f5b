# The registers that the top's own port budgets count from, one mode and one corner a session.
#
# The top's constraints put each port budget at the register whose clock arrival lies nearest
# the mean arrival of its clock (at_mean_arrival, called by bfp_port_budget). Read with the
# lanes as netlists, that mean takes in the lanes' registers too, and the register chosen can lie
# inside a lane copy: on build 5 it was u_lane_se/g_context[10].u_context.remaining[3] for
# scan_clk, 10.4 ps earlier than the top's own choice (runs/bfp_top_build_5.rst). The budgets
# are the top's, and the chip sees them as the top defines them, so this session reads the top
# as its own timing does, with the lanes as their Liberty views, and prints the registers chosen.
# flat_timing.tcl then counts the same budgets from the same registers.

set mode $::env(FLAT_MODE)

proc reference_fail {reason} {
    puts "FLAT REFERENCE FAIL $reason"
    exit 1
}

foreach library [concat $::env(FLAT_LIBERTY) $::env(FLAT_LANE_LIBERTY)] {
    if {![read_liberty $library]} {
        reference_fail "liberty $library was not read"
    }
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design bfp_top]} {
    reference_fail "bfp_top did not link"
}
foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || [get_property $instance is_hierarchical]
        || [get_property $instance liberty_cell] eq "NULL"} {
        reference_fail "$lane is not linked to the lane's Liberty view"
    }
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    if {![read_spef $::env(FLAT_TOP_SPEF)]} {
        reference_fail "top SPEF $::env(FLAT_TOP_SPEF) was not read"
    }
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    reference_fail "the constraints chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set comma [string first , $key]
    set clock [string range $key 0 [expr {$comma - 1}]]
    set pin [string range $key [expr {$comma + 1}] end]
    # a pin of a lane copy's own register (u_lane_se/...); the top's lane port registers
    # (u_lane_port_se.lane_cfg_data[54], the ff_func choice of release 1.1's first build) are the
    # top's own, and the plain prefix u_lane_* took them for lane registers
    if {[regexp {^u_lane_(nw|ne|sw|se)/} $pin]} {
        reference_fail "the register chosen for $clock lies inside a lane: $pin"
    }
    puts "FLAT REFERENCE $clock $pin"
}
puts "FLAT REFERENCE DONE"
