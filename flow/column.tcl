set ::sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

# Slot buffer SRAMs, in the order of k in g_sram[k]
proc slot_buffer_srams { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::sram_master } {
      continue
    }
    if { ![regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
      error "SRAM [$inst getName] has no g_sram index"
    }
    lappend found [list $index $inst]
  }
  if { [llength $found] != 8 } {
    error "expected 8 instances of $::sram_master, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Metal5 bands across the column, in database units: the terrestrial bus centred on the column,
# the samples below it
proc column_bands { } {
  set low {}
  set high {}
  foreach inst [slot_buffer_srams] {
    set box [$inst getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set centre [expr { ([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2 }]
  set bus [ord::microns_to_dbu $::env(FSE_BUS_BAND)]
  set samples [ord::microns_to_dbu $::env(FSE_SAMPLE_BAND)]
  set gap [ord::microns_to_dbu $::env(FSE_BAND_GAP)]
  set bus_low [expr { $centre - $bus / 2 }]
  set samples_high [expr { $bus_low - $gap }]
  return [dict create \
    bus [list $bus_low [expr { $bus_low + $bus }]] \
    samples [list [expr { $samples_high - $samples }] $samples_high]]
}

# Metal4 obstructions of the kit's SRAM abstract, {x0 y0 x1 y1} in microns of the master
proc sram_metal4_obstructions { lef } {
  set rects {}
  set obstructions 0
  set layer_name ""
  set channel [open $lef]
  while { [gets $channel line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set obstructions 1 }
      END { set obstructions 0 }
      LAYER { set layer_name [lindex $words 1] }
      RECT {
        if { $obstructions && $layer_name eq "Metal4" } {
          lappend rects [lrange $words 1 4]
        }
      }
    }
  }
  close $channel
  if { [llength $rects] == 0 } {
    error "no Metal4 obstruction found in $lef"
  }
  return $rects
}

# Routing blockages on Metal4 over each SRAM, where the kit's abstract has its obstructions
proc block_sram_metal4 { lef } {
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set rects [sram_metal4_obstructions $lef]
  set count 0
  foreach inst [slot_buffer_srams] {
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    foreach rect $rects {
      lassign [lmap value $rect { ord::microns_to_dbu $value }] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 { }
        MX { lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1 }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
      }
      odb::dbObstruction_create $block $metal4 \
        [expr { [$box xMin] + $x0 }] [expr { [$box yMin] + $y0 }] \
        [expr { [$box xMin] + $x1 }] [expr { [$box yMin] + $y1 }]
      incr count
    }
  }
  puts "SRAM Metal4 blockages: $count"
  return $count
}

# East edge of the SRAM column and the foot of the column, in database units
proc column_extent { } {
  set east 0
  set south [[[ord::get_db_block] getDieArea] yMax]
  foreach inst [slot_buffer_srams] {
    set box [$inst getBBox]
    set east [expr { max($east, [$box xMax]) }]
    set south [expr { min($south, [$box yMin]) }]
  }
  return [list $east $south]
}

# A repair buffer on an SRAM pin net that is placed in the rows below the column has no way to
# its channel but across the macros, where Metal4 is blocked (net19252 in run full). Such a
# buffer moves to the column's east edge at the mean height of the net's SRAM pins. Logic stays:
# moving every cell on such nets took 386 cells of the sequencer and the sample writer out of
# their place and setup from -0.214 to -6.894 ns (run closure). Returns the moved cells; the
# caller legalizes.
proc move_sram_cells_from_column_foot { } {
  set block [ord::get_db_block]
  lassign [column_extent] east south
  set moved {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_heights {}
    set below {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        set box [$iterm getBBox]
        lappend pin_heights [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } elseif { [[$inst getBBox] xMin] < $east && [[$inst getBBox] yMax] <= $south &&
                 [$inst getPlacementStatus] eq "PLACED" &&
                 [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        lappend below $inst
      }
    }
    if { [llength $pin_heights] == 0 || [llength $below] == 0 } {
      continue
    }
    set y [expr { [tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights] }]
    foreach inst $below {
      $inst setLocation [expr { $east + [ord::microns_to_dbu 5.0] }] $y
      lappend moved $inst
    }
  }
  puts "Cells on SRAM pin nets moved from below the column: [llength $moved]"
  return $moved
}

# A buffer in a channel belongs there only if its nets reach SRAM pins of that channel alone. The
# placement estimate draws nets straight across the macros, and repair_design strings its
# long-wire buffers along that line: holding_config[76] to the scan output of chain 7 ran through
# buffers in three channels and 1,766 um of wire for 487 um between its ends, wire18960 in the
# channel of pair 0 drove the A_DIN[8] pins of pair 1, and 405 buffers whose nets reach no SRAM
# pin at all stood in the channels (runs release and release3). Routes cannot cross the macros
# below Metal5, so each such wire went round the column's east end: routed loads came out up to
# five times the estimate, and the global route of the ECO stage kept an overflow at the macro
# edges of the channels that it could not clear. Such a buffer moves to the column's east edge,
# at the mean height of the SRAM pins on its nets, or at its own height if there are none.
# Returns the moved cells; the caller legalizes.
proc move_buffers_from_channels { } {
  set block [ord::get_db_block]
  lassign [column_extent] east south
  set margin [ord::microns_to_dbu 1.0]
  set rows {}
  foreach sram [slot_buffer_srams] {
    lappend rows [list [[$sram getBBox] yMin] [[$sram getBBox] yMax]]
  }
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Clock tree buffers stay where the tree builder and flow/clock_column.tcl put them.
    if { [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
         ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] ||
         [regexp {^(clk|delaybuf)} [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $east || [$box yMin] < $south } {
      continue
    }
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set pin_heights {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] isBlock] } {
          set pin [$other getBBox]
          lappend pin_heights [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        }
      }
    }
    # A macro lies between the buffer and one of its SRAM pins.
    set crossing [expr { [llength $pin_heights] == 0 }]
    foreach pin_y $pin_heights {
      set low [expr { min($y, $pin_y) + $margin }]
      set high [expr { max($y, $pin_y) - $margin }]
      foreach row $rows {
        lassign $row row_low row_high
        if { $row_low > $low && $row_high < $high } {
          set crossing 1
        }
      }
    }
    if { !$crossing } {
      continue
    }
    set target_y [expr { [llength $pin_heights] > 0 ?
      [tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights] : [$box yMin] }]
    $inst setLocation [expr { $east + [ord::microns_to_dbu 5.0] }] $target_y
    lappend moved $inst
  }
  puts "Buffers moved from channels that their nets do not serve: [llength $moved]"
  return $moved
}

# The whole outline of each SRAM is a routing blockage on Metal4. The kit's abstract leaves gaps
# in its Metal4 obstructions over the macro's supply pins, where the global router counted free
# tracks and the detailed router then left shorts (29 in run full).
proc block_sram_outlines_metal4 { } {
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  foreach inst [slot_buffer_srams] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "SRAM outlines blocked on Metal4: [llength [slot_buffer_srams]]"
}

# Metal5 along each SRAM's pin edge. The detailed router brought nets over the macro on Metal5
# within 9 um of the pin edge and then stepped down to the edge on Metal5, across the reserved
# tracks' blockages and a VSS strap of the macro grid (2 shorts in run release3, 16 markers after
# the ECO's route in run eco_v3, all at y = 771 to 780 and 1,535 to 1,541 um on the pin edges of
# SRAMs 4 and 6). Nothing of the block needs Metal5 there: the pins are on Metal2 and their nets
# come from the channel. A band of depth um inside the macro along its pin edge is blocked on
# Metal5 over the macro's width.
proc block_sram_pin_edges_metal5 { depth } {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set band [ord::microns_to_dbu $depth]
  foreach inst [slot_buffer_srams] {
    set box [$inst getBBox]
    set clock [[$inst findITerm A_CLK] getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$clock yMin] < $centre } {
      odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [expr { [$box yMin] + $band }]
    } else {
      odb::dbObstruction_create $block $metal5 [$box xMin] [expr { [$box yMax] - $band }] [$box xMax] [$box yMax]
    }
  }
  puts "SRAM pin edges blocked on Metal5 over $depth um: [llength [slot_buffer_srams]]"
}
