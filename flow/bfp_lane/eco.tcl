# Setup ECO on the routed lane
#
# Only threshold-voltage swaps, which keep each cell's footprint and pins, so the routing stands.
# Hold is left to sign-off, since a hold buffer would need new wires.
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: setup WNS before [sta::format_time [sta::worst_slack_cmd max] 2] ps"

repair_timing -setup -setup_margin 2 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -verbose
puts "eco: setup WNS after [sta::format_time [sta::worst_slack_cmd max] 2] ps"
