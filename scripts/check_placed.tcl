source $::env(FSE_FLOW)/tracks.tcl
source $::env(FSE_FLOW)/column.tcl
source $::env(FSE_FLOW)/padded_masters.tcl
read_db $::env(FSE_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

proc um { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# OUTLINE AND UTILIZATION
set aspect [expr { double([$core dy]) / [$core dx] }]
if { ![near $aspect $::env(FSE_ASPECT) 0.01] } {
  fail "core aspect [format %.3f $aspect], not $::env(FSE_ASPECT) (taller than wide)"
}
if { $::env(FSE_UTILIZATION) != 50 } {
  fail "starting utilization is set to $::env(FSE_UTILIZATION)%, not 50%"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy])) }]
puts [format "core %s x %s um, utilization %.1f%% placed" [um [$core dx]] [um [$core dy]] $utilization]
if { $utilization < 45 || $utilization > 65 } {
  fail [format "placed utilization %.1f%% outside 45 to 65%%" $utilization]
}

# SRAM COLUMN
# Pair p holds macro p (mirrored, pins up) under macro p + 4 (pins down), with the channel
# between them, pairs back to back, the column on the west core edge and flush with its top.
set srams [slot_buffer_srams]
set channel [ord::microns_to_dbu $::env(FSE_CHANNEL)]
set tolerance [ord::microns_to_dbu 4]
set low {}
set high {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set lower [lindex $srams $pair]
  set upper [lindex $srams [expr { $pair + 4 }]]
  foreach {inst orient} [list $lower MX $upper R0] {
    if { [$inst getOrient] ne $orient } {
      fail "macro [$inst getName] is [$inst getOrient], not $orient"
    }
    if { [[$inst getBBox] xMin] != [$core xMin] } {
      fail "macro [$inst getName] is not on the west core edge"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      fail "macro [$inst getName] is not fixed"
    }
    lappend low [[$inst getBBox] yMin]
    lappend high [[$inst getBBox] yMax]
  }
  set gap [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]
  if { ![near $gap $channel $tolerance] } {
    fail "pair $pair channel is [um $gap] um, not about $::env(FSE_CHANNEL) um"
  }
  if { $pair < 3 } {
    set next [lindex $srams [expr { $pair + 1 }]]
    set back [expr { [[$next getBBox] yMin] - [[$upper getBBox] yMax] }]
    if { $back < 0 || $back > $tolerance } {
      fail "pairs $pair and [expr { $pair + 1 }] are [um $back] um apart, not back to back"
    }
  }
}
set column_top [tcl::mathfunc::max {*}$high]
if { $column_top > [$core yMax] || [$core yMax] - $column_top >= $row_height } {
  fail "column top [um $column_top] um is not within one row below the core top [um [$core yMax]] um"
}

# KEEP-OUTS
set pin_halo [ord::microns_to_dbu $::env(FSE_PIN_HALO)]
set side_halo [ord::microns_to_dbu $::env(FSE_SIDE_HALO)]
set keep_outs {}
foreach inst $srams {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    lappend keep_outs [list [$box xMin] [$box yMin] [expr { [$box xMax] + $side_halo }] [expr { [$box yMax] + $pin_halo }]]
  } else {
    lappend keep_outs [list [$box xMin] [expr { [$box yMin] - $pin_halo }] [expr { [$box xMax] + $side_halo }] [$box yMax]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      incr intruders
      if { $intruders <= 5 } {
        fail "cell [$inst getName] lies in an SRAM keep-out"
      }
    }
  }
}
if { $intruders > 5 } {
  fail "[expr { $intruders - 5 }] more cells lie in SRAM keep-outs"
}

# PIN SIDES
set sides {
  west {smp_* tbus_in_*}
  east {llr_* tbus_out_*}
  south {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
  north {scan_*}
}
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [pin_box $name]
  if { $box eq "" } {
    fail "port $name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set side [expr { $x0 <= [$die xMin] ? "west" : $x1 >= [$die xMax] ? "east" :
                   $y0 <= [$die yMin] ? "south" : $y1 >= [$die yMax] ? "north" : "inside" }]
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $wanted eq "" } {
        set wanted $edge
      }
    }
  }
  if { $side ne $wanted } {
    fail "port $name is on the $side edge, not $wanted"
  }
  if { $side eq "north" && $x0 < [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]] } {
    fail "port $name stands above the SRAM column"
  }
  if { [string match TopMetal* $layer] } {
    fail "port $name is on $layer, above the signal layers"
  }
}

# METAL5 BANDS
# The bus and the samples cross the column on free Metal5 tracks in their bands, and each bus
# bit leaves at the height it came in.
set reserved_metal5 [reserved_track_lines Metal5]
foreach {property minimum patterns} {
  fse_bus_band 90 {tbus_in_* tbus_out_*}
  fse_sample_band 17 {smp_*}
} {
  set value [odb::dbStringProperty_find $block $property]
  if { $value eq "NULL" } {
    fail "block property $property is missing"
    continue
  }
  lassign [$value getValue] band_low band_high
  if { [ord::microns_to_dbu $band_high] - [ord::microns_to_dbu $band_low] < [ord::microns_to_dbu $minimum] } {
    fail "$property is [expr { $band_high - $band_low }] um high, under $minimum um"
  }
  if { [ord::microns_to_dbu $band_low] < [tcl::mathfunc::min {*}$low] ||
       [ord::microns_to_dbu $band_high] > [tcl::mathfunc::max {*}$high] } {
    fail "$property does not cross the SRAM column"
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      set matched [expr { $matched || [string match $pattern $name] }]
    }
    if { !$matched } {
      continue
    }
    lassign [pin_box $name] x0 y0 x1 y1 layer
    set y [expr { ($y0 + $y1) / 2 }]
    if { $layer ne "Metal5" } {
      fail "band pin $name is on $layer, not Metal5"
    }
    if { $y < [ord::microns_to_dbu $band_low] || $y > [ord::microns_to_dbu $band_high] } {
      fail "band pin $name at y [um $y] um lies outside $property"
    }
    if { $y in $reserved_metal5 } {
      fail "band pin $name sits on a reserved Metal5 track"
    }
    if { [string match tbus_out_* $name] } {
      lassign [pin_box [string map {tbus_out_ tbus_in_} $name]] in_x0 in_y0 in_x1 in_y1
      if { ($in_y0 + $in_y1) / 2 != $y } {
        fail "$name leaves at y [um $y] um, not at the height of its input"
      }
    }
  }
}

# RESERVED TRACKS
foreach layer_name $::reserved_layers {
  set layer [$tech findLayer $layer_name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $layer } {
      continue
    }
    if { $vertical && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
      dict set covered [expr { ([$box xMin] + [$box xMax]) / 2 }] 1
    } elseif { !$vertical && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
      dict set covered [expr { ([$box yMin] + [$box yMax]) / 2 }] 1
    }
  }
  set missing 0
  set reserved [reserved_track_lines $layer_name]
  foreach track $reserved {
    if { ![dict exists $covered $track] } {
      incr missing
    }
  }
  if { $missing > 0 } {
    fail "$missing of [llength $reserved] reserved $layer_name tracks have no blockage across the die"
  }
  if { [dict size $covered] > [llength $reserved] } {
    fail "[expr { [dict size $covered] - [llength $reserved] }] $layer_name blockages lie off the reserved tracks"
  }
}

# Layers of a net's wire, read with the wire decoder (dbWire has no shape list in Tcl here)
proc wire_layers { wire } {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
         $op == $odb::dbWireDecoder_VWIRE || $op == $odb::dbWireDecoder_JUNCTION } {
      lappend layers [[$decoder getLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# ROUTING LAYERS
if { $::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5" } {
  fail "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach layer [wire_layers $wire] {
      if { [string match TopMetal* $layer] } {
        fail "signal net [$net getName] has wire on TopMetal"
        break
      }
    }
  }
}

# PADDING
# A padded cell has a free site on each side, so no padded cell abuts another cell.
set padded [padded_masters]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr { [$master getName] in $padded }] [$inst getName]]
}
set abutting 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for { set index 1 } { $index < [llength $cells] } { incr index } {
    lassign [lindex $cells [expr { $index - 1 }]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $index] right_x0 right_x1 right_padded right_name
    if { ($left_padded || $right_padded) && $right_x0 - $left_x1 < $site_width } {
      incr abutting
      if { $abutting <= 5 } {
        fail "padded cells $left_name and $right_name abut"
      }
    }
  }
}
if { $abutting > 5 } {
  fail "[expr { $abutting - 5 }] more padded cells abut a neighbour"
}

# SCAN
set flops 0
set plain 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL" } {
    continue
  }
  incr flops
  set scan_data [$inst findITerm SCD]
  if { $scan_data eq "NULL" } {
    incr plain
    if { $plain <= 5 } {
      fail "flop [$inst getName] is a [$master getName], not a scan flop"
    }
  } elseif { [$scan_data getNet] eq "NULL" } {
    incr unstitched
  }
}
if { $plain > 5 } {
  fail "[expr { $plain - 5 }] more flops are not scan flops"
}
foreach name {scan_mode scan_en} {
  if { [$block findBTerm $name] eq "NULL" } {
    fail "port $name is missing"
  }
}
for { set chain 0 } { $chain < 8 } { incr chain } {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if { [$block findBTerm $name] eq "NULL" } {
      fail "port $name is missing"
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  incr gates
  set test [$inst findITerm SCE]
  if { [$test getNet] eq "NULL" } {
    fail "clock gate [$inst getName] has no test enable"
  }
}
puts "scan flops $flops, of them $unstitched not yet on a chain; clock gates $gates"

if { $failures > 0 } {
  puts "check_placed: $failures failures on [file tail $::env(FSE_CHECK_DB)]"
  exit 1
}
puts "check_placed: [file tail $::env(FSE_CHECK_DB)] meets the floorplan and scan targets"
