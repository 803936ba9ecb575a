# deliberate test bug: a clock trunk wire on Metal2, a signal wire on a reserved Metal4 track, two padded cells abutted,
# an unpadded cell abutted to a padded one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FSE_FLOW)/tracks.tcl
source $::env(FSE_FLOW)/padded_masters.tcl
read_db $::env(FSE_COUNT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set step [ord::microns_to_dbu 1.0]

proc add_segment { net layer x0 y0 x1 y1 } {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "damage: net [$net getName] [$layer getName] from [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]\
    to [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
}

# Cells east of the SRAM column
set east [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set east [expr { max($east, [[$inst getBBox] xMax]) }]
  }
}

# CLOCK TRUNK ON METAL2
# The net from the clock port to the root buffer gets a Metal2 run of 20 um, starting 5 um
# from the buffer's input pin.
set root [[$block findBTerm clk] getNet]
foreach iterm [$root getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    set pin [$iterm getBBox]
    break
  }
}
set x [expr { [$pin xMax] + 5 * $step }]
set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
add_segment $root [$tech findLayer Metal2] $x $y [expr { $x + 20 * $step }] $y

# SIGNAL WIRE ON A RESERVED METAL4 TRACK
# A routed signal net east of the column gets 10 um of Metal4 on the reserved track nearest
# to its first pin.
set lines [reserved_track_lines Metal4]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set pin [[lindex [$net getITerms] 0] getBBox]
  if { [$pin xMin] > $east + 20 * $step } {
    break
  }
}
set x [lindex $lines [lsearch -sorted -integer -bisect $lines [$pin xMin]]]
add_segment $net [$tech findLayer Metal4] $x [$pin yMin] $x [expr { [$pin yMin] + 10 * $step }]

# TWO PADDED CELLS ABUTTED
# A second flop is moved against the right edge of the first.
set padded [padded_masters]
set pair {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] in $padded && [$master findMTerm CLK] ne "NULL" &&
       [[$inst getBBox] xMin] > $east + 20 * $step } {
    lappend pair $inst
  }
  if { [llength $pair] == 2 } {
    break
  }
}
lassign $pair left right
$right setPlacementStatus PLACED
$right setOrient [$left getOrient]
$right setLocation [[$left getBBox] xMax] [[$left getBBox] yMin]
puts "damage: [$right getName] moved against [$left getName]"

# AN UNPADDED CELL AGAINST A PADDED ONE
# A buffer is moved against the left edge of a third flop.
set flop NULL
set buffer NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [[$inst getBBox] xMin] <= $east + 20 * $step || $inst in $pair } {
    continue
  }
  if { $flop eq "NULL" && [$master getName] in $padded && [$master findMTerm CLK] ne "NULL" } {
    set flop $inst
  } elseif { $buffer eq "NULL" && [string match sg13g2_buf_* [$master getName]] &&
             [$master getName] ni $padded } {
    set buffer $inst
  }
  if { $flop ne "NULL" && $buffer ne "NULL" } {
    break
  }
}
$buffer setPlacementStatus PLACED
$buffer setOrient [$flop getOrient]
$buffer setLocation [expr { [[$flop getBBox] xMin] - [[$buffer getMaster] getWidth] }] [[$flop getBBox] yMin]
puts "damage: [$buffer getName] moved against [$flop getName]"

write_db $::env(FSE_DAMAGED_DB)
