# Setup ECO on the routed lane
#
# Cells on the failing paths move to the SLVT twin of the same cell, which keeps its footprint
# and pins, so the routing stands. The resizer crashed on this database with SPEF parasitics
# (signal 11 in repair_timing), so the swaps are made here. Hold is left to sign-off, since a
# hold buffer would need new wires.
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
set_propagated_clock [all_clocks]

# The extracted parasitics reach the timer only through a SPEF, as in the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
puts "eco: setup WNS before [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

set margin 2.0
set swaps 0
for { set round 1 } { $round <= 5 } { incr round } {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt] } {
        continue
      }
      set twin [lindex [get_lib_cells -quiet */${stem}SL] 0]
      if { $twin == "" } {
        continue
      }
      replace_cell $inst $twin
      incr changed
    }
  }
  incr swaps $changed
  puts "eco: round $round, $changed cells to SLVT, setup WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if { $changed == 0 } {
    break
  }
}
puts "eco: $swaps cells to SLVT in all"
