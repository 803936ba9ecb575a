# The bus and sample pins sit on Metal5 in their bands over the SRAM column, where there are no
# rows. Their port buffers and hold delay cells would go to the nearest rows, in the pin channels,
# and their wires would then cross the macros upright, on Metal2 and Metal4, which the macros
# block. Each chain of single-load buffers and delay cells from such a pin is moved east of the
# column at the pin's height, ahead of a legalization.
proc move_band_port_cells { patterns } {
  set block [ord::get_db_block]
  set column_east [[$block getDieArea] xMin]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
    }
  }
  set step [ord::microns_to_dbu 6]
  set moved 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set matched 1
      }
    }
    if { !$matched || [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set pin_y [lindex [$bterm getFirstPinLocation] 2]
    set x [expr { $column_east + 2 * $step }]
    set net [$bterm getNet]
    while { $net ne "NULL" } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 } {
        break
      }
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dly* $master] } {
        break
      }
      lassign [$inst getLocation] inst_x inst_y
      if { $inst_x < $column_east } {
        $inst setLocation $x $pin_y
        $inst setPlacementStatus PLACED
        incr moved
      }
      incr x $step
      set net NULL
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set net [$output getNet]
        }
      }
    }
  }
  puts "Band port cells moved east of the SRAM column: $moved"
  return $moved
}
