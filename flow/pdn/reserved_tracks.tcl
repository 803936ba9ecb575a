# Tracks are counted from the die origin along the layer's track grid, so the
# reserved set is every grid line whose index from the die edge is a multiple
# of four. Returns the first reserved coordinate and the period, in DBU.
proc reserved_tracks { layer_name } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    error "no track grid on $layer_name"
  }
  set die [$block getDieArea]
  if { [$layer getDirection] eq "VERTICAL" } {
    set patterns [$grid getNumGridPatternsX]
    lassign [$grid getGridPatternX 0] origin count step
    set edge [$die xMin]
  } else {
    set patterns [$grid getNumGridPatternsY]
    lassign [$grid getGridPatternY 0] origin count step
    set edge [$die yMin]
  }
  if { $patterns != 1 } {
    error "$layer_name has $patterns track patterns, expected one"
  }
  set index [expr { round(double($origin - $edge) / $step) }]
  set first [expr { $origin + (((4 - $index % 4) % 4) * $step) }]
  return [list $first [expr { 4 * $step }]]
}
