source [file join [file dirname [info script]] pdn reserved_tracks.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::pdn_dbu [$tech getDbUnitsPerMicron]

proc dbu { microns } {
  return [expr { round($microns * $::pdn_dbu) }]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# METAL1 RAILS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
pdngen
# The flow calls pdngen again after this script. Clearing the definitions
# keeps it from laying a second copy of the rails.
pdngen -reset

# RESERVED TRACKS
lassign [reserved_tracks Metal4] m4_reserved m4_period
lassign [reserved_tracks Metal5] m5_reserved m5_period
set ::m4_clear [expr { $m4_reserved + $m4_period / 2 }]
set ::m4_period $m4_period
set ::m5_clear [expr { $m5_reserved + $m5_period / 2 }]
set ::m5_period $m5_period

proc nearest_clear_y { y } {
  set k [expr { round(double($y - $::m5_clear) / $::m5_period) }]
  return [expr { $::m5_clear + $k * $::m5_period }]
}

# Clear Metal4 columns whose centres lie in [low, high].
proc clear_columns { low high } {
  set k [expr { int(ceil(double($low - $::m4_clear) / $::m4_period)) }]
  set columns {}
  for { set x [expr { $::m4_clear + $k * $::m4_period }] } { $x <= $high } { incr x $::m4_period } {
    lappend columns $x
  }
  return $columns
}

# BUS BANDS
# The floorplan script records each band as a block property holding
# "y_low y_high" in microns: fse_bus_band (terrestrial bus, 90 um or more)
# and fse_sample_band (samples, 17 um or more). Over the SRAM column, from the
# die's west edge to the column's east edge, no grid Metal5 lies in a band.
set sram_masters {}
set column_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend sram_masters $inst
    set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
  }
}
set die [$block getDieArea]
set bands {}
foreach name {fse_bus_band fse_sample_band} {
  set property [odb::dbStringProperty_find $block $name]
  if { $property eq "NULL" } {
    error "block property $name is missing; the floorplan script must set it"
  }
  lassign [$property getValue] low high
  lappend bands [list [$die xMin] [dbu $low] $column_east [dbu $high]]
  puts [format "pdn: %s %.2f to %.2f um" $name $low $high]
}

proc in_band { x0 y0 x1 y1 } {
  foreach band $::pdn_bands {
    lassign $band bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}
set ::pdn_bands $bands

# VIA DEFINITIONS
# Cut arrays from the kit's generate rules. The larger enclosure goes along x,
# which is the long side of every pad here.
proc make_via { name rule_name columns rows {bottom_min 0} } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  set rule [$tech findViaGenerateRule $rule_name]
  set params [odb::dbViaParams]
  set enclosures {}
  for { set i 0 } { $i < [$rule getViaLayerRuleCount] } { incr i } {
    set layer_rule [$rule getViaLayerRule $i]
    set layer [$layer_rule getLayer]
    if { [$layer getType] eq "CUT" } {
      set cut [$layer_rule getRect]
      lassign [$layer_rule getSpacing] pitch_x pitch_y
      $params setCutLayer $layer
      $params setXCutSize [$cut dx]
      $params setYCutSize [$cut dy]
      $params setXCutSpacing [expr { $pitch_x - [$cut dx] }]
      $params setYCutSpacing [expr { $pitch_y - [$cut dy] }]
    } else {
      lassign [$layer_rule getEnclosure] first second
      set along [expr { max($first, $second) }]
      set across [expr { min($first, $second) }]
      lappend enclosures [list $layer $along $across]
    }
  }
  lassign [lindex $enclosures 0] bottom bottom_along bottom_across
  lassign [lindex $enclosures 1] top top_along top_across
  $params setBottomLayer $bottom
  $params setTopLayer $top
  $params setXBottomEnclosure [expr { max($bottom_along, $bottom_min) }]
  $params setYBottomEnclosure [expr { max($bottom_across, $bottom_min) }]
  $params setXTopEnclosure $top_along
  $params setYTopEnclosure $top_across
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

set via1 [make_via fse_via1_2x1 via1Array 2 1]
set via2 [make_via fse_via2_2x1 via2Array 2 1]
set via3 [make_via fse_via3_2x1 via3Array 2 1]
set via4 [make_via fse_via4_2x1 via4Array 2 1]
set via4_macro [make_via fse_via4_2x2 via4Array 2 2]
# The generate rule leaves Metal5 enclosure of TopVia1 at zero; TV1.c asks 0.1 um.
set topvia1_metal5 [dbu 0.1]

proc place_topvia1 { swire x0 x1 y } {
  set columns [expr { int(($x1 - $x0) / [dbu 0.84]) + 1 }]
  set via [make_via fse_topvia1_${columns}x1 viagen56 $columns 1 $::topvia1_metal5]
  odb::dbSBox_create $swire $via [expr { ($x0 + $x1) / 2 }] $y STRIPE
}

# Cut centres of a TopVia1 row under a TopMetal1 strap and inside a Metal5 piece.
proc topvia1_span { strap_x0 strap_x1 piece_x0 piece_x1 } {
  set cut_half [dbu 0.21]
  set low [expr { max($strap_x0 + [dbu 0.61], $piece_x0 + $::topvia1_metal5) + $cut_half }]
  set high [expr { min($strap_x1 - [dbu 0.61], $piece_x1 - $::topvia1_metal5) - $cut_half }]
  return [list $low $high]
}

# TOPMETAL1 STRAPS AND PINS
set tm1 [$tech findLayer TopMetal1]
set m1 [$tech findLayer Metal1]
set m4 [$tech findLayer Metal4]
set m5 [$tech findLayer Metal5]
set core [$block getCoreArea]
set tm1_width [dbu 5.0]
set tm1_pitch [dbu 75.6]
set tm1_first [expr { [$core xMin] + [dbu 18.9] }]
set straps(VDD) {}
set straps(VSS) {}
foreach net_name {VDD VSS} type {POWER GROUND} shift [list 0 [expr { $tm1_pitch / 2 }]] {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $type
  set swire($net_name) [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  for { set x [expr { $tm1_first + $shift }] } { $x + $tm1_width / 2 <= [$core xMax] } { incr x $tm1_pitch } {
    set x0 [expr { $x - $tm1_width / 2 }]
    set x1 [expr { $x + $tm1_width / 2 }]
    odb::dbSBox_create $swire($net_name) $tm1 $x0 [$core yMin] $x1 [$core yMax] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tm1 $x0 [$core yMin] $x1 [$core yMax]
    $pin setPlacementStatus FIRM
    lappend straps($net_name) [list $x0 $x1]
  }
}

proc by_distance { centre a b } {
  return [expr { abs($a - $centre) - abs($b - $centre) }]
}

# RAIL VIA STACKS
# Each rail climbs to Metal4 on a clear column, jogs on Metal4 to the nearest
# Metal5 position between reserved tracks, and reaches TopMetal1 through a
# Metal5 strap of 1.0 um under each TopMetal1 strap of its net.
set piece_half [dbu 0.5]
set pad_half [dbu 0.385]
set jog_end [dbu 0.1]
set stacks_per_piece 2
set rail_count 0
set piece_count 0
set stack_count 0
set jog_count 0
set band_skips 0
set short_skips 0
set lonely_rails 0
foreach net_name {VDD VSS} {
  set rails {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box getTechLayer] eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN" } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    incr rail_count
    set y_rail [expr { ($ry0 + $ry1) / 2 }]
    set y_piece [nearest_clear_y $y_rail]
    set connected 0
    foreach strap $straps($net_name) {
      lassign $strap sx0 sx1
      set px0 [expr { max($sx0, $rx0) }]
      set px1 [expr { min($sx1, $rx1) }]
      if { $px1 <= $px0 } {
        continue
      }
      if { [in_band $px0 [expr { $y_piece - $piece_half }] $px1 [expr { $y_piece + $piece_half }]] } {
        incr band_skips
        continue
      }
      set columns [clear_columns [expr { $px0 + $pad_half }] [expr { $px1 - $pad_half }]]
      lassign [topvia1_span $sx0 $sx1 $px0 $px1] cut_low cut_high
      if { [llength $columns] == 0 || $cut_high < $cut_low } {
        incr short_skips
        continue
      }
      if { [llength $columns] > $stacks_per_piece } {
        set middle [expr { ($px0 + $px1) / 2 }]
        set columns [lsort -integer [lrange [lsort -command [list by_distance $middle] $columns] 0 [expr { $stacks_per_piece - 1 }]]]
      }
      set wire $swire($net_name)
      odb::dbSBox_create $wire $m5 $px0 [expr { $y_piece - $piece_half }] $px1 [expr { $y_piece + $piece_half }] STRIPE
      place_topvia1 $wire $cut_low $cut_high $y_piece
      incr piece_count
      foreach x $columns {
        odb::dbSBox_create $wire $via1 $x $y_rail STRIPE
        odb::dbSBox_create $wire $via2 $x $y_rail STRIPE
        odb::dbSBox_create $wire $via3 $x $y_rail STRIPE
        if { $y_piece != $y_rail } {
          set low [expr { min($y_rail, $y_piece) - $jog_end }]
          set high [expr { max($y_rail, $y_piece) + $jog_end }]
          odb::dbSBox_create $wire $m4 [expr { $x - $pad_half }] $low [expr { $x + $pad_half }] $high STRIPE
          incr jog_count
        }
        odb::dbSBox_create $wire $via4 $x $y_piece STRIPE
        incr stack_count
      }
      set connected 1
    }
    if { !$connected } {
      incr lonely_rails
      puts [format "pdn: %s rail at y %.3f from x %.3f to %.3f has no via stack" \
        $net_name [expr { $y_rail / double($::pdn_dbu) }] \
        [expr { $rx0 / double($::pdn_dbu) }] [expr { $rx1 / double($::pdn_dbu) }]]
    }
  }
}

# SRAM STRAPS
# Metal5 straps cross each SRAM, VDD and VSS in turn every third clear
# position, and join its Metal4 supply pins (VDD! and VDDARRAY! share their
# shapes) with Via4 off the reserved Metal4 tracks.
proc macro_pin_boxes { inst net_name layer } {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] ne $layer } {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        switch $orient {
          R0 { }
          MX { lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1 }
          MY { lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1 }
          R180 {
            lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1
            lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1
          }
          default { error "[$inst getName]: orientation $orient is not handled" }
        }
        lappend boxes [list [expr { $x0 + [$bbox xMin] }] [expr { $y0 + [$bbox yMin] }] \
          [expr { $x1 + [$bbox xMin] }] [expr { $y1 + [$bbox yMin] }]]
      }
    }
  }
  return [lsort -unique $boxes]
}

set macro_straps 0
set macro_vias 0
set macro_topvias 0
set macro_band_skips 0
set macro_step 3
set margin [dbu 1.0]
foreach inst $sram_masters {
  set bbox [$inst getBBox]
  foreach net_name {VDD VSS} {
    set pins($net_name) [macro_pin_boxes $inst $net_name $m4]
    set joined($net_name) 0
  }
  set y [nearest_clear_y [expr { [$bbox yMin] + $margin + $piece_half }]]
  if { $y - $piece_half < [$bbox yMin] + $margin } {
    incr y $m5_period
  }
  set position 0
  for { } { $y + $piece_half <= [$bbox yMax] - $margin } { incr y $m5_period } {
    set slot [expr { $position % (2 * $macro_step) }]
    incr position
    if { $slot == 0 } {
      set net_name VDD
    } elseif { $slot == $macro_step } {
      set net_name VSS
    } else {
      continue
    }
    set x0 [$bbox xMin]
    set x1 [$bbox xMax]
    set y0 [expr { $y - $piece_half }]
    set y1 [expr { $y + $piece_half }]
    if { [in_band $x0 $y0 $x1 $y1] } {
      incr macro_band_skips
      continue
    }
    set wire $swire($net_name)
    odb::dbSBox_create $wire $m5 $x0 $y0 $x1 $y1 STRIPE
    incr macro_straps
    foreach pin $pins($net_name) {
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
      if { $pin_y0 > $y0 || $pin_y1 < $y1 } {
        continue
      }
      foreach x [clear_columns [expr { $pin_x0 + $pad_half }] [expr { $pin_x1 - $pad_half }]] {
        odb::dbSBox_create $wire $via4_macro $x $y STRIPE
        incr macro_vias
        incr joined($net_name)
      }
    }
    foreach strap $straps($net_name) {
      lassign $strap sx0 sx1
      lassign [topvia1_span $sx0 $sx1 $x0 $x1] cut_low cut_high
      if { $cut_high >= $cut_low } {
        place_topvia1 $wire $cut_low $cut_high $y
        incr macro_topvias
      }
    }
  }
  foreach net_name {VDD VSS} {
    if { $joined($net_name) == 0 } {
      error "[$inst getName]: no $net_name pin reached by a Metal5 strap"
    }
  }
}

# SUMMARY
puts "pdn: reserved Metal4 x = [expr { $m4_reserved / double($::pdn_dbu) }] + k * [expr { $m4_period / double($::pdn_dbu) }] um, Metal5 y = [expr { $m5_reserved / double($::pdn_dbu) }] + k * [expr { $m5_period / double($::pdn_dbu) }] um"
puts "pdn: TopMetal1 straps VDD [llength $straps(VDD)], VSS [llength $straps(VSS)], 5.0 um at 75.6 um pitch"
puts "pdn: rails $rail_count, Metal5 rail straps $piece_count, via stacks $stack_count (with Metal4 jog $jog_count)"
puts "pdn: rail positions skipped in bands $band_skips, too short $short_skips, rails without a stack $lonely_rails"
puts "pdn: SRAMs [llength $sram_masters], Metal5 straps $macro_straps, Via4 arrays $macro_vias, TopVia1 arrays $macro_topvias, skipped in bands $macro_band_skips"
