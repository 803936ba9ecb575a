# One line for each pin shape: name, direction, edge, layer, centre and size in microns. Signal
# pins lie on an edge of the die, and the supply pins are straps on the face of the block.
proc pin_edge { die box } {
  set gaps [list \
    west [expr { [$box xMin] - [$die xMin] }] \
    east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    north [expr { [$die yMax] - [$box yMax] }]]
  set edge face
  set nearest [expr { min([$box getDX], [$box getDY]) }]
  foreach {name gap} $gaps {
    if { $gap < $nearest } {
      set edge $name
      set nearest $gap
    }
  }
  return $edge
}

proc write_pin_order { path } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [pin_edge $die $box]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set along [expr { $edge in {west east} ? $y : $x }]
        lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
          [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
      }
    }
  }

  # By edge, then along it from the south or west corner
  set order {west 0 north 1 east 2 south 3 face 4}
  set rows [lsort -command [list apply {{order a b} {
    set edge [expr { [dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]] }]
    if { $edge != 0 } {
      return $edge
    }
    return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] }]
  }} $order] $rows]

  set out [open $path w]
  puts $out "pin,direction,edge,layer,x_um,y_um,width_um,height_um"
  foreach row $rows {
    lassign $row edge along name direction layer x y width height
    puts $out [join [list $name $direction $edge $layer $x $y $width $height] ,]
  }
  close $out
  puts "Pin order: [llength $rows] pin shapes in $path"
}
