# The bus and sample input pins stand in their bands over the SRAM column. The global placer
# pulled their loads towards them, into the rows above and below the column, and joined the two
# groups by wires that crossed the macros upright (run route-channels). For global placement
# each such pin is shown at the column's east edge, where its Metal5 net leaves the band, and
# put back on the die edge afterwards.
proc column_east_edge { } {
  set block [ord::get_db_block]
  set east [[$block getDieArea] xMin]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set east [expr { max($east, [[$inst getBBox] xMax]) }]
    }
  }
  return $east
}

proc band_input_pins { } {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    foreach pattern {tbus_in_* smp_*} {
      if { [string match $pattern [$bterm getName]] } {
        lappend pins $bterm
        break
      }
    }
  }
  return $pins
}

proc anchor_band_pins { } {
  set east [column_east_edge]
  set ::band_pin_boxes {}
  foreach bterm [band_input_pins] {
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend ::band_pin_boxes [list $bpin $status $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set width [expr { [$box xMax] - [$box xMin] }]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $east $y0 [expr { $east + $width }] $y1
      }
    }
  }
  puts "Band input pins shown at the column's east edge: [llength $::band_pin_boxes]"
}

proc restore_band_pins { } {
  foreach bpin [lsort -unique [lmap entry $::band_pin_boxes { lindex $entry 0 }]] {
    foreach box [$bpin getBoxes] {
      odb::dbBox_destroy $box
    }
  }
  foreach entry $::band_pin_boxes {
    lassign $entry bpin status layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  puts "Band input pins back on the die edge: [llength $::band_pin_boxes]"
  set ::band_pin_boxes {}
}
