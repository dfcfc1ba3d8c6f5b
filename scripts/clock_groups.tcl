# Clock groups and trees of the top at one corner and stage, written as tables for scripts/clock_groups.py

set out $::env(CLOCK_GROUPS_OUT)
set stage $::env(CLOCK_GROUPS_STAGE)
set task $::env(CLOCK_GROUPS_TASK)
set hold_pattern $::env(CLOCK_GROUPS_HOLD_PATTERN)
set paths_per_endpoint $::env(CLOCK_GROUPS_PATHS_PER_ENDPOINT)
file mkdir $out

# Every failure ends the session with its reason, which the driver prints.
proc groups_fail {reason} {
    puts "CLOCK GROUPS FAIL $reason"
    exit 1
}

proc table {name} {
    return [open $::out/$name.tsv w]
}

proc row {channel args} {
    puts $channel [join $args \t]
}

# The database escapes the brackets in flattened names, and the timer's names have none.
proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.2f $value]
}

# libraries of the corner, then the top at its stage
foreach library $::env(CLOCK_GROUPS_LIBERTY) {
    if {![read_liberty $library]} {
        groups_fail "liberty $library was not read"
    }
}
read_db $::env(CLOCK_GROUPS_ODB)
if {$stage eq "final"} {
    read_spef $::env(CLOCK_GROUPS_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach instance {u_lane_nw u_lane_ne u_lane_sw u_lane_se u_pll} {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell liberty_cell] eq "NULL"} {
        groups_fail "$instance has no Liberty view"
    }
}

# Before routing, parasitics are estimated as the flow estimates them at that stage: the
# platform's layer RC, and at the clock tree stage the clock wire RC that its hooks set. They
# come before the SDC as well as after it, since the port budgets take their reference registers
# from the arrivals when the SDC is read, as sign-off's do from the SPEF.
proc estimate_stage_parasitics {stage} {
    if {$stage eq "cts"} {
        estimate_parasitics -placement
    } elseif {$stage eq "grt"} {
        estimate_parasitics -global_routing
    }
}
if {$stage ne "final"} {
    source $::env(CLOCK_GROUPS_PLATFORM_RC)
    if {$stage eq "cts"} {
        foreach arguments $::env(CLOCK_GROUPS_CLOCK_WIRE_RC) {
            set_wire_rc {*}$arguments
        }
    } elseif {![grt::have_routes]} {
        groups_fail "$::env(CLOCK_GROUPS_ODB) holds no global routes"
    }
    estimate_stage_parasitics $stage
}

# The SDC as the flow reads it after the tree. scan_en stays free, as in the flow's hold repair,
# so the shift paths into SI pins are timed at core_clk beside the functional ones.
set ::clock_tree_built 1
cd $::env(CLOCK_GROUPS_ROOT)
read_sdc $::env(CLOCK_GROUPS_SDC)
set_propagated_clock [all_clocks]
estimate_stage_parasitics $stage
set session [table session]
row $session stage $stage
row $session database $::env(CLOCK_GROUPS_ODB)
close $session

# Parasitics: drivers without them, or with loads outside the network. A driver without a net
# (a tree's dummy load, an unused QN) needs none and is counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set parasitics [dict create unannotated 0 partial 0 without_net 0]
set section ""
set channel [open $out/annotation.rpt r]
while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$section eq "unannotated" && $pin ne "NULL" && $pin ne "" && [$pin net] eq "NULL"} {
            dict incr parasitics without_net
        } else {
            dict incr parasitics $section
        }
    }
}
close $channel
set annotation [table annotation]
dict for {key count} $parasitics {
    row $annotation $key $count
}
row $annotation nets [llength [$block getNets]]
close $annotation

# Source of a clock as {pin net}, the pin a port or an instance's output
proc clock_root {clock} {
    set sources [[sta::find_clock $clock] sources]
    if {[llength $sources] != 1} {
        groups_fail "$clock has [llength $sources] sources"
    }
    set source [lindex $sources 0]
    set name [get_full_name $source]
    if {[$source is_top_level_port]} {
        set net [[$::block findBTerm $name] getNet]
    } else {
        set net [[sta::sta_to_db_pin $source] getNet]
    }
    if {$net eq "NULL"} {
        groups_fail "the source $name of $clock drives no net"
    }
    return [list $name $net]
}

# Root nets' capacitance: the port or the PLL that drives them belongs to no tree cell.
proc root_capacitance {net} {
    set timer_net [sta::find_net [$net getName]]
    if {$timer_net eq "NULL" || $timer_net eq ""} {
        groups_fail "the timer has no net [$net getName]"
    }
    set scene [sta::cmd_scene]
    return [list [format %.3f [expr {[$timer_net pin_capacitance $scene max] * 1e15}]] \
        [format %.3f [expr {[$timer_net wire_capacitance $scene max] * 1e15}]]]
}

# Power at this corner, for every instance, with the clocks toggling twice a period (a gated
# clock as if its gate were open) and every other net by the timer's propagation from the
# activity set here on the inputs.
if {$task eq "power"} {
    set activity $::env(CLOCK_GROUPS_ACTIVITY)
    set_power_activity -input -activity $activity -duty 0.5
    report_power > $out/power.rpt
    set power [table power]
    row $power instance master internal_w switching_w leakage_w total_w
    foreach instance [sta::network_leaf_instances] {
        row $power [plain [get_full_name $instance]] [get_property $instance ref_name] \
            {*}[sta::instance_power $instance [sta::cmd_scene]]
    }
    close $power
    set roots [table roots]
    row $roots clock pin net period_ps pin_ff wire_ff
    foreach clock {core_clk fab_clk ref_clk} {
        lassign [clock_root $clock] pin net
        row $roots $clock $pin [plain [$net getName]] [ps [sta::time_sta_ui [[sta::find_clock $clock] period]]] \
            {*}[root_capacitance $net]
    }
    close $roots
    puts "CLOCK GROUPS SESSION DONE"
    exit 0
}

# Clock network, one step up: the driving pin of a net, and for a driver the input it passes on.
# A group is named by the first driver up the clock net that is not a buffer or an inverter:
# a clock gate, the PLL or a clock port.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# The tree builder's dummy loads are clock inverters (CKINVDC) as well as plain ones.
proc passes_clock {master} {
    return [expr {[regexp {^(BUF|HB|INV|CKINV)} $master]}]
}

proc inverts {master} {
    return [regexp {^(INV|CKINV)} $master]
}

# {group chain}: chain lists {pin inverted} from the net's driver up to the root, where inverted
# says whether the edge there is the opposite of the edge on the net.
proc net_chain {net} {
    set name [$net getName]
    if {[info exists ::chain_of_net($name)]} {
        return $::chain_of_net($name)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set port [lindex [$net getBTerms] 0]
        set root [expr {$port eq "" ? $name : [$port getName]}]
        set result [list "ungated $root" [list [list $root 0]]]
    } else {
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        set pin [plain [$instance getName]]/[[$driver getMTerm] getName]
        set input ""
        if {[passes_clock $master]} {
            foreach term [$instance getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set input $term
                }
            }
        } elseif {[string match ICG* $master]} {
            set input [$instance findITerm CLK]
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            set result [list "ungated $pin" [list [list $pin 0]]]
        } else {
            lassign [net_chain [$input getNet]] group above
            set flip [inverts $master]
            set chain [list [list $pin 0]]
            foreach step $above {
                lassign $step upper inverted
                lappend chain [list $upper [expr {$inverted ^ $flip}]]
            }
            if {[string match ICG* $master]} {
                set group [plain [$instance getName]]
            }
            set result [list $group $chain]
        }
    }
    set ::chain_of_net($name) $result
    return $result
}

# Arrivals are read before any path is searched: a pin's arrival query can free the path ends
# that find_timing_paths returned, and the next query of those crashed the session.
proc arrival {name side edge} {
    set key "$name $side $edge"
    if {![info exists ::arrivals($key)]} {
        if {[info exists ::paths_searched]} {
            groups_fail "arrival of $name read after the path search"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set ::arrivals($key) none
        } else {
            set ::arrivals($key) [ps [get_property $pin arrival_${side}_$edge]]
        }
    }
    return $::arrivals($key)
}

# Clock sinks of every clock: registers and the lanes' clock pins, with the arrival of the
# edge that clocks them (the falling one for the reference domain's control flops).
set sinks [table sinks]
row $sinks clock pin instance master group edge early late x y
set sink_count 0
foreach clock {core_clk fab_clk ref_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        set instance [$term getInst]
        set master [[$instance getMaster] getName]
        set instance_name [plain [$instance getName]]
        if {$master eq "bfp_lane"} {
            set group "lane $instance_name"
        } else {
            set group [lindex [net_chain [$term getNet]] 0]
        }
        set name [get_full_name $pin]
        dict set ::sink_of_instance $instance_name $name
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        if {$edge eq ""} {
            set edge rise
        }
        dict set ::group_of_pin $name $group
        dict set ::clock_of_pin $name $clock
        dict set ::edge_of_pin $name $edge
        set box [$instance getBBox]
        row $sinks $clock $name $instance_name $master $group $edge [arrival $name min $edge] \
            [arrival $name max $edge] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr sink_count
    }
}
close $sinks
if {$sink_count == 0} {
    groups_fail "no clocked register"
}

# clock gates, with the group their clock comes from
set gates [table gates]
row $gates gate master parent early late gated_early gated_late
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set name [plain [$instance getName]]
    set parent [lindex [net_chain [[$instance findITerm CLK] getNet]] 0]
    row $gates $name $master $parent [arrival $name/CLK min rise] [arrival $name/CLK max rise] \
        [arrival $name/GCLK min rise] [arrival $name/GCLK max rise]
}
close $gates

# Registers that no clock reaches, such as those behind a cut clock net
set unclocked [table unclocked]
row $unclocked instance master
foreach cell [all_registers -cells] {
    set name [plain [get_full_name $cell]]
    if {![dict exists $::sink_of_instance $name]} {
        row $unclocked $name [get_property $cell ref_name]
    }
}
close $unclocked

# Clock trees, walked down from each clock's source through buffers, inverters and clock gates.
# A node is the output of such a cell, and its parent the node or source that drives its input.
# A routed net's length as the router reports it from the database's wires (GRT-0240)
proc wire_length {net} {
    if {$::stage ne "final" || [$net getWire] eq "NULL"} {
        return none
    }
    utl::redirectStringBegin
    grt::report_net_wire_length $net 0 1 0 ""
    set text [utl::redirectStringEnd]
    if {![regexp {detailed route wire length: ([0-9.]+) ?um} $text -> length]} {
        groups_fail "unparsed wire length of [plain [$net getName]]: $text"
    }
    return $length
}

proc half_perimeter {net} {
    set box [$net getTermBBox]
    return [microns [expr {[$box dx] + [$box dy]}]]
}

# The global router's lengths come by layer number, with via counts on the cut layers.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getNumber]
    }
}

proc route_length {net} {
    if {$::stage ne "grt"} {
        return none
    }
    set total 0
    set lengths [grt::route_layer_lengths $net]
    foreach number $::routing_layers {
        if {$number < [llength $lengths]} {
            incr total [lindex $lengths $number]
        }
    }
    return [microns $total]
}

proc tree_net {clock net parent} {
    set name [plain [$net getName]]
    if {[dict exists $::clock_of_net $name]} {
        groups_fail "clock net $name is reached from [dict get $::clock_of_net $name] and from $clock"
    }
    dict set ::clock_of_net $name $clock
    row $::tree_nets $clock $name $parent [expr {[$net getITermCount] + [llength [$net getBTerms]]}] \
        [wire_length $net] [half_perimeter $net] \
        [route_length $net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set instance [$term getInst]
        set master [[$instance getMaster] getName]
        set instance_name [plain [$instance getName]]
        set output ""
        if {[passes_clock $master]} {
            set kind [expr {[inverts $master] ? "inverter" : "buffer"}]
            foreach candidate [$instance getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output $candidate
                }
            }
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            set kind gate
            set output [$instance findITerm GCLK]
        } else {
            row $::tree_loads $clock $instance_name/[[$term getMTerm] getName] $master $name $parent
            continue
        }
        if {$output eq ""} {
            groups_fail "clock cell $instance_name has no output pin"
        }
        set pin $instance_name/[[$output getMTerm] getName]
        set next [$output getNet]
        set values {}
        foreach side {min max} {
            foreach edge {rise fall} {
                lappend values [arrival $pin $side $edge]
            }
        }
        row $::tree_nodes $clock $pin $instance_name $master $kind $parent \
            [expr {$next eq "NULL" ? "none" : [plain [$next getName]]}] {*}$values
        if {$next ne "NULL"} {
            tree_net $clock $next $pin
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            row $::tree_loads $clock [$port getName] port $name $parent
        }
    }
}

set ::tree_nodes [table tree_nodes]
row $::tree_nodes clock pin instance master kind parent net early_rise early_fall late_rise late_fall
set ::tree_nets [table tree_nets]
row $::tree_nets clock net parent terminals routed_um half_perimeter_um global_route_um
set ::tree_loads [table tree_loads]
row $::tree_loads clock pin master net parent
set clocks [table clocks]
row $clocks clock root net period rise fall root_early_rise root_late_rise pin_ff wire_ff
set ::clock_of_net [dict create]
foreach clock {core_clk fab_clk ref_clk} {
    lassign [clock_root $clock] root net
    set waveform [sta::find_clock $clock]
    row $clocks $clock $root [plain [$net getName]] [ps [sta::time_sta_ui [$waveform period]]] \
        [ps [sta::time_sta_ui [$waveform time rise]]] [ps [sta::time_sta_ui [$waveform time fall]]] \
        [arrival $root min rise] [arrival $root max rise] {*}[root_capacitance $net]
    tree_net $clock $net $root
}
close $clocks
close $::tree_nodes
close $::tree_nets
close $::tree_loads

# Ports, for where the stations sit against the bus and clock pins
set ports [table ports]
row $ports port direction x y
foreach port [$block getBTerms] {
    set box [$port getBBox]
    row $ports [$port getName] [$port getIoType] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
close $ports

# every driver of the clock networks, both edges
foreach {net chain} [array get ::chain_of_net] {
    foreach step [lindex $chain 1] {
        foreach side {min max} {
            foreach edge {rise fall} {
                arrival [lindex $step 0] $side $edge
            }
        }
    }
}

# Common-path credit: late minus early arrival at the last driver that both clock paths share,
# on the edge that reaches the sinks there.
proc common_credit {launch capture} {
    # a flop that feeds itself shares the whole clock path, its last wire included
    if {$launch eq $capture} {
        set edge [dict get $::edge_of_pin $launch]
        return [list $launch [format %.2f [expr {[arrival $launch max $edge] - [arrival $launch min $edge]}]]]
    }
    set launch_chain [lindex [net_chain [[sta::sta_to_db_pin [sta::find_pin $launch]] getNet]] 1]
    set capture_chain [lindex [net_chain [[sta::sta_to_db_pin [sta::find_pin $capture]] getNet]] 1]
    set shared {}
    foreach step $capture_chain {
        dict set shared [lindex $step 0] 1
    }
    foreach step $launch_chain {
        lassign $step pin inverted
        if {[dict exists $shared $pin]} {
            set edge [expr {$inverted ^ ([dict get $::edge_of_pin $launch] eq "fall") ? "fall" : "rise"}]
            set late [arrival $pin max $edge]
            set early [arrival $pin min $edge]
            if {$late eq "none" || $early eq "none"} {
                return [list $pin none]
            }
            return [list $pin [format %.2f [expr {$late - $early}]]]
        }
    }
    return [list none 0.00]
}

proc start_clock_pin {path_end} {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        return ""
    }
    set instance [plain [[[sta::sta_to_db_pin $start] getInst] getName]]
    if {![dict exists $::sink_of_instance $instance]} {
        return ""
    }
    return [dict get $::sink_of_instance $instance]
}

# Hold buffers and the pins they lead to, through further hold buffers: a port as {name}, a pin
# as {name term}.
proc hold_loads {instance} {
    set name [$instance getName]
    if {[info exists ::loads_of_buffer($name)]} {
        return $::loads_of_buffer($name)
    }
    set loads {}
    set net [[$instance findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set load [$term getInst]
            if {[string match $::hold_pattern [$load getName]]} {
                lappend loads {*}[hold_loads $load]
            } else {
                lappend loads [list [plain [$load getName]]/[[$term getMTerm] getName] $term]
            }
        }
        foreach port [$net getBTerms] {
            lappend loads [list [$port getName]]
        }
    }
    set ::loads_of_buffer($name) [lsort -unique -index 0 $loads]
    return $::loads_of_buffer($name)
}

# Endpoints behind a load pin: itself where it is a flop, a macro or a port, else the
# endpoints of the gate's outputs.
proc is_endpoint {term} {
    set master [[$term getInst] getMaster]
    set name [$master getName]
    return [expr {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]}]
}

proc endpoints_after {term depth} {
    set key [plain [[$term getInst] getName]]/[[$term getMTerm] getName]
    if {[is_endpoint $term]} {
        return [list $key]
    }
    if {$depth > 16} {
        groups_fail "no endpoint within 16 gates of $key"
    }
    set found {}
    foreach output [[$term getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend found {*}[endpoints_after $load [expr {$depth + 1}]]
            }
        }
        foreach port [[$output getNet] getBTerms] {
            lappend found [$port getName]
        }
    }
    return [lsort -unique $found]
}

set buffers [table hold_buffers]
row $buffers buffer master endpoint
set buffer_count 0
set ::repaired [dict create]
set ::buffers_of_endpoint [dict create]
set hold_cells [table hold_cells]
row $hold_cells instance master named
foreach instance [$block getInsts] {
    set named [string match $hold_pattern [$instance getName]]
    if {$named || [string match HB* [[$instance getMaster] getName]]} {
        row $hold_cells [plain [$instance getName]] [[$instance getMaster] getName] $named
    }
    if {!$named} {
        continue
    }
    incr buffer_count
    set endpoints {}
    foreach load [hold_loads $instance] {
        if {[llength $load] == 1} {
            lappend endpoints $load
        } else {
            lappend endpoints {*}[endpoints_after [lindex $load 1] 0]
        }
    }
    foreach endpoint [lsort -unique $endpoints] {
        if {[sta::find_pin $endpoint] in {NULL {}}} {
            groups_fail "hold buffer [plain [$instance getName]] leads to $endpoint, which the timer does not know"
        }
        row $buffers [plain [$instance getName]] [[$instance getMaster] getName] $endpoint
        dict set ::repaired $endpoint 1
        dict lappend ::buffers_of_endpoint $endpoint [plain [$instance getName]]
    }
    if {![llength $endpoints]} {
        row $buffers [plain [$instance getName]] [[$instance getMaster] getName] none
    }
}
close $buffers
close $hold_cells

# the forwarded clock's pins, read now for the table at the end
set port [$block findBTerm core_clk_out]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    groups_fail "no net on core_clk_out"
}
set driver [net_driver [$port getNet]]
if {$driver eq ""} {
    groups_fail "nothing drives core_clk_out"
}
set driver_pin [plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]
set tap ""
foreach term [[$driver getInst] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set tap [$term getNet]
    }
}
if {$tap eq ""} {
    groups_fail "the driver of core_clk_out has no input net"
}
lassign [net_chain $tap] tap_group tap_chain
set tap_pin [lindex $tap_chain 0 0]
foreach name [list $driver_pin core_clk_out $tap_pin] {
    arrival $name min rise
    arrival $name max rise
}
set mean_arrival [ps [mean_clock_arrival core_clk]]

# the reference registers of the port budgets, as the SDC chose them
set ::reference_of_clock [dict create]
set references [table references]
foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set name [get_full_name $pin]
    if {![dict exists $::group_of_pin $name]} {
        groups_fail "reference pin $name of $clock is no clock sink"
    }
    dict set ::reference_of_clock $clock $name
    row $references $clock $name
}
close $references
set ::paths_searched 1

# One line of a path table. For the repaired endpoints the hold buffers on the path and the
# delay from their inputs to their outputs are kept as well.
proc path_row {channel check path_end} {
    if {[$path_end is_unconstrained] || ![$path_end is_check] || [$path_end target_clk] eq "NULL"} {
        return
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set capture_clock [sta::get_name [$path_end target_clk]]
    set launch_pin [start_clock_pin $path_end]
    set launch_clock [expr {$launch_pin eq "" ? "port" : [dict get $::clock_of_pin $launch_pin]}]
    set capture_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
    set launch_group [expr {$launch_pin eq "" ? "port" : [dict get $::group_of_pin $launch_pin]}]
    set capture_group [expr {[dict exists $::group_of_pin $capture_pin] ? [dict get $::group_of_pin $capture_pin] : "none"}]
    if {$launch_pin ne "" && $capture_group ne "none"} {
        lassign [common_credit $launch_pin $capture_pin] common credit
    } elseif {$launch_pin eq "" && [dict exists $::reference_of_clock $capture_clock]} {
        # An input budget counts from the clock arrival at its reference register, a clock path
        # that earns no common-path credit against the capture flop's.
        set launch_pin [dict get $::reference_of_clock $capture_clock]
        set launch_clock $capture_clock
        lassign {none 0.00} common credit
    } else {
        lassign {none none} common credit
    }
    set buffers 0
    set buffer_delay 0.0
    if {$check eq "hold" && [dict exists $::repaired $end]} {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set here [get_property $point arrival]
            if {$previous ne "" && ![$pin is_top_level_port]} {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[string match $::hold_pattern $name] && [get_property $pin direction] eq "output"} {
                    incr buffers
                    set buffer_delay [expr {$buffer_delay + $here - $previous}]
                }
            }
            set previous $here
        }
        if {$buffers} {
            dict set ::buffered $end 1
        }
    }
    row $channel [ps [get_property $path_end slack]] $start $end $launch_clock $capture_clock \
        [expr {$launch_pin eq "" ? "none" : $launch_pin}] $capture_pin $launch_group $capture_group \
        [expr {$launch_pin eq "" ? "none" : [arrival $launch_pin min [dict get $::edge_of_pin $launch_pin]]}] \
        [expr {$launch_pin eq "" ? "none" : [arrival $launch_pin max [dict get $::edge_of_pin $launch_pin]]}] \
        [expr {$capture_group eq "none" ? "none" : [arrival $capture_pin min [dict get $::edge_of_pin $capture_pin]]}] \
        [expr {$capture_group eq "none" ? "none" : [arrival $capture_pin max [dict get $::edge_of_pin $capture_pin]]}] \
        [ps [sta::time_sta_ui [$path_end target_clk_delay]]] \
        [ps [sta::time_sta_ui [[$path_end target_clk_edge] time]]] \
        [ps [sta::time_sta_ui [$path_end data_required_time]]] \
        [ps [sta::time_sta_ui [$path_end data_arrival_time]]] \
        [ps [sta::time_sta_ui [$path_end margin]]] $common $credit $buffers [format %.2f $buffer_delay]
}

# Paths: the worst few into every endpoint, by check
set ::buffered [dict create]
foreach {check side} {setup max hold min} {
    set channel [table paths_$check]
    row $channel slack start end launch_clock capture_clock launch_pin capture_pin launch_group \
        capture_group launch_early launch_late capture_early capture_late capture_delay edge \
        required arrival library common_pin credit buffers buffer_delay
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count $paths_per_endpoint -sort_by_slack]
    foreach path_end $ends {
        path_row $channel $check $path_end
    }

    # the timer's own report of the worst path of each pair of different core_clk groups, so
    # that the driver can hold the credit and arrivals above to it
    set chosen {}
    set seen {}
    foreach path_end $ends {
        if {[$path_end is_unconstrained] || ![$path_end is_check]} {
            continue
        }
        if {[$path_end target_clk] eq "NULL" || [sta::get_name [$path_end target_clk]] ne "core_clk"} {
            continue
        }
        set launch_pin [start_clock_pin $path_end]
        set capture_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
        if {$launch_pin eq "" || ![dict exists $::group_of_pin $capture_pin]} {
            continue
        }
        set pair [list [dict get $::group_of_pin $launch_pin] [dict get $::group_of_pin $capture_pin]]
        if {[lindex $pair 0] eq [lindex $pair 1] || [dict exists $seen $pair]} {
            continue
        }
        dict set seen $pair 1
        lappend chosen $path_end
    }
    sta::set_report_path_format json
    sta::redirect_file_begin $out/worst_$check.json
    sta::report_path_ends $chosen
    sta::redirect_file_end
    sta::set_report_path_format full

    # A repaired endpoint whose buffered path is not among its worst few gets a search of its own
    # through its buffers.
    if {$check eq "hold"} {
        set searched 0
        foreach endpoint [dict keys $::repaired] {
            if {[dict exists $::buffered $endpoint]} {
                continue
            }
            set through [lmap buffer [dict get $::buffers_of_endpoint $endpoint] {sta::find_pin $buffer/Y}]
            set ends [find_timing_paths -path_delay min -through $through -to [sta::find_pin $endpoint] \
                -group_path_count 1]
            foreach path_end $ends {
                path_row $channel $check $path_end
            }
            incr searched
        }
    }
    close $channel
}

# forwarded clock: the rising edge at the cell that drives core_clk_out and at the port itself,
# against the sign-off package's mean register arrival
set forward [table forwarded]
row $forward driver $driver_pin [arrival $driver_pin min rise] [arrival $driver_pin max rise]
row $forward port core_clk_out [arrival core_clk_out min rise] [arrival core_clk_out max rise]
row $forward mean_clock_arrival core_clk $mean_arrival
row $forward tap $tap_pin $tap_group [arrival $tap_pin min rise] [arrival $tap_pin max rise]
close $forward

set counts [table counts]
row $counts hold_buffers $buffer_count
row $counts repaired_endpoints [dict size $::repaired]
row $counts searched_endpoints $searched
row $counts paths_per_endpoint $paths_per_endpoint
row $counts instances [llength [$block getInsts]]
close $counts
puts "CLOCK GROUPS SESSION DONE"
