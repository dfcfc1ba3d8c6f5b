# Top pins, scan flops, then the station regions
source $::env(TOP_PLAN_DIR)/pins.tcl

source $::env(COMMON_FLOW_DIR)/scan.tcl
scan_swap_flops scan_en

# The placer has no reason to pull a station toward its end of the spine, since the pin to
# station to station to pin length is the same anywhere along it. Each station gets a region.
proc bfp_station_region { station x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $station]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $station]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match "${station}.*" [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 940 "floorplan: no cells of $station"
  }
  utl::info FLW 941 "floorplan: $members cells of $station in ($x0 $y0) ($x1 $y1)"
}
source $::env(TOP_PLAN_DIR)/regions.tcl
