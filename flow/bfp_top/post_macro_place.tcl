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

# Lane port registers beside their lane's pins. The placer spread them over the spine, up to
# 164 um from the pins they drive (runs/bfp_top_place_2.rst). Each register gets a region on the
# spine side of its lane, in the band of the lane's edge that holds its pin; registers without a
# lane pin of their own get the whole band. Like the stations' regions, these guide global
# placement only (flow/bfp_top/pre_detail_place.tcl).
# The lane pin that a register drives or reads, seen through up to three cells of logic (SDFH
# has only QN, so most outputs pass an inverter, and the valid and credit flags pass the reset's
# AND gate)
proc bfp_lane_pin_of { inst lane } {
  set nets {}
  foreach pin {QN D} {
    set term [$inst findITerm $pin]
    if { $term != "NULL" && [$term getNet] != "NULL" } {
      lappend nets [$term getNet]
    }
  }
  set seen [dict create]
  for { set level 0 } { $level < 4 && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen [$net getName]] || [$net getSigType] != "SIGNAL" } {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $lane } {
          return $other
        }
        set master [$other_inst getMaster]
        if { $other_inst == $inst || [$master isBlock] || [$master isSequential] ||
             [regexp {^(ICG|SDF|DFF|TIE)} [$master getName]] } {
          continue
        }
        foreach term [$other_inst getITerms] {
          if { ([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] != "NULL" && [$term getNet] != $net } {
            lappend next [$term getNet]
          }
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

proc bfp_lane_port_regions { side depth_um bands } {
  set block [ord::get_db_block]
  set lane [$block findInst u_lane_$side]
  if { $lane == "NULL" } {
    utl::error FLW 952 "floorplan: no lane u_lane_$side"
  }
  set port "u_lane_port_$side"
  set registers {}
  foreach inst [$block getInsts] {
    if { [string match "${port}.*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      lappend registers $inst
    }
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 953 "floorplan: no registers of $port"
  }

  # the lane's spine-facing edge, and the span of its signal pins along it
  set lane_box [$lane getBBox]
  set die [$block getDieArea]
  set east_lane [expr { [$lane_box xMin] - [$die xMin] > [$die xMax] - [$lane_box xMax] }]
  set depth [ord::microns_to_dbu $depth_um]
  if { $east_lane } {
    set x0 [expr { [$lane_box xMin] - $depth }]
    set x1 [$lane_box xMin]
  } else {
    set x0 [$lane_box xMax]
    set x1 [expr { [$lane_box xMax] + $depth }]
  }
  set pin_of [dict create]
  set y_low 1e12
  set y_high -1e12
  foreach inst $registers {
    set term [bfp_lane_pin_of $inst $lane]
    if { $term == "NULL" } {
      continue
    }
    set box [$term getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict set pin_of [$inst getName] $y
    set y_low [expr { min($y_low, $y) }]
    set y_high [expr { max($y_high, $y) }]
  }
  if { [dict size $pin_of] == 0 } {
    utl::error FLW 954 "floorplan: no register of $port reaches a pin of u_lane_$side"
  }

  # one region a band, and one over the whole span for registers without a pin; an empty
  # region makes the global placer diverge, so only bands with registers get one
  set margin [ord::microns_to_dbu 2.0]
  set step [expr { ($y_high - $y_low) / double($bands) }]
  set members [dict create]
  foreach inst $registers {
    if { [dict exists $pin_of [$inst getName]] } {
      set band [expr { min($bands - 1, int(([dict get $pin_of [$inst getName]] - $y_low) / max(1.0, $step))) }]
    } else {
      set band $bands
    }
    dict lappend members $band $inst
  }
  set counts {}
  for { set band 0 } { $band <= $bands } { incr band } {
    if { ![dict exists $members $band] } {
      lappend counts 0
      continue
    }
    if { $band < $bands } {
      set y0 [expr { int($y_low + $band * $step) - $margin }]
      set y1 [expr { int($y_low + ($band + 1) * $step) + $margin }]
      set name "${port}_band$band"
    } else {
      set y0 [expr { int($y_low) - $margin }]
      set y1 [expr { int($y_high) + $margin }]
      set name "${port}_span"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $band] {
      $group addInst $inst
    }
    lappend counts [llength [dict get $members $band]]
  }
  utl::info FLW 955 [format "floorplan: %s registers in x %.3f to %.3f um, bands of %.1f um from y %.3f um: %s, %d without a lane pin" \
    $port [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [expr { $step / double([$block getDbUnitsPerMicron]) }] \
    [ord::dbu_to_microns $y_low] [lrange $counts 0 end-1] [lindex $counts end]]
}

foreach side {nw ne sw se} {
  bfp_lane_port_regions $side 10.0 4
}
