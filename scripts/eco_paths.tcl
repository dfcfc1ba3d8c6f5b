# Setup and hold of the paths that a metal-only ECO changed, at one corner, as sign-off reads the
# routed top: its netlist, the sign-off run's parasitics and the functional constraints
foreach library $::env(ECO_PATHS_LIBERTY) {
  if { ![file exists $library] || ![read_liberty $library] } {
    puts "ECO PATHS FAIL: liberty $library was not read"
    exit 1
  }
}
read_verilog $::env(ECO_PATHS_NETLIST)
if { ![link_design bfp_top] } {
  puts "ECO PATHS FAIL: bfp_top did not link"
  exit 1
}
if { ![file exists $::env(ECO_PATHS_SPEF)] || ![read_spef $::env(ECO_PATHS_SPEF)] } {
  puts "ECO PATHS FAIL: parasitics $::env(ECO_PATHS_SPEF) were not read"
  exit 1
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

# registers of the patch table; slacks in the library's unit, ps
set registers {}
set channel [open $::env(ECO_PATHS_PATCH)]
while { [gets $channel line] >= 0 } {
  if { [string match #* $line] || [string trim $line] == "" } {
    continue
  }
  lassign [split $line "\t"] register pin
  lappend registers "$register/$pin"
}
close $channel
if { [llength $registers] == 0 } {
  puts "ECO PATHS FAIL: no register in $::env(ECO_PATHS_PATCH)"
  exit 1
}

puts "corner $::env(ECO_PATHS_CORNER)"
foreach pin_name $registers {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    puts "ECO PATHS FAIL: no pin $pin_name"
    exit 1
  }
  foreach {check kind} {setup max hold min} {
    set path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if { [llength $path] == 0 } {
      puts "ECO PATHS FAIL: no $check path to $pin_name"
      exit 1
    }
    set path [lindex $path 0]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "%-5s %8.2f ps  %s -> %s" $check [get_property $path slack] $start $pin_name]
  }
}

# the worst paths through each spare in use, from its inputs
foreach cell [get_cells spare_*] {
  set used 0
  if { [string match *_flop_* [get_full_name $cell]] } {
    continue
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if { $net ne "" && ![string match spare_c*_low [get_full_name $net]] && ![string match spare_c*_high [get_full_name $net]] } {
      set used 1
    }
  }
  if { !$used } {
    continue
  }
  foreach {check kind} {setup max hold min} {
    set path [lindex [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
                        -path_delay $kind -group_path_count 1] 0]
    if { $path eq "" } {
      puts "ECO PATHS FAIL: no $check path through [get_full_name $cell]"
      exit 1
    }
    puts [format "%-5s %8.2f ps  through %s to %s" $check [get_property $path slack] \
            [get_full_name $cell] [get_full_name [get_property $path endpoint]]]
  }
}
puts "ECO PATHS DONE"
