# Every fourth track on Metal4 and Metal5, counted from the die origin, is kept for the chip's
# own routes. Period and offset come from the database's track grid.
set ::reserved_layers {Metal4 Metal5}
set ::reserved_every 4

# {coordinate index}: each track of the layer with its index from the die edge
proc indexed_tracks { layer_name } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    error "no track grid on $layer_name"
  }
  if { [$layer getDirection] eq "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
    set edge [[$block getDieArea] xMin]
    set coordinates [$grid getGridX]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set edge [[$block getDieArea] yMin]
    set coordinates [$grid getGridY]
  }
  return [lmap coordinate $coordinates {
    list $coordinate [expr { round(double($coordinate - $edge) / $step) }]
  }]
}

proc reserved_track_lines { layer_name } {
  set reserved {}
  foreach track [indexed_tracks $layer_name] {
    lassign $track coordinate index
    if { $index % $::reserved_every == 0 } {
      lappend reserved $coordinate
    }
  }
  return $reserved
}

proc free_track_lines { layer_name low high } {
  set free {}
  foreach track [indexed_tracks $layer_name] {
    lassign $track coordinate index
    if { $index % $::reserved_every != 0 && $coordinate >= $low && $coordinate <= $high } {
      lappend free $coordinate
    }
  }
  return $free
}
