# SIZING ON THE EXTRACTED ROUTES (flow/eco.tcl)
# The resizer times every net that it changes by the placement estimate, so on the routed
# database it chooses its moves partly on estimates: in run r18 its repair reached -0.742 ns and
# the route gave -1.007 ns, and with the estimate scaled for each corner (run x5) it reached
# -0.794 ns against -0.984 ns routed. Here the detailed routes are still in place and their
# extraction is loaded, and a cell's master is changed in the database itself, which keeps the
# extracted parasitics of its nets; each move is therefore timed on the routes as they are.
# repair_timing cannot serve here: on the routed database it stops with signal 11 in
# grt::GlobalRouter::addDirtyNet at its first sizing move (runs x3 and x4).
#
# For each endpoint that misses setup, worst first, each cell on its worst path that drives a
# stage of at least FSE_ECO_SIZE_MIN_STAGE ns takes the next stronger cell of its kind when that
# raises the total negative slack by at least FSE_ECO_SIZE_MIN_GAIN ns and leaves the worst slack
# no lower; otherwise its master is put back. Passes repeat while one gains.
# Returns the number of cells changed.

# Stronger drives of a master, weakest first, leaving out cells that the flow does not use
proc stronger_variants { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem drive] } {
    return {}
  }
  set variants {}
  foreach cell [get_lib_cells */${stem}*] {
    set name [get_name $cell]
    if { ![regexp "^[string map {+ \\+} $stem](\[0-9\]+)\$" $name -> other] || $other <= $drive } {
      continue
    }
    if { [get_property $cell dont_use] } {
      continue
    }
    lappend variants [list $other $name]
  }
  return [lmap entry [lsort -integer -index 0 -unique $variants] { lindex $entry 1 }]
}

proc size_on_extraction { max_passes min_stage min_gain } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed {}
  for { set pass 1 } { $pass <= $max_passes } { incr pass } {
    set pass_start [sta::total_negative_slack -max]
    # Slacks are in ns, path arrivals in seconds.
    # Endpoints are read whole before any change, since a timing update frees the path objects.
    set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
                               -endpoint_path_count 1 -sort_by_slack] {
      get_full_name [get_property $path endpoint]
    }]
    set moves 0
    foreach endpoint $endpoints {
      set path [find_timing_paths -to [get_pins $endpoint] -path_delay max]
      if { [llength $path] == 0 || [get_property $path slack] >= 0 } {
        continue
      }
      set points [lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival] \
          [get_property [get_property $point pin] direction] [get_property [get_property $point pin] is_clock]
      }]
      set previous 0
      foreach point $points {
        lassign $point pin_name arrival direction is_clock
        set stage [expr { $arrival - $previous }]
        set previous $arrival
        if { $direction ne "output" || $is_clock || $stage < $min_stage * 1e-9 } {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
        if { $inst eq "NULL" } {
          continue
        }
        set master [[$inst getMaster] getName]
        set worst [sta::worst_slack -max]
        set total [sta::total_negative_slack -max]
        set best {}
        set best_total $total
        foreach variant [stronger_variants $master] {
          $inst swapMaster [$db findMaster $variant]
          set new_worst [sta::worst_slack -max]
          set new_total [sta::total_negative_slack -max]
          if { $new_worst >= $worst && $new_total >= $best_total + $min_gain } {
            set best $variant
            set best_total $new_total
          }
        }
        if { $best ne "" } {
          $inst swapMaster [$db findMaster $best]
          lappend changed $inst
          incr moves
        } else {
          $inst swapMaster [$db findMaster $master]
        }
      }
    }
    set pass_end [sta::total_negative_slack -max]
    puts [format "Extracted sizing: pass %d, %d cells stronger, setup %.3f ns, TNS %.3f ns to %.3f ns" \
      $pass $moves [sta::worst_slack -max] $pass_start $pass_end]
    if { $moves == 0 } {
      break
    }
  }
  return [llength [lsort -unique $changed]]
}
