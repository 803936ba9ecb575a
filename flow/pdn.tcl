source [file join [file dirname [info script]] pdn reserved_tracks.tcl]
source [file join [file dirname [info script]] pdn grid.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::pdn_dbu [$tech getDbUnitsPerMicron]
set m1 [$tech findLayer Metal1]
set m4 [$tech findLayer Metal4]
set m5 [$tech findLayer Metal5]
set tm1 [$tech findLayer TopMetal1]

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
# The flow runs pdngen once more after this script. Clearing the definitions
# keeps it from laying a second copy of the rails.
pdngen -reset

# RESERVED TRACKS
lassign [reserved_tracks Metal4] m4_reserved m4_period
lassign [reserved_tracks Metal5] m5_reserved m5_period
set ::pdn_m4_clear [expr { $m4_reserved + $m4_period / 2 }]
set ::pdn_m4_period $m4_period
set ::pdn_m5_clear [expr { $m5_reserved + $m5_period / 2 }]
set ::pdn_m5_period $m5_period

# BUS BANDS
# The floorplan script stores each band as a block property holding
# "y_low y_high" in microns: fse_bus_band for the terrestrial bus and
# fse_sample_band for the samples. From the die's west edge to the east edge
# of the SRAM column no grid Metal5 enters a band.
set srams {}
set column_east [[$block getDieArea] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend srams $inst
    set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
  }
}
set ::pdn_bands {}
foreach name {fse_bus_band fse_sample_band} {
  set property [odb::dbStringProperty_find $block $name]
  if { $property eq "NULL" } {
    error "pdn: block property $name is missing, the floorplan must record the band"
  }
  lassign [$property getValue] low high
  lappend ::pdn_bands [list [[$block getDieArea] xMin] [dbu $low] $column_east [dbu $high]]
  puts [format "pdn: %s %.2f to %.2f um" $name $low $high]
}

# VIA DEFINITIONS
set via1 [make_via fse_via1_2x1 via1Array 2 1]
set via2 [make_via fse_via2_2x1 via2Array 2 1]
set via3 [make_via fse_via3_2x1 via3Array 2 1]
set via4 [make_via fse_via4_2x1 via4Array 2 1]
set via4_macro [make_via fse_via4_2x2 via4Array 2 2]
# The kit's TopVia1 rule asks no Metal5 enclosure, but TV1.c needs 0.1 um.
set ::pdn_topvia1_bottom [dbu 0.1]
set ::pdn_topvia1_top [dbu 0.61]

# TOPMETAL1 STRAPS AND PINS
set core [$block getCoreArea]
set tm1_width [dbu 5.0]
set tm1_pitch [dbu 75.6]
set tm1_first [expr { [$core xMin] + [dbu 18.9] }]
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
  set straps($net_name) {}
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

# RAIL VIA STACKS
# A rail climbs to Metal4 on a clear column, jogs on Metal4 to the nearest
# clear Metal5 position, and reaches each TopMetal1 strap of its net through
# a 1.0 um Metal5 strap beneath it.
set strap_half [dbu 0.5]
set pad_half [dbu 0.385] ;# two-cut pad, 0.77 um
set jog_end [dbu 0.1]
set stacks_per_strap 2 ;# each stack blocks three Metal2 tracks at the rail
set rail_count 0
set rail_straps 0
set stack_count 0
set jog_count 0
set rail_band_skips 0
set rail_short_skips 0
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
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    incr rail_count
    set y_rail [expr { ($rail_y0 + $rail_y1) / 2 }]
    set y_strap [nearest_clear_y $y_rail]
    set y0 [expr { $y_strap - $strap_half }]
    set y1 [expr { $y_strap + $strap_half }]
    set connected 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x0 strap_x1
      set x0 [expr { max($strap_x0, $rail_x0) }]
      set x1 [expr { min($strap_x1, $rail_x1) }]
      if { $x1 <= $x0 } {
        continue
      }
      if { [in_band $x0 $y0 $x1 $y1] } {
        incr rail_band_skips
        continue
      }
      set columns [clear_columns [expr { $x0 + $pad_half }] [expr { $x1 - $pad_half }]]
      if { [llength $columns] == 0 } {
        incr rail_short_skips
        continue
      }
      if { [place_topvia1 $swire($net_name) $strap_x0 $strap_x1 $x0 $x1 $y_strap] == 0 } {
        incr rail_short_skips
        continue
      }
      odb::dbSBox_create $swire($net_name) $m5 $x0 $y0 $x1 $y1 STRIPE
      incr rail_straps
      foreach x [nearest_columns $columns [expr { ($x0 + $x1) / 2 }] $stacks_per_strap] {
        odb::dbSBox_create $swire($net_name) $via1 $x $y_rail STRIPE
        odb::dbSBox_create $swire($net_name) $via2 $x $y_rail STRIPE
        odb::dbSBox_create $swire($net_name) $via3 $x $y_rail STRIPE
        if { $y_strap != $y_rail } {
          set low [expr { min($y_rail, $y_strap) - $jog_end }]
          set high [expr { max($y_rail, $y_strap) + $jog_end }]
          odb::dbSBox_create $swire($net_name) $m4 [expr { $x - $pad_half }] $low [expr { $x + $pad_half }] $high STRIPE
          incr jog_count
        }
        odb::dbSBox_create $swire($net_name) $via4 $x $y_strap STRIPE
        incr stack_count
      }
      set connected 1
    }
    if { !$connected } {
      incr lonely_rails
      puts "pdn: $net_name rail at y [microns $y_rail] from x [microns $rail_x0] to [microns $rail_x1] has no via stack"
    }
  }
}

# SRAM STRAPS
# Over each SRAM a VDD and a VSS strap take turns every third clear Metal5
# position. VDD! (periphery) and VDDARRAY! (array) are separate shapes on
# the same Metal4 columns, so a band can leave one of them without a strap.
# Such a shape gets an extra strap on a free position inside its own span.
set macro_step 3
set margin [dbu 1.0]
set ::pdn_strap_half $strap_half
set ::pdn_pad_half $pad_half
set ::pdn_via4_macro $via4_macro
set macro_straps 0
set extra_straps 0
set macro_vias 0
set macro_topvias 0
set macro_band_skips 0
set macro_pins 0
set lonely_pins 0
foreach inst $srams {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set x1 [$bbox xMax]
  set low [expr { [$bbox yMin] + $margin + $strap_half }]
  set high [expr { [$bbox yMax] - $margin - $strap_half }]
  set positions {}
  for { set y [nearest_clear_y $low] } { $y <= $high } { incr y $m5_period } {
    if { $y < $low } {
      continue
    }
    if { [in_band $x0 [expr { $y - $strap_half }] $x1 [expr { $y + $strap_half }]] } {
      incr macro_band_skips
      continue
    }
    lappend positions $y
  }
  array unset joined
  foreach net_name {VDD VSS} {
    set pins($net_name) [macro_pin_boxes $inst $net_name $m4]
    incr macro_pins [llength $pins($net_name)]
    foreach pin $pins($net_name) {
      set joined($pin) 0
    }
  }
  set taken {}
  foreach y $positions {
    set slot [expr { (($y - $::pdn_m5_clear) / $m5_period) % (2 * $macro_step) }]
    if { $slot == 0 } {
      set net_name VDD
    } elseif { $slot == $macro_step } {
      set net_name VSS
    } else {
      continue
    }
    lassign [place_macro_strap $swire($net_name) $x0 $x1 $y $pins($net_name) joined $straps($net_name)] vias topvias
    incr macro_straps
    incr macro_vias $vias
    incr macro_topvias $topvias
    lappend taken $y
  }
  foreach net_name {VDD VSS} {
    foreach pin $pins($net_name) {
      if { $joined($pin) > 0 } {
        continue
      }
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
      foreach y $positions {
        if { $y - $strap_half >= $pin_y0 && $y + $strap_half <= $pin_y1 && $y ni $taken } {
          lassign [place_macro_strap $swire($net_name) $x0 $x1 $y $pins($net_name) joined $straps($net_name)] vias topvias
          incr extra_straps
          incr macro_vias $vias
          incr macro_topvias $topvias
          lappend taken $y
          break
        }
      }
    }
    foreach pin $pins($net_name) {
      if { $joined($pin) == 0 } {
        incr lonely_pins
        puts "pdn: [$inst getName] $net_name pin at x [microns [lindex $pin 0]] y [microns [lindex $pin 1]] has no Via4"
      }
    }
  }
}

# SUMMARY
puts "pdn: reserved Metal4 x = [microns $m4_reserved] + k * [microns $m4_period] um, Metal5 y = [microns $m5_reserved] + k * [microns $m5_period] um"
puts "pdn: TopMetal1 straps VDD [llength $straps(VDD)] VSS [llength $straps(VSS)], [microns $tm1_width] um at [microns $tm1_pitch] um"
puts "pdn: rails $rail_count, Metal5 rail straps $rail_straps, via stacks $stack_count, Metal4 jogs $jog_count"
puts "pdn: rail positions skipped in bands $rail_band_skips, without room $rail_short_skips"
puts "pdn: SRAMs [llength $srams], Metal5 straps $macro_straps and $extra_straps extra, Via4 arrays $macro_vias, TopVia1 rows $macro_topvias, positions skipped in bands $macro_band_skips"
puts "pdn: unjoined rails $lonely_rails, unjoined SRAM supply pin shapes $lonely_pins of $macro_pins"

# check_power_grid does not see an SRAM supply pin without a via, so the step
# stops on it here, and on a rail that reaches no TopMetal1 strap.
if { $lonely_pins > 0 || $lonely_rails > 0 } {
  error "pdn: $lonely_rails rails and $lonely_pins SRAM supply pin shapes are not joined to the grid"
}
