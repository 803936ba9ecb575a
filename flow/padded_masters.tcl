# Flops, latches and clock gates (a Liberty clock pin) and every core cell whose LEF has five or
# more pins, supply pins counted.
proc padded_masters { } {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isCore] } {
        continue
      }
      set name [$master getName]
      set clocked 0
      foreach pin [get_lib_pins -quiet */$name/*] {
        if { [get_property $pin is_clock] } {
          set clocked 1
        }
      }
      if { $clocked || [llength [$master getMTerms]] >= 5 } {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
