# Before the global route stage's own routing and repair

# Routed lane abstract in the database, checked before routing
source $::env(TOP_FLOW_DIR)/check_lane_master.tcl

# Hold margin on the west row inputs while this stage repairs. On the first candidate of release
# 1.1 the west beat group's clock arrived 25 ps after the top's mean once routed, against the
# clock tree stage's estimate (its branch and subtree route slower than estimated), and this stage
# repaired the inputs in mode func only: top sign-off then read -1.1 ps at FF in mode scan, whose
# bypass latency the derate acts on as well, and flat timing -4.3 ps (runs/bfp_top_trees_1.rst).
# The registers that capture the west row inputs get 15 ps more hold uncertainty until
# flow/bfp_top/post_global_route.tcl takes it off, so it is not written into the stage's SDC.
set ::bfp_row_capture {}
foreach path_end [find_timing_paths -path_delay min -from [get_ports -filter "direction == input" row_*] \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set clock_pin "[get_full_name [[[$path_end vertex] pin] instance]]/CLK"
  if { [get_pins -quiet $clock_pin] != "" && [lsearch -exact $::bfp_row_capture $clock_pin] < 0 } {
    lappend ::bfp_row_capture $clock_pin
  }
}
if { [llength $::bfp_row_capture] == 0 } {
  utl::error FLW 952 "no registers capture the west row inputs"
}
set_clock_uncertainty -hold [expr { 8.0 + 15.0 }] [get_pins $::bfp_row_capture]
utl::info FLW 952 "[llength $::bfp_row_capture] registers that capture the west row inputs get 15 ps more hold margin while the stage repairs"
