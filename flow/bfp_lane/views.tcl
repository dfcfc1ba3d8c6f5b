# One corner of the lane's timing view, and its abstract: from the routed lane with its
# extracted parasitics, or, with LANE_VIEW_SPEF empty, from the lane after its clock tree with
# parasitics estimated from placement (the views the top's clock tree and routing start from)
set corner $::env(VIEW_CORNER)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if { ![dict exists $libraries $corner] } {
  utl::error FLW 960 "views: no corner $corner"
}

# One corner in the session, or the fast view would get the slow clock-to-output.
foreach library $::env([dict get $libraries $corner]) {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_db $::env(LANE_VIEW_ODB)

# write_timing_model counts a port's driving cell into every arc, so the lane's constraints
# are read with set_driving_cell taken out.
set ::clock_tree_built 1
rename set_driving_cell bfp_set_driving_cell
proc set_driving_cell { args } { }
read_sdc $::env(LANE_VIEW_SDC)
rename set_driving_cell {}
rename bfp_set_driving_cell set_driving_cell

if { $::env(LANE_VIEW_SPEF) eq "" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # clock wires on M5, as the lane's clock tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(LANE_VIEW_SPEF)
}
set_propagated_clock [all_clocks]

set name [string tolower $corner]
file mkdir $::env(LANE_VIEW_DIR)
write_timing_model -library_name bfp_lane_$name $::env(LANE_VIEW_DIR)/bfp_lane_$name.lib

# Mean register arrival behind the clock pin, which the top's trunk balances the lane pins by.
# The view's own clock tree path gives only the latest register.
set arrival_file [open $::env(LANE_VIEW_DIR)/bfp_lane_$name.clock w]
puts $arrival_file "# Written by flow/bfp_lane/views.tcl: mean clock arrival at the lane's registers, ps, $corner"
puts $arrival_file [format "mean_register_arrival %.2f" [mean_clock_arrival core_clk]]
close $arrival_file
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW_DIR)/bfp_lane.lef
  source $::env(COMMON_FLOW_DIR)/lane_abstract.tcl
  bfp_fill_abstract_obstructions $::env(LANE_VIEW_DIR)/bfp_lane.lef
}
exit
