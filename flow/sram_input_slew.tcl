# SRAM INPUT SLEW
# The ECO's route of every net lengthens some SRAM input nets past the estimate that its repairs
# read: in run r19 no SRAM input was above 0.46 ns before that route, and SRAM 5's A_DIN[35] was at
# 0.617 ns after it, against the SRAM view's 0.595 ns, driven by a sg13g2_buf_4 of the hold repair.
# The driver of an SRAM input whose slew is above the bound takes the next stronger cell of its
# kind, and is put back where that leaves a load of the net short of the hold margin.
# Returns the number of cells changed.
proc size_sram_input_drivers { bound hold_margin passes } {
  set changed 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set drivers {}
    foreach pin [get_pins *u_macro/A_*] {
      if { [get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "A_CLK" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew eq "" || $slew <= $bound } {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { $driver eq "" } {
        continue
      }
      set cell [get_cells -of_objects $driver]
      if { [lsearch -exact $drivers $cell] < 0 } {
        lappend drivers $cell
      }
    }
    set pass_changed 0
    foreach cell $drivers {
      set master [get_property $cell ref_name]
      set stronger [lindex [stronger_variants $master] 0]
      if { $stronger eq "" } {
        puts "SRAM input slew: [get_full_name $cell] ($master) has no stronger cell"
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
                   -filter "direction == input"]
      set hold_before [min_hold $loads]
      replace_cell $cell $stronger
      set hold_after [min_hold $loads]
      if { $hold_after < $hold_margin && $hold_after < $hold_before } {
        replace_cell $cell $master
        puts [format "SRAM input slew: %s kept as %s, hold %.3f ns as %s" [get_full_name $cell] $master $hold_after $stronger]
        continue
      }
      incr pass_changed
      puts [format "SRAM input slew: %s %s to %s, hold %.3f ns" [get_full_name $cell] $master $stronger $hold_after]
    }
    incr changed $pass_changed
    if { $pass_changed == 0 } {
      break
    }
  }
  return $changed
}

proc min_hold { pins } {
  set values [lmap pin $pins { get_property $pin slack_min }]
  return [tcl::mathfunc::min 1e3 {*}[lsearch -all -inline -not -regexp $values {^(INF|)$}]]
}
