# CAPTURE CLOCK DELAYS
# The registers that end the worst setup paths have time to spare on the paths that they launch
# and on hold: in run r19 the filter multiplier's im_re_high[18] missed setup by 0.984 ns with
# 4.98 ns of setup slack after it and 0.83 ns of hold slack at the fast corner. Such a register
# gets a delay cell of its own in front of its clock pin, so that it captures later. The cell is
# chosen from the strongest delay down, and a weaker one replaces it while the register would lose
# more than the keeps allow on the paths that it launches or on hold. Port registers are left
# alone, since sign-off holds their clock arrival near the mean. The cell drives the register
# alone, and a register is left alone where it is the last one on its leaf net, so that every
# leaf net still feeds a register and no clock trunk is added.
# Returns the number of cells inserted, and leaves the delayed clock pins in ::capture_delayed_pins.
proc delay_capture_clocks { target out_keep hold_keep cells per_register rounds } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set delayed [dict create]
  set ::capture_delayed_pins {}
  set ports [port_registers]
  puts "Capture delay: [dict size $ports] port registers left alone"
  for { set round 1 } { $round <= $rounds } { incr round } {
    # The path ends are read whole before any other timing query, which would free them.
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    set registers {}
    foreach end $ends {
      lassign $end end_name start_name
      set pin [get_pins -quiet $end_name]
      if { $pin eq "" || [get_ports -quiet $start_name] ne "" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { ([dict exists $delayed $name] && [dict get $delayed $name] >= $per_register) ||
           ![string match sg13g2_*df* $master] } {
        continue
      }
      if { [lsearch -exact $registers $name] < 0 } {
        lappend registers $name
      }
    }
    set added 0
    foreach name $registers {
      set clock_pin [get_pins $name/CLK]
      set inputs {}
      set data {}
      foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
        set lib_pin [get_property $pin lib_pin_name]
        if { $lib_pin ne "CLK" } {
          lappend inputs $pin
        }
        if { $lib_pin ni {CLK SCD SCE} } {
          lappend data $pin
        }
      }
      set outputs [get_pins -quiet $name/* -filter "direction == output"]
      if { [dict exists $ports $name] } {
        continue
      }
      set setup [min_property $inputs slack_max]
      set out [min_property $outputs slack_max]
      set hold [min_property $data slack_min]
      if { $setup >= $target || $out - $out_keep < 0.05 || $hold - $hold_keep < 0.05 } {
        puts [format "Capture delay: %s left, setup %.3f, after it %.3f, hold %.3f ns" $name $setup $out $hold]
        continue
      }
      if { [direct_registers [get_nets -of_objects $clock_pin]] < 2 } {
        puts "Capture delay: $name left, the last register on its clock net"
        continue
      }
      set late [get_property $clock_pin arrival_max_rise]
      set early [get_property $clock_pin arrival_min_rise]
      set location [[sta::sta_to_db_inst [get_cells $name]] getLocation]
      set x [expr { double([lindex $location 0]) / $dbu }]
      set y [expr { double([lindex $location 1]) / $dbu }]
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $clock_pin] \
        -location [list $x $y] -buffer_name skew_delay]
      incr inserted
      incr added
      dict incr delayed $name
      lappend ::capture_delayed_pins $clock_pin

      # Weaker cells while the register loses too much after it or on hold
      set inst [sta::sta_to_db_inst $buffer]
      foreach weaker [lrange $cells 1 end] {
        set shift [expr { [get_property $clock_pin arrival_max_rise] - $late }]
        set shift_early [expr { [get_property $clock_pin arrival_min_rise] - $early }]
        if { $shift <= $out - $out_keep && $shift_early <= $hold - $hold_keep } {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $weaker]
      }
      set shift [expr { [get_property $clock_pin arrival_max_rise] - $late }]
      set shift_early [expr { [get_property $clock_pin arrival_min_rise] - $early }]
      puts [format "Capture delay: %s %s %s, clock %+.3f ns late, %+.3f ns early; setup %.3f, after it %.3f, hold %.3f ns before" \
        $name [$inst getName] [[$inst getMaster] getName] $shift $shift_early $setup $out $hold]
    }
    puts [format "Capture delay: round %d, %d cells, setup %.3f ns, hold %.3f ns" $round $added \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    if { $added == 0 } {
      break
    }
  }
  return $inserted
}

# Registers with a path from an input port or to an output port, traced through the netlist.
# The clocks and the scan controls, which reach every register, are not traced.
proc port_registers { } {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
         [$bterm getName] ni {clk ring_clk scan_mode scan_en} } {
      lappend queue [$bterm getNet]
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set kind [stage_kind [$inst getMaster]]
      if { $kind eq "register" } {
        dict set registers [$inst getName] 1
      } elseif { $kind eq "logic" } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
      lappend queue [$bterm getNet]
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set kind [stage_kind [$inst getMaster]]
      if { $kind eq "register" } {
        dict set registers [$inst getName] 1
      } elseif { $kind eq "logic" } {
        foreach input [$inst getITerms] {
          if { [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" } {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return $registers
}

# A flop is a register, a clock gate, latch or macro ends a trace, and any other cell is logic
proc stage_kind { master } {
  if { [$master isBlock] } {
    return stop
  }
  set name [$master getName]
  if { [$master findMTerm CLK] ne "NULL" && ![string match *lgcp* $name] } {
    return register
  }
  if { [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL" } {
    return stop
  }
  return logic
}

# Register clock pins on a clock net. A net that feeds only delay cells would be a trunk net,
# which the rules of the clock trunks keep on Metal4 and Metal5.
proc direct_registers { net } {
  set count 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib_pin [lindex [get_lib_pins -quiet */[get_property $cell ref_name]/[get_property $load lib_pin_name]] 0]
    if { $lib_pin ne "" && [get_property $lib_pin is_register_clock] } {
      incr count
    }
  }
  return $count
}

# Worst of a slack property over pins, in ns; pins with no path count as 1e3
proc min_property { pins property } {
  set worst 1e3
  foreach pin $pins {
    set value [get_property $pin $property]
    if { $value ne "" && $value ne "INF" && $value < $worst } {
      set worst $value
    }
  }
  return $worst
}
