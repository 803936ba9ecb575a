source $::env(FSE_FLOW)/tracks.tcl

# Rectangles left of {x0 y0 x1 y1} once the strips {low high} are cut out across it
proc cut_strips { rect strips vertical } {
  lassign $rect x0 y0 x1 y1
  set pieces {}
  set start [expr { $vertical ? $x0 : $y0 }]
  set end [expr { $vertical ? $x1 : $y1 }]
  foreach strip [lsort -integer -index 0 $strips] {
    lassign $strip low high
    if { $high <= $start || $low >= $end } {
      continue
    }
    if { $low > $start } {
      lappend pieces [expr { $vertical ? [list $start $y0 $low $y1] : [list $x0 $start $x1 $low] }]
    }
    set start [expr { max($start, $high) }]
  }
  if { $start < $end } {
    lappend pieces [expr { $vertical ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end] }]
  }
  return $pieces
}

# Strips {low high} cut around the reserved track lines. Each side of a strip keeps the wire's
# half width plus the spacing that the layer's table asks next to the obstruction left on that
# side, so a chip wire centred on the track meets the rule against the abstract. Beside the wide
# obstruction over the SRAM column that spacing is 0.6 um. The wider side may uncover block metal
# on the next track, which is legal against the centred wire, and no second wire fits there.
proc reserved_strips { layer lines low high run } {
  set half_width [expr { [$layer getWidth] / 2 }]
  set spacing [$layer getSpacing]
  set strips {}
  foreach line $lines {
    lappend strips [list [expr { $line - $half_width - $spacing }] [expr { $line + $half_width + $spacing }]]
  }
  set widened {}
  set count [llength $strips]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $strips $index] strip_low strip_high
    set line [lindex $lines $index]
    set west [expr { $index == 0 ? $low : [lindex $strips [expr { $index - 1 }] 1] }]
    set east [expr { $index == $count - 1 ? $high : [lindex $strips [expr { $index + 1 }] 0] }]
    set west_spacing [$layer findV55Spacing [expr { max($strip_low - $west, [$layer getWidth]) }] $run]
    set east_spacing [$layer findV55Spacing [expr { max($east - $strip_high, [$layer getWidth]) }] $run]
    lappend widened [list [expr { $line - $half_width - $west_spacing }] [expr { $line + $half_width + $east_spacing }]]
  }
  return $widened
}

# OPEN RESERVED TRACKS
# The abstract's Metal4 and Metal5 obstructions are cut open along each reserved track. Over the
# SRAM column Metal4 belongs to the macros, so there the reserved Metal4 tracks stay covered,
# and they open south and north of it. A track beside the column opens only where a wire on it
# keeps the wide-metal spacing to the column's obstruction.
proc open_reserved_tracks { lef_in lef_out } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set column {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $column eq "" } {
        set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $column x0 y0 x1 y1
        set column [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
          [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
      }
    }
  }

  # Bands along each layer's direction, each {low high strips}
  foreach layer_name $::reserved_layers {
    set layer [$tech findLayer $layer_name]
    set lines [lsort -integer [reserved_track_lines $layer_name]]
    set vertical($layer_name) [expr { [$layer getDirection] eq "VERTICAL" }]
    if { $vertical($layer_name) } {
      lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] across_low across_high along_low along_high
    } else {
      lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] across_low across_high along_low along_high
    }
    if { $vertical($layer_name) && $column ne "" } {
      lassign $column column_x0 column_y0 column_x1 column_y1
      set reach [expr { [$layer getWidth] / 2 + [$layer findV55Spacing [expr { $column_x1 - $column_x0 }] \
        [expr { $column_y1 - $column_y0 }]] }]
      set beside {}
      foreach line $lines {
        if { $line + $reach <= $column_x0 || $line - $reach >= $column_x1 } {
          lappend beside $line
        }
      }
      set bands($layer_name) {}
      foreach {low high band_lines} [list $along_low $column_y0 $lines $column_y0 $column_y1 $beside \
                                          $column_y1 $along_high $lines] {
        if { $high > $low } {
          lappend bands($layer_name) [list $low $high \
            [reserved_strips $layer $band_lines $across_low $across_high [expr { $high - $low }]]]
        }
      }
    } else {
      set bands($layer_name) [list [list $along_low $along_high \
        [reserved_strips $layer $lines $across_low $across_high [expr { $along_high - $along_low }]]]]
    }
  }

  set in [open $lef_in r]
  set out [open $lef_out w]
  set obstructions 0
  set layer_name ""
  set cut 0
  while { [gets $in line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "OBS" } {
      set obstructions 1
    } elseif { $obstructions && [lindex $words 0] eq "END" } {
      set obstructions 0
    } elseif { $obstructions && [lindex $words 0] eq "LAYER" } {
      set layer_name [lindex $words 1]
    } elseif { $obstructions && [lindex $words 0] eq "RECT" && [info exists bands($layer_name)] } {
      lassign [lmap value [lrange $words 1 4] { expr { round($value * $dbu) } }] x0 y0 x1 y1
      foreach band $bands($layer_name) {
        lassign $band low high strips
        if { $vertical($layer_name) } {
          set rect [list $x0 [expr { max($y0, $low) }] $x1 [expr { min($y1, $high) }]]
        } else {
          set rect [list [expr { max($x0, $low) }] $y0 [expr { min($x1, $high) }] $y1]
        }
        if { [lindex $rect 2] <= [lindex $rect 0] || [lindex $rect 3] <= [lindex $rect 1] } {
          continue
        }
        foreach piece [cut_strips $rect $strips $vertical($layer_name)] {
          puts $out "     RECT [join [lmap value $piece { format %.3f [expr { double($value) / $dbu }] }]] ;"
        }
      }
      incr cut
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if { $cut == 0 } {
    error "no Metal4 or Metal5 obstruction found in $lef_in"
  }
  foreach layer_name $::reserved_layers {
    lappend opened "$layer_name [join [lmap band $bands($layer_name) {
      format "%d tracks from %.2f to %.2f um" [llength [lindex $band 2]] \
        [expr { double([lindex $band 0]) / $dbu }] [expr { double([lindex $band 1]) / $dbu }]
    }] {, }]"
  }
  puts "Abstract: $cut obstructions cut open along [join $opened {; }]"
}
