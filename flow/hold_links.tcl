# HOLD ON THE LINKS THAT THE RESIZER LEAVES
# repair_timing -hold leaves some endpoints short of its margin (RSZ-0064). In run r14 they were
# 13 scan data pins, each fed straight from the Q of a flop on another clock branch, such as
# u_soft_output.remainder[13] to u_sequencer.mismatch_count[2]/SCD, which stayed at -0.102 ns
# against a 0.08 ns margin from the resizer's tenth iteration to its last. Each such endpoint with
# setup slack to spare gets a delay cell in front of that pin alone, so that no other load of the
# net is slowed; the ECO's legalization and route then take the cell in with the other edits.
# Returns the number of cells inserted.
proc repair_hold_links { margin cell min_setup rounds } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # The path ends are read whole before any other timing query, which would free them.
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set pins {}
    foreach end $ends {
      lassign $end pin hold
      if { [get_property $pin is_port] } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup < $min_setup } {
        puts [format "Hold links: [get_full_name $pin] left at %.3f ns, setup slack %.3f ns" $hold $setup]
        continue
      }
      lappend pins $pin
    }
    if { [llength $pins] == 0 } {
      break
    }
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr { double([lindex $location 0]) / $dbu }]
      set y [expr { double([lindex $location 1]) / $dbu }]
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_link_${round}_$inserted
      incr inserted
    }
    puts "Hold links: round $round, [llength $pins] delay cells"
  }
  set left [sta::worst_slack -min]
  puts [format "Hold links: %d delay cells, worst hold %.3f ns" $inserted $left]
  return $inserted
}
