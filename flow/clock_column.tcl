# CLOCK BUFFERS IN THE CHANNELS
# The tree builder placed buffers in the pin channels, and legalization left some there, so
# trunk nets ran upright across the macros between a channel and the rows below the column,
# where clocks have no Metal4 (overflow 7,034 on two trunk nets after 40 iterations, run
# route-channels). Each clock buffer in a channel moves to the channel's east mouth.
proc move_clock_buffers_to_mouths { } {
  set block [ord::get_db_block]
  set east [column_east_edge]
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend low [[$inst getBBox] yMin]
      lappend high [[$inst getBBox] yMax]
    }
  }
  set column_low [tcl::mathfunc::min {*}$low]
  set column_high [tcl::mathfunc::max {*}$high]
  set x [expr { $east + [ord::microns_to_dbu 2] }]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]] } {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    lassign [$inst getLocation] inst_x inst_y
    if { !$clock || $inst_x >= $east || $inst_y < $column_low || $inst_y > $column_high } {
      continue
    }
    $inst setLocation $x $inst_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Clock buffers moved from the channels to their mouths: $moved"
  return $moved
}
