source $::env(FSE_FLOW)/tracks.tcl
source $::env(FSE_FLOW)/column.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SCAN FLOPS
# Flops become scan flops here, ahead of the power grid: scan_replace crashes on this kit once
# the grid is built. Chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# SRAM COLUMN
# Four mirrored pairs on the west edge, flush with the north core edge. The pins of a pair face
# a shared channel and the pairs are back to back. Pair p holds macro p of each half. A column
# centred in height left rows above and below it, and the global placer split logic between
# the two, joined by wires across the macros (run route-channels).
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set srams [slot_buffer_srams]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set channel [ord::microns_to_dbu $::env(FSE_CHANNEL)]

# Offsets from the column's foot, in whole rows
proc rows_above { height } {
  upvar row_height row_height
  return [expr { int(ceil(double($height) / $row_height)) * $row_height }]
}

set offsets {}
set cursor 0
for { set pair 0 } { $pair < 4 } { incr pair } {
  set upper [rows_above [expr { $cursor + $sram_height + $channel }]]
  lappend offsets $cursor $upper
  set cursor [rows_above [expr { $upper + $sram_height }]]
}
set column_height [expr { [lindex $offsets end] + $sram_height }]
set rows_below [expr { int(double([$core dy] - $column_height) / $row_height) }]
set foot [expr { [$core yMin] + $rows_below * $row_height }]

for { set pair 0 } { $pair < 4 } { incr pair } {
  foreach {index orient} [list $pair MX [expr { $pair + 4 }] R0] offset [lrange $offsets [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] {
    set inst [lindex $srams $index]
    $inst setOrient $orient
    $inst setLocation [$core xMin] [expr { $foot + $offset }]
    $inst setPlacementStatus FIRM
  }
}

# PIN CHANNELS
# The global placer filled the pin channels with logic, whose nets then left through the
# channels' east mouths and over the SRAMs: at global route the mouths and the SRAMs' Metal4 gaps
# overflowed by 2,964 after five extra iterations (run grt-channels-diag). Soft blockages keep
# the global placer out of each channel; repair buffers may still be legalized there, next to the
# SRAM pins that they drive.
for { set pair 0 } { $pair < 4 } { incr pair } {
  set lower [[lindex $srams $pair] getBBox]
  set upper [[lindex $srams [expr { $pair + 4 }]] getBBox]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  $blockage setSoft
}

# SRAM METAL4 BLOCKAGES
block_sram_metal4 $::env(FSE_SRAM_KIT_LEF)

# RESERVED TRACKS
foreach layer_name $::reserved_layers {
  set layer [$tech findLayer $layer_name]
  set half [expr { [$layer getWidth] / 2 }]
  set die [$block getDieArea]
  foreach track [reserved_track_lines $layer_name] {
    if { [$layer getDirection] eq "VERTICAL" } {
      odb::dbObstruction_create $block $layer \
        [expr { $track - $half }] [$die yMin] [expr { $track + $half }] [$die yMax]
    } else {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr { $track - $half }] [$die xMax] [expr { $track + $half }]
    }
  }
}

# BAND PINS
# The bus and the samples cross the column on Metal5, one net to a free track, spread evenly
# over their band. Bit i of the bus leaves on the east edge on the track it entered on.
proc place_band { names band edges } {
  set free [free_track_lines Metal5 {*}$band]
  set count [llength $names]
  if { $count > [llength $free] } {
    error "$count pins do not fit on [llength $free] free Metal5 tracks"
  }
  set die [[ord::get_db_block] getDieArea]
  set length 1.0
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal5] getWidth]]
  for { set index 0 } { $index < $count } { incr index } {
    set track [lindex $free [expr { int(($index + 0.5) * [llength $free] / $count) }]]
    foreach edge $edges {
      set pin [string map [list @ $edge] [lindex $names $index]]
      set x [expr { $edge eq "in" ? [$die xMin] : [$die xMax] }]
      place_pin -pin_name $pin -layer Metal5 -force_to_die_boundary \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $track]] \
        -pin_size [list $length $width]
    }
  }
}

# The bands are kept in the database for the power grid and the checks, in microns.
set bands [column_bands]
foreach {name property} {bus fse_bus_band samples fse_sample_band} {
  odb::dbStringProperty_create $block $property \
    [join [lmap y [dict get $bands $name] { ord::dbu_to_microns $y }]]
}
set bus_pins [list tbus_@_valid]
for { set bit 0 } { $bit < 128 } { incr bit } {
  lappend bus_pins "tbus_@_data\[$bit\]"
}
place_band $bus_pins [dict get $bands bus] {in out}
set sample_pins [list smp_valid]
for { set bit 0 } { $bit < 24 } { incr bit } {
  lappend sample_pins "smp_data\[$bit\]"
}
place_band $sample_pins [dict get $bands samples] {in}
