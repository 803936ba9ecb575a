source $::env(FSE_FLOW)/tracks.tcl

# Each reserved Metal4 and Metal5 track keeps the blockage that the floorplan gave it.
proc check_reserved_blockages { } {
  set block [ord::get_db_block]
  foreach layer_name $::reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
    set blocked [dict create]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] ne $layer } {
        continue
      }
      if { $vertical } {
        dict set blocked [expr { ([$box xMin] + [$box xMax]) / 2 }] 1
      } else {
        dict set blocked [expr { ([$box yMin] + [$box yMax]) / 2 }] 1
      }
    }
    set tracks [reserved_track_lines $layer_name]
    set open 0
    foreach track $tracks {
      if { ![dict exists $blocked $track] } {
        incr open
      }
    }
    puts "Reserved $layer_name tracks: [llength $tracks], without blockage $open"
    if { $open > 0 } {
      error "$open reserved $layer_name tracks have lost their blockage"
    }
  }
}

proc report_route_timing { report } {
  report_worst_slack -max -digits 3 > $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
  report_design_area >> $report
  puts "Timing in $report"
}
