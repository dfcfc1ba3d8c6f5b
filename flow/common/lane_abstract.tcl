# Lane abstract obstructions over the whole outline

# write_abstract_lef -bloat_occupied_layers stops each layer's obstruction at the outermost shape
# it finds, which left a strip of 0.5 um open along the placed lane's bottom edge and 0.03 um
# along the routed lane's, and the top's router ran a wire into the lane there. Every obstruction
# is widened to the lane's full outline, so the placed and the routed abstracts block the same
# area. The pins stay on the lane's edges, where the top reaches them from outside.
proc bfp_fill_abstract_obstructions { lef_path } {
  set input [open $lef_path r]
  set lines [split [read $input] "\n"]
  close $input

  set size ""
  foreach line $lines {
    if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
      set size [list $width $height]
      break
    }
  }
  if { $size == "" } {
    utl::error FLW 962 "abstract: no SIZE in $lef_path"
  }
  lassign $size width height

  set output_lines {}
  set in_obstructions 0
  set layer_rect_written 0
  set layers 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstructions 1
    } elseif { $in_obstructions && [regexp {^\s*END\s*$} $line] } {
      set in_obstructions 0
    } elseif { $in_obstructions && [regexp {^\s*LAYER\s+\S+\s*;} $line] } {
      lappend output_lines $line "     RECT  0 0 $width $height ;"
      incr layers
      continue
    } elseif { $in_obstructions && [regexp {^\s*(RECT|POLYGON)\s} $line] } {
      continue
    } elseif { $in_obstructions } {
      utl::error FLW 963 "abstract: unexpected obstruction line '$line' in $lef_path"
    }
    lappend output_lines $line
  }
  if { $layers == 0 } {
    utl::error FLW 964 "abstract: no obstructions in $lef_path"
  }

  set output [open $lef_path w]
  puts -nonewline $output [join $output_lines "\n"]
  close $output
  utl::info FLW 965 "abstract: $layers obstruction layers widened to 0 0 $width $height"
}
