# Flat timing of bfp_top with its four lanes as netlists, one mode and one corner a session

set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set lanes {u_lane_nw u_lane_ne u_lane_sw u_lane_se}
file mkdir $out
set figures [open $out/figures.txt w]

# Every failure ends the session with its reason, which the driver prints.
proc flat_fail {reason} {
    puts "FLAT FAIL $reason"
    exit 1
}

proc figure {args} {
    puts $::figures [join $args " "]
    flush $::figures
}

# libraries, the slow or fast corner only
foreach library $::env(FLAT_LIBERTY) {
    if {![read_liberty $library]} {
        flat_fail "liberty $library was not read"
    }
}

# netlists
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design bfp_top]} {
    flat_fail "bfp_top did not link"
}

# Each lane copy must be the lane's netlist, not a black box of the same name.
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq ""} {
        flat_fail "no instance $lane in the top netlist"
    }
    if {[get_property $instance ref_name] ne "bfp_lane" || ![get_property $instance is_hierarchical]} {
        flat_fail "$lane is not linked to the lane netlist"
    }
}
set pll [get_cells -quiet u_pll]
if {$pll eq "" || [get_property $pll ref_name] ne "bfp_pll" || [get_property $pll liberty_cell] eq "NULL"} {
    flat_fail "u_pll is not linked to the bfp_pll Liberty"
}

# cells by level, and no black boxes anywhere
set cells [dict create top 0]
foreach lane $lanes {
    dict set cells $lane 0
}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set name [get_full_name $instance]
    set level [lindex [split $name /] 0]
    if {$level ni $lanes} {
        set level top
    }
    dict incr cells $level
    if {[get_property $instance liberty_cell] eq "NULL"} {
        lappend unlinked "$name ([get_property $instance ref_name])"
    }
}
dict for {level count} $cells {
    figure cells $level $count
}
if {[llength $unlinked]} {
    flat_fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}
set lane_cells [lmap lane $lanes {dict get $cells $lane}]
if {[llength [lsort -unique $lane_cells]] != 1} {
    flat_fail "lane copies differ in size: $lane_cells"
}

# parasitics, the lane's once for each copy
set spef_levels {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    if {![read_spef $::env(FLAT_TOP_SPEF)]} {
        flat_fail "top SPEF $::env(FLAT_TOP_SPEF) was not read"
    }
    lappend spef_levels top
}
if {$::env(FLAT_LANE_SPEF) ne ""} {
    foreach lane $lanes {
        if {![read_spef -path $lane $::env(FLAT_LANE_SPEF)]} {
            flat_fail "lane SPEF $::env(FLAT_LANE_SPEF) was not read for $lane"
        }
        lappend spef_levels $lane
    }
}

# The top's port budgets count from the registers that the top's own timing chooses
# (scripts/flat_reference.tcl, run before this session), not from the register nearest the mean
# arrival of the flat netlist, whose mean takes in the lanes' registers. After the constraints
# source the sign-off command's SDC helpers, at_mean_arrival is replaced by a lookup.
set ::flat_references [dict create]
foreach entry [split $::env(FLAT_REFERENCES) ";"] {
    if {[llength $entry] != 2} {
        flat_fail "unparsed reference entry '$entry'"
    }
    dict set ::flat_references {*}$entry
}
if {![dict size $::flat_references]} {
    flat_fail "no reference register was given"
}
proc flat_at_reference {clock} {
    set name [get_property [get_clocks $clock] name]
    if {![dict exists $::flat_references $name]} {
        flat_fail "the top's constraints chose no reference register for $name"
    }
    set label [dict get $::flat_references $name]
    set pin [get_pins -quiet $label]
    if {[llength $pin] != 1} {
        flat_fail "reference register pin $label of $name is not in the flat netlist"
    }
    figure reference $name $label
    return [list -clock $name -reference_pin $pin]
}
rename ::source ::flat_source_original
proc ::source {args} {
    set code [catch {uplevel 1 [list ::flat_source_original {*}$args]} result options]
    if {$code == 0 && [file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} {
        if {[info procs ::at_mean_arrival] eq ""} {
            flat_fail "the sign-off SDC helpers define no at_mean_arrival"
        }
        rename ::at_mean_arrival {}
        proc ::at_mean_arrival {clock} {
            return [flat_at_reference $clock]
        }
        set ::flat_reference_hooked 1
    }
    return -options $options $result
}

# constraints, as sign-off reads them: its mode hook set and the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::flat_reference_hooked]} {
    flat_fail "the constraints did not source /opt/signoff/sdc.tcl, so the port budgets' reference was not set"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in shift. We hold scan_en at the scan flops instead and leave the
# gates' SE free, so the gated clocks reach their registers as they do in shift.
if {$mode eq "scan"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
    set flop_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_case_analysis 1 $flop_enables
    figure scan_enables_held [llength $flop_enables]
}

# The SRAMs have only a typical view. The lane's constraints derate them by 10%, and the top's
# constraints never name them, so we repeat the lane's derate here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers by level, against those without parasitics
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set drivers [dict create top 0]
foreach lane $lanes {
    dict set drivers $lane 0
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {$level ni $lanes} {
        set level top
    }
    dict incr drivers $level
}
foreach port [get_ports * -filter "direction == input"] {
    dict incr drivers top
}
# A driver without a net (a tree's dummy load) needs no parasitics. A partially annotated driver
# has loads outside its network, so it counts as missing too.
set unannotated [dict map {level count} $drivers {expr 0}]
set partial $unannotated
set dangling 0
set section ""
set channel [open $out/parasitics.rpt r]
while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$section eq "unannotated" && $pin ne "NULL" && [$pin net] eq "NULL"} {
        incr dangling
        continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $lanes} {
        set level top
    }
    dict incr $section $level
}
close $channel
dict for {level count} $drivers {
    figure drivers $level $count [dict get $unannotated $level] [dict get $partial $level] \
        [expr {$level in $spef_levels}]
}
figure dangling_drivers $dangling

# setup and hold, with the three worst paths of each
foreach {check side} {setup max hold min} {
    figure ${check}_wns [sta::format_time [sta::worst_slack_cmd $side] 2]
    figure ${check}_tns [sta::format_time [sta::total_negative_slack_cmd $side] 2]
    figure ${check}_violations [sta::endpoint_violation_count $side]
    set paths [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
    foreach path [lrange $paths 0 2] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        figure ${check}_path [get_property $path slack] $start $end
    }
    report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $out/$check.rpt
}

# worst slack from the west input ports (row_valid, row_data, verdict_ready), whose hold the
# top's clock tree and hold repair pay for; with no path the line is missing, and the check fails
set west_ports [get_ports {row_valid row_data[*] verdict_ready}]
foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -from $west_ports -group_path_count 1 -sort_by_slack] {
        figure west_slack $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
}

# worst slack through each lane copy's pins, into the lane and out of it
foreach lane $lanes {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $lane/* -filter "direction == $direction"] {
            if {[get_full_name $pin] ne "$lane/clk"} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            flat_fail "$lane has no $direction pins"
        }
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                figure port_slack $lane $check $direction none
                continue
            }
            set path [lindex $paths 0]
            figure port_slack $lane $check $direction [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        }
    }
}

# core clock latency at each level's registers, midway between early and late
set core_clock [expr {$mode eq "scan" ? "scan_clk" : "core_clk"}]
figure core_clock $core_clock
set groups [dict create top {}]
foreach lane $lanes {
    dict set groups $lane {}
}
set unclocked {}
foreach pin [all_registers -clock_pins -rise_clock $core_clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $lanes} {
        set level top
    }
    dict lappend groups $level [expr {($early + $late) / 2}]
}
figure unclocked_registers [llength $unclocked]
figure falling_edge_registers [llength [all_registers -clock_pins -fall_clock $core_clock]]
set channel [open $out/unclocked.txt w]
puts $channel [join $unclocked \n]
close $channel
dict set groups lanes [concat {*}[lmap lane $lanes {dict get $groups $lane}]]
dict for {level latencies} $groups {
    if {![llength $latencies]} {
        flat_fail "no clocked $core_clock register in $level"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    figure latency $level [llength $latencies] [format "%.1f %.1f %.1f" \
        [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
}
report_clock_latency -include_internal_latency > $out/latency.rpt

# forwarded clock, rising edge where it leaves the pin
if {$mode eq "func"} {
    set forwarded [sta::find_pin core_clk_out]
    if {$forwarded eq "" || $forwarded eq "NULL"} {
        flat_fail "no pin core_clk_out"
    }
    figure forwarded [get_property $forwarded arrival_min_rise] [get_property $forwarded arrival_max_rise]
}

# report_clock_skew -clocks reads an unset variable in this OpenSTA, so we report every clock
# and take the core clock's section.
report_clock_skew -setup > $out/skew.rpt
report_clock_skew -hold >> $out/skew.rpt
set clock ""
set channel [open $out/skew.rpt r]
while {[gets $channel line] >= 0} {
    regexp {^Clock (\S+)} $line -> clock
    if {$clock eq $core_clock && [regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> skew check]} {
        figure skew_$check $skew
    }
}
close $channel

figure complete
close $figures
puts "FLAT SESSION DONE"
