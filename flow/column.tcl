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
