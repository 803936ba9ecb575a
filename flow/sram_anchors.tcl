# SRAM INTERFACE CELLS
# The global placer took the distance to an SRAM pin straight across the macros, so cells on
# the pins of the lower pairs went to the rows below the column, and their wires went round the
# column's east end (overflow 293 after 60 extra iterations, run route-channels). For global
# placement the cells on the pins of one pair are fixed in rows at the east mouth of that pair's
# channel, and cells on the pins of several pairs at the mean height of their mouths, so that
# the rest of the SRAM logic gathers there. They are released afterwards. The placer's own
# regions could not serve: it counted the channels' blockages into every region.
source $::env(FSE_FLOW)/column.tcl

proc sram_interface_cells { } {
  set srams [slot_buffer_srams]
  set pair_of [dict create]
  for { set pair 0 } { $pair < 4 } { incr pair } {
    dict set pair_of [lindex $srams $pair] $pair
    dict set pair_of [lindex $srams [expr { $pair + 4 }]] $pair
  }
  set pairs_of_cell [dict create]
  foreach sram $srams {
    set pair [dict get $pair_of $sram]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK" } {
        continue
      }
      set cells {}
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if { [string match *tie* [$master getName]] } {
          set cells {}
          break
        }
        if { ![$master isBlock] } {
          lappend cells $inst
        }
      }
      foreach inst $cells {
        dict set pairs_of_cell $inst $pair 1
      }
    }
  }
  # The slot buffer's select register of macro k gates only that macro's word, at the mouth of
  # pair k mod 4 (design review C13). Left free, the placer put six of the eight together near
  # the column's middle, so each drove its gates up to 600 um away (380 fF on a cell of the
  # smallest size, setup -2.305 ns in run closure0), and one clock net reached two of them
  # 780 um apart (clock pin slew 362 ps).
  set selects 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^u_slot_buffer\.select2\\?\[(\d+)\\?\]} [$inst getName] -> macro] } {
      dict set pairs_of_cell $inst [expr { $macro % 4 }] 1
      incr selects
    }
  }
  if { $selects != [llength $srams] } {
    error "found $selects slot buffer select registers for [llength $srams] SRAMs"
  }
  # The capture register of pair p and its input mux belong at the same mouth, so that the
  # single-cycle path from the select registers stays inside it.
  set captures 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^u_slot_buffer\.g_pair\\?\[(\d+)\\?\]\.capture\\?\[} [$inst getName] -> pair] } {
      dict set pairs_of_cell $inst $pair 1
      incr captures
    }
  }
  if { $captures != 48 * [llength $srams] / 2 } {
    error "found $captures slot buffer pair capture registers, expected [expr { 48 * [llength $srams] / 2 }]"
  }
  set members [dict create]
  dict for {inst pairs} $pairs_of_cell {
    dict lappend members [lsort -integer [dict keys $pairs]] $inst
  }
  return $members
}

proc anchor_sram_interface_cells { } {
  set block [ord::get_db_block]
  set srams [slot_buffer_srams]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set core_y [[$block getCoreArea] yMin]
  set padded [padded_masters]
  set x0 [expr { [[[lindex $srams 0] getBBox] xMax] + [ord::microns_to_dbu $::env(FSE_SIDE_HALO)] }]
  set width [ord::microns_to_dbu $::env(FSE_ANCHOR_WIDTH)]
  set ::sram_anchor_cells {}
  dict for {pairs cells} [sram_interface_cells] {
    set centre 0
    foreach pair $pairs {
      set lower [[lindex $srams $pair] getBBox]
      set upper [[lindex $srams [expr { $pair + 4 }]] getBBox]
      incr centre [expr { ([$lower yMax] + [$upper yMin]) / 2 }]
    }
    set centre [expr { $centre / [llength $pairs] }]
    set total 0
    foreach inst $cells {
      incr total [expr { [[$inst getMaster] getWidth] + 2 * $site_width }]
    }
    set rows [expr { int(ceil(double($total) / $width)) }]
    set y [expr { $core_y + int(double($centre - $rows * $row_height / 2 - $core_y) / $row_height) * $row_height }]
    set x $x0
    foreach inst $cells {
      set master [$inst getMaster]
      set step [expr { [$master getWidth] + 2 * $site_width }]
      if { $x + $step > $x0 + $width } {
        set x $x0
        incr y $row_height
      }
      $inst setLocation [expr { $x + $site_width }] $y
      $inst setPlacementStatus FIRM
      lappend ::sram_anchor_cells $inst
      incr x $step
    }
    puts "SRAM pairs $pairs: [llength $cells] interface cells fixed in $rows rows east of the column"
  }
}

proc release_sram_interface_cells { } {
  foreach inst $::sram_anchor_cells {
    $inst setPlacementStatus PLACED
  }
  puts "SRAM interface cells released: [llength $::sram_anchor_cells]"
  set ::sram_anchor_cells {}
}
