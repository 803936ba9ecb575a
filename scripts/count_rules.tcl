source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FSE_FLOW)/tracks.tcl
source $::env(FSE_FLOW)/padded_masters.tcl
read_db $::env(FSE_COUNT_DB)
read_sdc $::env(FSE_COUNT_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set counts [dict create]
set results [dict create]
set examples [dict create]
set unjudged 0
set above 0

proc um { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc box_text { x0 y0 x1 y1 } {
  return "([um $x0] [um $y0]) to ([um $x1] [um $y1])"
}

proc hit { name text } {
  dict incr ::counts $name
  if { [dict get $::counts $name] <= 10 } {
    dict lappend ::examples $name $text
  }
}

proc report_count { name } {
  set total [expr { [dict exists $::counts $name] ? [dict get $::counts $name] : 0 }]
  puts "count: $name $total"
  dict set ::results $name $total
  if { $total > 0 } {
    incr ::above
  }
  if { [dict exists $::examples $name] } {
    foreach text [dict get $::examples $name] {
      puts "  $text"
    }
  }
}

proc not_judged { name reason } {
  incr ::unjudged
  puts "count: $name not judged ($reason)"
  dict set ::results $name "not judged ($reason)"
}

# Metal pads of a via placed at x y, one box for each routing layer
proc via_pads { via x y } {
  set pads [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    set extent [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    if { [dict exists $pads $layer] } {
      lassign [dict get $pads $layer] x0 y0 x1 y1
      lassign $extent bx0 by0 bx1 by1
      set extent [list [expr { min($x0, $bx0) }] [expr { min($y0, $by0) }] \
        [expr { max($x1, $bx1) }] [expr { max($y1, $by1) }]]
    }
    dict set pads $layer $extent
  }
  return [lmap layer [dict keys $pads] { list $layer {*}[dict get $pads $layer] }]
}

# Wire of a net as {kind layer x0 y0 x1 y1}: segments with their width, via pads and
# patches. The decoder gives a patch no size in Tcl, so a patch stands as its anchor point.
proc wire_shapes { wire } {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half 0
  set previous {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
         $op == $odb::dbWireDecoder_VWIRE } {
      set layer [$decoder getLayer]
      set half [expr { [$layer getWidth] / 2 }]
      set previous {}
    } elseif { $op == $odb::dbWireDecoder_JUNCTION } {
      set layer [$decoder getLayer]
      set half [expr { [$layer getWidth] / 2 }]
      set previous [$decoder getPoint]
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set half [expr { [[$decoder getRule] getWidth] / 2 }]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      if { $op == $odb::dbWireDecoder_POINT } {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if { $previous ne "" } {
        lassign $previous xa ya
        lassign $point xb yb
        lappend shapes [list segment $layer \
          [expr { min($xa, $xb) - $half }] [expr { min($ya, $yb) - $half }] \
          [expr { max($xa, $xb) + $half }] [expr { max($ya, $yb) + $half }]]
      }
      set previous $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      foreach pad [via_pads $via {*}$previous] {
        lappend shapes [list pad {*}$pad]
      }
      set layer [expr { $layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer] }]
      set half [expr { [$layer getWidth] / 2 }]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lassign $previous x y
      lappend shapes [list patch $layer $x $y $x $y]
    }
  }
  return $shapes
}

set signal_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr signal_wires
  }
}
puts "database [file tail $::env(FSE_COUNT_DB)]: signal nets with wires $signal_wires"

# CLOCK TRUNKS
# A clock net is traced from each SDC clock source through buffers, inverters and clock gates
# (a Liberty clock pin that is not a register clock). A trunk net feeds at least one of those
# and no register clock pin (flop, latch, SRAM), so the net that a leaf buffer or a clock gate
# drives into its registers is a leaf even where it also feeds a further gate. A Metal1 to
# Metal3 shape of a trunk net is pin access when it lies wholly within this distance of a pin
# of the net.
set access_distance [ord::microns_to_dbu 2.0]
set roles [dict create]
proc load_role { iterm } {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if { ![dict exists $::roles $key] } {
    set role other
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if { $lib_pin ne "" && [get_property $lib_pin is_register_clock] } {
      set role register
    } elseif { $lib_pin ne "" && [get_property $lib_pin is_clock] } {
      set role [expr { [$master isBlock] ? "register" : "stage" }]
    } elseif { $lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
      set role stage
    }
    dict set ::roles $key $role
  }
  return [dict get $::roles $key]
}

set trunks [dict create]
set seen [dict create]
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend queue [$bterm getNet]
    }
  }
  set clock_trunks 0
  set clock_leaves 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set onward {}
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set role [load_role $iterm]
      if { $role eq "register" } {
        incr registers
      } elseif { $role eq "stage" } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend onward [$output getNet]
          }
        }
      }
    }
    if { [llength $onward] > 0 && $registers == 0 } {
      dict set trunks $net $clock_name
      incr clock_trunks
    } else {
      incr clock_leaves
    }
    lappend queue {*}$onward
  }
  lappend summary "$clock_name $clock_trunks trunk and $clock_leaves other nets"
}
puts "clock trunks: nets traced from the SDC clock sources that feed a buffer, inverter or\
  clock gate and no register clock pin; [join $summary {, }]"
puts "pin access: Metal1 to Metal3 shapes of a trunk net wholly within [um $access_distance] um of one of its pins"

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

if { $signal_wires == 0 } {
  not_judged clock_trunk_below_metal4 "no wires in the database"
} elseif { [dict size $trunks] == 0 } {
  not_judged clock_trunk_below_metal4 "no clock trunk net found"
} else {
  set unrouted 0
  dict for {net clock_name} $trunks {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      incr unrouted
      continue
    }
    set pins [pin_boxes $net]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer x0 y0 x1 y1
      if { [$layer getRoutingLevel] >= [$metal4 getRoutingLevel] } {
        continue
      }
      set access 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if { $x0 >= $px0 - $access_distance && $x1 <= $px1 + $access_distance &&
             $y0 >= $py0 - $access_distance && $y1 <= $py1 + $access_distance } {
          set access 1
          break
        }
      }
      if { !$access } {
        hit clock_trunk_below_metal4 "$clock_name net [$net getName]: [$layer getName] $kind [box_text $x0 $y0 $x1 $y1]"
      }
    }
  }
  if { $unrouted > 0 } {
    not_judged clock_trunk_below_metal4 "$unrouted trunk nets have no wires"
  } else {
    report_count clock_trunk_below_metal4
  }
}

# RESERVED TRACKS
# A shape counts when it overlaps a minimum-width wire centred on a reserved track. Metal4
# inside an SRAM outline belongs to the macro, so a supply via pad landing there on the
# macro's own pin is left out and counted separately.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reserved [dict create]
foreach layer_name $::reserved_layers {
  set layer [$tech findLayer $layer_name]
  dict set reserved $layer [dict create \
    lines [lsort -integer [reserved_track_lines $layer_name]] \
    vertical [expr { [$layer getDirection] eq "VERTICAL" }] \
    half [expr { [$layer getWidth] / 2 }]]
}
set over_macro 0

proc on_reserved { layer x0 y0 x1 y1 } {
  if { ![dict exists $::reserved $layer] } {
    return 0
  }
  set grid [dict get $::reserved $layer]
  set half [dict get $grid half]
  if { [dict get $grid vertical] } {
    set low [expr { $x0 - $half }]
    set high [expr { $x1 + $half }]
  } else {
    set low [expr { $y0 - $half }]
    set high [expr { $y1 + $half }]
  }
  set lines [dict get $grid lines]
  set index [expr { [lsearch -sorted -integer -bisect $lines $low] + 1 }]
  if { $index >= [llength $lines] || [lindex $lines $index] >= $high } {
    return 0
  }
  if { $layer eq $::metal4 } {
    foreach sram $::srams {
      lassign $sram sx0 sy0 sx1 sy1
      if { $x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1 } {
        incr ::over_macro
        return 0
      }
    }
  }
  return 1
}

proc supply_boxes { net } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        lappend boxes [list wire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      foreach pad [via_pads $via {*}[$sbox getViaXY]] {
        lappend boxes [list pad {*}$pad]
      }
    }
  }
  return $boxes
}

set supply_hits 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach shape [supply_boxes $net] {
      lassign $shape kind layer x0 y0 x1 y1
      if { [on_reserved $layer $x0 $y0 $x1 $y1] } {
        incr supply_hits
        hit reserved_track_wires "supply net [$net getName]: [$layer getName] $kind [box_text $x0 $y0 $x1 $y1]"
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer x0 y0 x1 y1
      if { [on_reserved $layer $x0 $y0 $x1 $y1] } {
        hit reserved_track_wires "net [$net getName]: [$layer getName] $kind [box_text $x0 $y0 $x1 $y1]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [on_reserved [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          hit reserved_track_wires "pin [$bterm getName]: [[$box getTechLayer] getName]\
            [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
      }
    }
  }
}
puts "reserved tracks: [join [lmap layer_name $::reserved_layers {
  set lines [dict get [dict get $reserved [$tech findLayer $layer_name]] lines]
  format {%s %d tracks from %s um every %s um} $layer_name [llength $lines] [um [lindex $lines 0]] \
    [um [expr { [lindex $lines 1] - [lindex $lines 0] }]]
}] {, }]; Metal4 shapes inside SRAM outlines left out $over_macro"
if { $signal_wires == 0 } {
  not_judged reserved_track_wires "no signal wires in the database; supply shapes on reserved tracks $supply_hits"
} else {
  report_count reserved_track_wires
}

# ABUTTING PADDED CELLS
# A padded cell and its neighbour in the row, padded or not, with less than a site between their
# own boxes. Fill cells and macros are left out, as in the placed-design check; every other cell
# counts, so clock tree buffers, hold buffers and antenna diodes added after placement do too.
set padded [padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set placed 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  incr placed
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set kind [expr { [$master getName] in $padded ? "padded" : "unpadded" }]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] "[$inst getName] ($kind [$master getName])" $kind]
}
puts "padded masters: [llength $padded]; placed cells $placed"
if { $placed == 0 } {
  not_judged abutting_padded_cells "no placed cells"
} else {
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for { set index 1 } { $index < [llength $cells] } { incr index } {
      lassign [lindex $cells [expr { $index - 1 }]] left_x0 left_x1 left_name left_kind
      lassign [lindex $cells $index] right_x0 right_x1 right_name right_kind
      if { ($left_kind eq "padded" || $right_kind eq "padded") && $right_x0 - $left_x1 < $site_width } {
        hit abutting_padded_cells "$left_name and $right_name at y [um $y], gap [um [expr { $right_x0 - $left_x1 }]] um"
      }
    }
  }
  report_count abutting_padded_cells
}

# RULE REPORT
# Written for the hand-off views when FSE_RULE_REPORT names a file, whatever the counts are.
if { [info exists ::env(FSE_RULE_REPORT)] && $::env(FSE_RULE_REPORT) ne "" } {
  set root [expr { [info exists ::env(FSE_ROOT)] ? $::env(FSE_ROOT) : [file dirname [file dirname [info script]]] }]
  if { [catch { exec git -C $root rev-parse --short HEAD } commit] } {
    set commit "unknown ($commit)"
  } elseif { [exec git -C $root status --porcelain --untracked-files=no] ne "" } {
    append commit " with uncommitted changes"
  }
  set variant [expr { [info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "unknown" }]
  set site_um [ord::dbu_to_microns $site_width]
  set lines {}
  lappend lines "design [$block getName]"
  lappend lines "run variant $variant, commit $commit, database $::env(FSE_COUNT_DB)\
    ([clock format [file mtime $::env(FSE_COUNT_DB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
  foreach name {clock_trunk_below_metal4 reserved_track_wires abutting_padded_cells} {
    lappend lines "count $name [expr { [dict exists $results $name] ? [dict get $results $name] : {not judged (count did not run)} }]"
  }
  lappend lines "padding one site ($site_um um) on each side of every flop, latch, clock gate and cell whose LEF\
    has five or more pins, supply pins counted ([llength $padded] masters)"
  foreach layer_name $::reserved_layers {
    set layer [$tech findLayer $layer_name]
    set lines_of_layer [dict get [dict get $reserved $layer] lines]
    set period [expr { [lindex $lines_of_layer 1] - [lindex $lines_of_layer 0] }]
    set origin [expr { [$layer getDirection] eq "VERTICAL" ? [[$block getDieArea] xMin] : [[$block getDieArea] yMin] }]
    lappend lines [format "reserved_tracks %s %s every %d tracks, period %s um, offset %s um from the block origin,\
      %d tracks from %s to %s um" $layer_name [string tolower [$layer getDirection]] $::reserved_every [um $period] \
      [um [expr { ([lindex $lines_of_layer 0] - $origin) % $period }]] [llength $lines_of_layer] \
      [um [expr { [lindex $lines_of_layer 0] - $origin }]] [um [expr { [lindex $lines_of_layer end] - $origin }]]]
  }
  if { [llength $srams] > 0 } {
    set column [lindex $srams 0]
    foreach sram $srams {
      lassign $sram x0 y0 x1 y1
      lassign $column cx0 cy0 cx1 cy1
      set column [list [expr { min($x0, $cx0) }] [expr { min($y0, $cy0) }] [expr { max($x1, $cx1) }] [expr { max($y1, $cy1) }]]
    }
    lappend lines "sram_column [join [lmap value $column { um $value }]] um, where Metal4 belongs to the macros"
  }
  set trunk_rule [$block findNonDefaultRule fse_trunk]
  set rule_text "no non-default rule fse_trunk in the database"
  if { $trunk_rule ne "NULL" } {
    set layer_rules {}
    foreach layer [$tech getLayers] {
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      set rule [$trunk_rule getLayerRule $layer]
      if { $rule ne "NULL" && ([$rule getWidth] != [$layer getWidth] || [$rule getSpacing] > 0) } {
        lappend layer_rules "[$layer getName] width [um [$rule getWidth]] um spacing [um [$rule getSpacing]] um"
      }
    }
    set rule_text "non-default rule fse_trunk: [join $layer_rules {, }]"
  }
  lappend lines "trunk_layers Metal4 Metal5; trunk shapes below Metal4 outside pin access are counted; $rule_text"
  set channel [open $::env(FSE_RULE_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "rule report: $::env(FSE_RULE_REPORT)"
}

if { $above > 0 || $unjudged > 0 } {
  puts "count_rules: [file tail $::env(FSE_COUNT_DB)] has $above counts above zero and $unjudged not judged"
  exit 1
}
puts "count_rules: [file tail $::env(FSE_COUNT_DB)] has every count at zero"
