proc dbu { microns } {
  return [expr { round($microns * $::pdn_dbu) }]
}

proc nearest_clear_y { y } {
  set k [expr { round(double($y - $::pdn_m5_clear) / $::pdn_m5_period) }]
  return [expr { $::pdn_m5_clear + $k * $::pdn_m5_period }]
}

# Clear Metal4 columns with centres from low to high
proc clear_columns { low high } {
  set k [expr { int(ceil(double($low - $::pdn_m4_clear) / $::pdn_m4_period)) }]
  set columns {}
  for { set x [expr { $::pdn_m4_clear + $k * $::pdn_m4_period }] } { $x <= $high } { incr x $::pdn_m4_period } {
    lappend columns $x
  }
  return $columns
}

proc nearest_columns { columns centre count } {
  set order {}
  foreach x $columns {
    lappend order [list [expr { abs($x - $centre) }] $x]
  }
  set chosen {}
  foreach pair [lrange [lsort -integer -index 0 $order] 0 [expr { $count - 1 }]] {
    lappend chosen [lindex $pair 1]
  }
  return [lsort -integer $chosen]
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

# Cut array from a kit generate rule. The larger enclosure goes along x, the
# long side of every pad in this grid.
proc make_via { name rule_name columns rows { bottom_min 0 } } {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  set rule [[ord::get_db_tech] findViaGenerateRule $rule_name]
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
      lappend enclosures [list $layer [expr { max($first, $second) }] [expr { min($first, $second) }]]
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

# TopVia1 row under a TopMetal1 strap and inside a Metal5 strap; returns the
# number of cuts, zero when there is no room
proc place_topvia1 { swire strap_x0 strap_x1 metal5_x0 metal5_x1 y } {
  set cut_half [dbu 0.21]
  set low [expr { max($strap_x0 + $::pdn_topvia1_top, $metal5_x0 + $::pdn_topvia1_bottom) + $cut_half }]
  set high [expr { min($strap_x1 - $::pdn_topvia1_top, $metal5_x1 - $::pdn_topvia1_bottom) - $cut_half }]
  if { $high < $low } {
    return 0
  }
  set columns [expr { ($high - $low) / [dbu 0.84] + 1 }]
  set via [make_via fse_topvia1_${columns}x1 viagen56 $columns 1 $::pdn_topvia1_bottom]
  odb::dbSBox_create $swire $via [expr { ($low + $high) / 2 }] $y STRIPE
  return $columns
}

# Supply pin shapes of an SRAM on one layer, in die coordinates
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

# Metal5 strap across an SRAM at y, with Via4 on every pin shape of the net
# that spans it, off the reserved Metal4 tracks, and TopVia1 under the net's
# TopMetal1 straps; returns the via array counts
proc place_macro_strap { swire x0 x1 y pins joined_name straps } {
  upvar $joined_name joined
  set y0 [expr { $y - $::pdn_strap_half }]
  set y1 [expr { $y + $::pdn_strap_half }]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
  set vias 0
  foreach pin $pins {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if { $pin_y0 > $y0 || $pin_y1 < $y1 } {
      continue
    }
    foreach x [clear_columns [expr { $pin_x0 + $::pdn_pad_half }] [expr { $pin_x1 - $::pdn_pad_half }]] {
      odb::dbSBox_create $swire $::pdn_via4_macro $x $y STRIPE
      incr vias
      incr joined($pin)
    }
  }
  set topvias 0
  foreach strap $straps {
    if { [place_topvia1 $swire {*}$strap $x0 $x1 $y] > 0 } {
      incr topvias
    }
  }
  return [list $vias $topvias]
}

proc microns { value } {
  return [format %.2f [expr { $value / double($::pdn_dbu) }]]
}
