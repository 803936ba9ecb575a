# INPUTS WITHOUT A BUFFER
# buffer_ports at global placement gives every data input a buffer by its pin, but not scan_mode,
# which the flow's SDC holds constant. Its pin then drove the route across the block to its eleven
# gates, and the router's antenna repair hung 58 diodes on that net: in run r17 the sign-off found
# 50 pins over slew on it (3.046 ns against 2.507 ns at the slow corner). Each input port other
# than a clock whose pin reaches more than one cell (antenna diodes aside) gets a buffer at the
# pin, which then drives every former load. Returns the number of buffers inserted.
proc buffer_bare_inputs { cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  set inserted 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_names [$bterm getName]] >= 0 } {
      continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master getName] ne "sg13g2_antennanp" } {
        lappend loads [$master getName]
      }
    }
    if { [llength $loads] <= 1 } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set name fse_input_buffer_$inserted
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    puts "Input buffer: $name ($cell) on [$bterm getName], [llength $loads] loads"
    incr inserted
  }
  return $inserted
}
