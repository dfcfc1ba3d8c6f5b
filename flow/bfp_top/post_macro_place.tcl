# PLL keep-out: rows cut back to the PLL halo on every side
set block [ord::get_db_block]
set pll "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "bfp_pll" } {
    set pll $inst
  }
}
if { $pll == "NULL" } {
  utl::error FLW 950 "floorplan: no bfp_pll instance"
}

set halo [ord::microns_to_dbu $::env(PLL_HALO)]
set body [$pll getBBox]
set keep_x0 [expr { [$body xMin] - $halo }]
set keep_y0 [expr { [$body yMin] - $halo }]
set keep_x1 [expr { [$body xMax] + $halo }]
set keep_y1 [expr { [$body yMax] + $halo }]

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 ||
       [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row

  set west_sites [expr { max(0, ($keep_x0 - $x) / $site_width) }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $site_width
  }
  set east_start [expr { ($keep_x1 - $x + $site_width - 1) / $site_width }]
  if { $east_start < $sites } {
    odb::dbRow_create $block ${name}_east $site [expr { $x + $east_start * $site_width }] $y \
      $orient $direction [expr { $sites - $east_start }] $site_width
  }
  incr cut
}
utl::info FLW 951 "floorplan: $cut rows cut for the [ord::dbu_to_microns $halo] um PLL halo"

# Rows on the die's north and south edges are removed, because their outer rail would lose
# its vias to the M5 straps.
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] } {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
utl::info FLW 957 "floorplan: $edge_rows rows removed at the die edges"
