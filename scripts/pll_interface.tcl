# PLL interface of the routed top at one corner, written as figures for scripts/pll_interface.py

set out $::env(PLL_IF_OUT)
file mkdir $out
set figures [open $out/figures.txt w]

# Every failure ends the session with its reason, which the driver prints.
proc interface_fail {reason} {
    puts "PLL INTERFACE FAIL $reason"
    exit 1
}

proc figure {args} {
    puts $::figures [join $args " "]
    flush $::figures
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# libraries of the corner, the routed top and its parasitics
foreach library $::env(PLL_IF_LIBERTY) {
    if {![file exists $library] || ![read_liberty $library]} {
        interface_fail "liberty $library was not read"
    }
}
if {![file exists $::env(PLL_IF_NETLIST)]} {
    interface_fail "missing netlist $::env(PLL_IF_NETLIST)"
}
read_verilog $::env(PLL_IF_NETLIST)
if {![link_design bfp_top]} {
    interface_fail "bfp_top did not link"
}
foreach instance {u_pll u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell liberty_cell] eq ""} {
        interface_fail "$instance has no Liberty view"
    }
}
if {![file exists $::env(PLL_IF_SPEF)]} {
    interface_fail "missing parasitics $::env(PLL_IF_SPEF)"
}
if {![read_spef $::env(PLL_IF_SPEF)]} {
    interface_fail "parasitics $::env(PLL_IF_SPEF) were not read"
}

# mode func as sign-off reads it
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
cd $::env(PLL_IF_ROOT)
read_sdc $::env(PLL_IF_SDC)
set_propagated_clock [all_clocks]
figure period ref_clk [get_property [get_clocks ref_clk] period]

# A net that this check times must carry wire capacitance from the parasitics. The standalone
# timer crashed on report_parasitic_annotation with this design, so each net is read alone.
proc wire_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 3 $net
    set text [sta::redirect_string_end]
    if {[regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
        return $capacitance
    }
    return 0
}

proc annotated {net name} {
    if {$net eq "" || [wire_capacitance [get_full_name $net]] <= 0} {
        figure unannotated $name
    }
}

proc path_report {args} {
    sta::redirect_string_begin
    report_checks {*}$args -digits 2 -format full
    return [sta::redirect_string_end]
}

proc report_line {report label} {
    if {[regexp -line "^${label}: (\\S+)" $report -> name]} {
        return $name
    }
    return none
}

# control pins against the PLL's window on ref_clk
set control {enable bandwidth[0] bandwidth[1] trim[0] trim[1] trim[2] trim[3]}
foreach name $control {
    set pin [get_pins u_pll/$name]
    annotated [get_nets -quiet -of_objects $pin] u_pll/$name
    foreach {check side} {setup max hold min} {
        set end [lindex [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
        if {$end eq ""} {
            figure window u_pll/$name $check none none none
            continue
        }
        # A new report frees the path ends of the last search, so their figures are taken first.
        set figures_of_end [list [ps [$end margin]] [ps [$end slack]]]
        set report [path_report -to $pin -path_delay $side]
        figure window u_pll/$name $check {*}$figures_of_end [report_line $report Startpoint]
    }
}

# pll_* ports against their budget, read from the timer's own path report
proc external_delay {report} {
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\S*\s*(input|output) external delay} $line -> delay]} {
            return [expr {abs($delay)}]
        }
    }
    return none
}

foreach port [get_ports pll_*] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    # the net of a top port carries the port's name
    annotated [get_nets -quiet $name] $name
    foreach {check side} {setup max hold min} {
        if {$direction eq "input"} {
            set from_or_to -from
        } else {
            set from_or_to -to
        }
        set end [lindex [sta::find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1] 0]
        if {$end eq ""} {
            figure port $name $direction $check none none none none none
            continue
        }
        set figures_of_end [list [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end slack]]]
        set report [path_report $from_or_to $port -path_delay $side]
        figure port $name $direction $check [external_delay $report] {*}$figures_of_end [report_line $report Endpoint]
    }
}

# Lock, traced through buffers and inverters to the registers it reaches
proc clock_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            set names [lmap clock [get_property $pin clocks] { get_full_name $clock }]
            return [expr {[llength $names] ? [join [lsort $names] ,] : "none"}]
        }
    }
    return ""
}

# Every load of the net on PIN, followed through buffers and inverters: register pins with their
# clock, and any other cell, are written as figures under KEY.
proc trace {key pin via} {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load direction] ne "input"} {
            continue
        }
        set instance [get_cells -of_objects $load]
        set cell [get_property $instance liberty_cell]
        set reference [get_property $instance ref_name]
        set path [expr {[llength $via] ? [join $via ,] : "direct"}]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            foreach output [get_pins -of_objects $instance] {
                if {[get_property $output direction] eq "output"} {
                    trace $key $output [concat $via [list $reference]]
                }
            }
            continue
        }
        set clock [clock_of $instance]
        if {$clock ne ""} {
            figure $key register [get_full_name $load] $clock $path
            lappend ::registers($key) $instance
        } else {
            figure $key cell [get_full_name $load] $reference $path
        }
    }
}

annotated [get_nets -quiet -of_objects [get_pins u_pll/lock]] u_pll/lock
set registers(lock) {}
trace lock [get_pins u_pll/lock] {}

# Each register that lock reaches must be a synchronizer's first stage, whose output goes on to
# the second stage on the same clock.
foreach stage $registers(lock) {
    foreach pin [get_pins -of_objects $stage] {
        if {[get_property $pin direction] eq "output" && [get_nets -quiet -of_objects $pin] ne ""} {
            trace "stage [get_full_name $stage]" $pin {}
        }
    }
}

# Every register pin, port or macro pin that lock reaches through any logic, with its clock: the
# synchronizers' first stages, and the registers behind the core's release gate. The timer has no
# all_fanout, so the nets are walked forward through every cell that is no register.
proc reach {pin} {
    set nets [list [get_nets -of_objects $pin]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                figure reach [get_full_name $port] port
            }
        }
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set instance [get_cells -of_objects $load]
            set clock [clock_of $instance]
            if {$clock ne ""} {
                figure reach [get_full_name $load] $clock
                continue
            }
            if {[get_property $instance is_macro] || [get_property $instance is_hierarchical]} {
                figure reach [get_full_name $load] macro
                continue
            }
            foreach output [get_pins -of_objects $instance] {
                if {[get_property $output direction] eq "output" && [get_nets -quiet -of_objects $output] ne ""} {
                    lappend nets [get_nets -of_objects $output]
                }
            }
        }
    }
}
reach [get_pins u_pll/lock]

figure complete
close $figures
puts "PLL INTERFACE SESSION DONE"
