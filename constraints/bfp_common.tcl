# Derates, drivers, loads and port budgets shared by both levels

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# A budget of DELAY before the mean clock arrival at our port registers, and none after.
proc bfp_port_budget {clock delay ports} {
    set reference [at_mean_arrival $clock]
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# The bits FIRST to LAST of a port bus.
proc bfp_bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "${bus}\[$bit\]"
    }
    return [get_ports $names]
}
