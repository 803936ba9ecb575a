# CLOCK GATE ENABLES
# A clock gate takes its clock about 2 ns before the registers that launch its enable, and
# repair_timing leaves paths into a gate's enable unchanged (setup -0.284 ns after the clock tree
# over 400 passes, run route-channels). Each slow stage on the worst path into a failing gate
# takes the strongest cell of its kind, and a buffer where the load stays large. The parasitics are
# estimated again after each change: the timing update after a second change stopped with
# EST-0104 (inconsistent parasitics state) in the tree stage of run r10.
proc strongest_variant { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem drive] } {
    return $master
  }
  set best $master
  set best_drive $drive
  foreach cell [get_lib_cells */${stem}*] {
    set name [get_name $cell]
    if { [regexp "^[string map {+ \\+} $stem](\[0-9\]+)\$" $name -> other] && $other > $best_drive } {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

set ::gate_enable_buffers 0

proc repair_gate_enables { parasitics } {
  set changed 0
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set path [find_timing_paths -to $enable -path_delay max]
    if { [llength $path] == 0 || [get_property $path slack] >= 0 } {
      continue
    }
    # The path's points are read whole before any change, since the timing update after a change
    # frees them (a crash in sta::Properties::getProperty in a session on run r15b's global routes).
    set points [lmap point [get_property $path points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
    set previous_arrival 0
    foreach point $points {
      lassign $point pin arrival
      set delay [expr { $arrival - $previous_arrival }]
      set previous_arrival $arrival
      if { [get_property $pin direction] ne "output" || $delay < 0.4e-9 || [get_property $pin is_clock] } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if { [string match sg13g2_sdfrbpq* $master] } {
        continue
      }
      set stronger [strongest_variant $master]
      if { $stronger ne $master } {
        replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
        puts "Gate enable [get_full_name $gate]: [get_full_name $inst] $master to $stronger"
        estimate_parasitics $parasitics
        incr changed
      } else {
        set net [get_nets -of_objects $pin]
        set name fse_gate_enable_$::gate_enable_buffers
        incr ::gate_enable_buffers
        insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name ${name}_net
        puts "Gate enable [get_full_name $gate]: buffer $name on [get_full_name $net]"
        estimate_parasitics $parasitics
        incr changed
      }
    }
  }
  return $changed
}

proc repair_clock_gate_enables { parasitics } {
  for { set round 0 } { $round < 3 } { incr round } {
    set changed [repair_gate_enables $parasitics]
    puts "Clock gate enable repair round $round: $changed changes"
    if { $changed == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics $parasitics
  }
}
