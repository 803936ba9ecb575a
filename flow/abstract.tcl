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

# OPEN RESERVED TRACKS
# The abstract's Metal4 and Metal5 obstructions are cut open along each reserved track, by the
# wire width and the spacing, so that a chip wire on the track keeps its spacing to the block.
# Over the SRAM column Metal4 belongs to the macros, and there the reserved Metal4 tracks stay
# covered.
proc open_reserved_tracks { lef_in lef_out } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set column_east [[$block getDieArea] xMin]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
    }
  }

  foreach layer_name $::reserved_layers {
    set layer [$tech findLayer $layer_name]
    set half [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
    set vertical($layer_name) [expr { [$layer getDirection] eq "VERTICAL" }]
    set strips($layer_name) {}
    foreach track [reserved_track_lines $layer_name] {
      if { $vertical($layer_name) && $track - $half < $column_east } {
        continue
      }
      lappend strips($layer_name) [list [expr { $track - $half }] [expr { $track + $half }]]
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
    } elseif { $obstructions && [lindex $words 0] eq "RECT" && [info exists strips($layer_name)] } {
      set rect [lmap value [lrange $words 1 4] { expr { round($value * $dbu) } }]
      foreach piece [cut_strips $rect $strips($layer_name) $vertical($layer_name)] {
        puts $out "     RECT [join [lmap value $piece { format %.3f [expr { double($value) / $dbu }] }]] ;"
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
  puts "Abstract: $cut obstructions cut along [llength $strips(Metal4)] Metal4 and [llength $strips(Metal5)] Metal5 tracks"
}
