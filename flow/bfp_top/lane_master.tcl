# The top's bfp_lane master against the routed lane's abstract

# Size, pin shapes and obstructions of the one macro in a LEF file, in database units
proc bfp_read_macro_lef { lef_path dbu } {
  set input [open $lef_path r]
  set lines [split [read $input] "\n"]
  close $input

  set macro [dict create size {} pins {} obstructions {}]
  set section ""
  set pin ""
  set layer ""
  foreach line $lines {
    set line [string trim $line]
    if { [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
      dict set macro size [list [expr { round($width * $dbu) }] [expr { round($height * $dbu) }]]
    } elseif { [regexp {^PIN\s+(\S+)} $line -> pin] } {
      set section pin
    } elseif { [regexp {^OBS$} $line] } {
      set section obstructions
    } elseif { [regexp {^LAYER\s+(\S+)\s*;} $line -> layer] } {
    } elseif { [regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
      set box [list $layer]
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr { round($value * $dbu) }]
      }
      if { $section == "pin" } {
        dict lappend macro pins [list $pin {*}$box]
      } elseif { $section == "obstructions" } {
        dict lappend macro obstructions $box
      } else {
        utl::error FLW 990 "lane master: shape outside a pin or OBS in $lef_path: $line"
      }
    } elseif { [regexp {^POLYGON} $line] } {
      utl::error FLW 991 "lane master: polygons are not read ($lef_path)"
    } elseif { $section == "pin" && $line eq "END $pin" } {
      set section ""
    }
  }
  if { [dict get $macro size] == {} } {
    utl::error FLW 992 "lane master: no SIZE in $lef_path"
  }
  return $macro
}

# The same of a database master
proc bfp_read_master { master } {
  set macro [dict create size [list [$master getWidth] [$master getHeight]] pins {} obstructions {}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend macro pins [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    dict lappend macro obstructions [list [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $macro
}

# Area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc bfp_union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set cx [expr { ([lindex $xs $i] + [lindex $xs [expr { $i + 1 }]]) / 2.0 }]
      set cy [expr { ([lindex $ys $j] + [lindex $ys [expr { $j + 1 }]]) / 2.0 }]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 } {
          set area [expr { $area + ([lindex $xs [expr { $i + 1 }]] - [lindex $xs $i]) * \
                                   ([lindex $ys [expr { $j + 1 }]] - [lindex $ys $j]) }]
          break
        }
      }
    }
  }
  return $area
}

proc bfp_boxes_by_layer { boxes } {
  set layers [dict create]
  foreach box $boxes {
    dict lappend layers [lindex $box 0] [lrange $box 1 4]
  }
  return $layers
}

# Differences between the database's master and the LEF, one line each
proc bfp_lane_master_differences { master lef_path } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lef [bfp_read_macro_lef $lef_path $dbu]
  set db [bfp_read_master $master]
  set differences {}

  if { [dict get $lef size] != [dict get $db size] } {
    lappend differences "size [dict get $db size] in the database, [dict get $lef size] in the LEF"
  }

  set lef_pins [lsort [dict get $lef pins]]
  set db_pins [lsort [dict get $db pins]]
  if { $lef_pins != $db_pins } {
    set only_db 0
    set only_lef 0
    foreach shape $db_pins {
      if { [lsearch -sorted -exact $lef_pins $shape] < 0 } {
        if { [incr only_db] == 1 } {
          lappend differences "pin shape only in the database: $shape"
        }
      }
    }
    foreach shape $lef_pins {
      if { [lsearch -sorted -exact $db_pins $shape] < 0 } {
        if { [incr only_lef] == 1 } {
          lappend differences "pin shape only in the LEF: $shape"
        }
      }
    }
    lappend differences "pin shapes: [llength $db_pins] in the database, [llength $lef_pins] in the LEF, $only_db and $only_lef unmatched"
  }

  set lef_layers [bfp_boxes_by_layer [dict get $lef obstructions]]
  set db_layers [bfp_boxes_by_layer [dict get $db obstructions]]
  foreach layer [lsort -unique [concat [dict keys $lef_layers] [dict keys $db_layers]]] {
    set lef_boxes [expr { [dict exists $lef_layers $layer] ? [dict get $lef_layers $layer] : {} }]
    set db_boxes [expr { [dict exists $db_layers $layer] ? [dict get $db_layers $layer] : {} }]
    set lef_area [bfp_union_area $lef_boxes]
    set db_area [bfp_union_area $db_boxes]
    set both_area [bfp_union_area [concat $lef_boxes $db_boxes]]
    if { $lef_area != $both_area || $db_area != $both_area } {
      lappend differences [format "obstruction on %s: %.3f um2 in the database, %.3f um2 in the LEF, %.3f um2 in either" \
        $layer [expr { $db_area / double($dbu * $dbu) }] [expr { $lef_area / double($dbu * $dbu) }] \
        [expr { $both_area / double($dbu * $dbu) }]]
    }
  }
  return $differences
}

# Stops the stage when the master differs from the LEF
proc bfp_check_lane_master { lef_path } {
  set master [[ord::get_db] findMaster bfp_lane]
  if { $master == "NULL" } {
    utl::error FLW 993 "lane master: no bfp_lane master in the database"
  }
  set differences [bfp_lane_master_differences $master $lef_path]
  foreach line $differences {
    utl::warn FLW 994 "lane master: $line"
  }
  if { [llength $differences] > 0 } {
    utl::error FLW 995 "lane master: the database's bfp_lane differs from $lef_path in [llength $differences] ways"
  }
  utl::info FLW 996 "lane master: bfp_lane matches $lef_path (size, [llength [$master getMTerms]] pins, obstructions)"
}

# The placed database keeps the master that synthesis read. A master's obstructions cannot be
# removed in the database, only added, so the routed abstract's obstructions are added to it;
# the check then stops the stage if the two still differ (pins, size, or a placed obstruction
# that the routed abstract leaves open).
proc bfp_take_lane_master { lef_path } {
  set master [[ord::get_db] findMaster bfp_lane]
  if { $master == "NULL" } {
    utl::error FLW 993 "lane master: no bfp_lane master in the database"
  }
  if { [llength [bfp_lane_master_differences $master $lef_path]] == 0 } {
    utl::info FLW 999 "lane master: bfp_lane already matches $lef_path"
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set added 0
  foreach box [dict get [bfp_read_macro_lef $lef_path $dbu] obstructions] {
    lassign $box layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" } {
      utl::error FLW 997 "lane master: no layer $layer_name"
    }
    odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
    incr added
  }
  utl::info FLW 998 "lane master: $added obstructions of $lef_path added to bfp_lane"
  bfp_check_lane_master $lef_path
}
