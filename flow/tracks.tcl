# Every fourth track on Metal4 and Metal5, counted from the die origin, is kept for the chip's
# own routes. Period and offset come from the database's track grid.
set ::reserved_layers {Metal4 Metal5}
set ::reserved_every 4

proc track_coordinates { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $grid eq "NULL" } {
    error "no track grid on $layer_name"
  }
  if { [$layer getDirection] eq "VERTICAL" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc reserved_track_lines { layer_name } {
  set reserved {}
  set index 0
  foreach coordinate [track_coordinates $layer_name] {
    if { $index % $::reserved_every == 0 } {
      lappend reserved $coordinate
    }
    incr index
  }
  return $reserved
}

proc free_track_lines { layer_name low high } {
  set free {}
  set index 0
  foreach coordinate [track_coordinates $layer_name] {
    if { $index % $::reserved_every != 0 && $coordinate >= $low && $coordinate <= $high } {
      lappend free $coordinate
    }
    incr index
  }
  return $free
}
