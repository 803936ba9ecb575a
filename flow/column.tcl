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
