set views $::env(FSE_TRIAL_VIEWS)
set session $::env(FSE_TRIAL_SESSION)
set out $::env(FSE_TRIAL_OUT)
set kit $::env(FSE_TRIAL_KIT)
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set failed 0
file mkdir $out

# CHECK REPORTING
# A check body returns its summary, or calls fail. Any other error means that the check could not
# run, and that is a failure too.
proc fail { text } {
  return -code error -errorcode TRIAL_FAIL $text
}

proc check { name body } {
  if { [catch { uplevel #0 $body } result options] } {
    incr ::failed
    if { [dict get $options -errorcode] eq "TRIAL_FAIL" } {
      puts "FAIL $name: $result"
    } else {
      puts "FAIL $name: cannot run ([lindex [split $result \n] 0])"
      puts [dict get $options -errorinfo]
    }
  } else {
    puts "PASS $name: $result"
  }
}

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc box_text { box } {
  lassign $box x0 y0 x1 y1
  return "([um $x0] [um $y0]) to ([um $x1] [um $y1])"
}

# HAND-OFF MANIFEST
# The views come with fse.sha256. The trial reads them where they lie and compares them with it
# at the start and at the end of every session.
set trial_views {fse.lef fse_slow.lib fse_fast.lib fse_pins.csv}

proc view_differences { } {
  set manifest [file join $::views fse.sha256]
  if { ![file exists $manifest] } {
    error "no hand-off manifest $manifest"
  }
  set listed [dict create]
  set channel [open $manifest]
  foreach line [split [read $channel] \n] {
    if { [regexp {^([0-9a-f]{64}) [ *](\S+)$} $line -> sum name] } {
      dict set listed $name $sum
    }
  }
  close $channel
  set differences {}
  foreach name $::trial_views {
    set path [file join $::views $name]
    if { ![dict exists $listed $name] } {
      lappend differences "$name not in the manifest"
    } elseif { ![file exists $path] } {
      lappend differences "$name missing"
    } elseif { [lindex [exec sha256sum $path] 0] ne [dict get $listed $name] } {
      lappend differences "$name differs from the manifest"
    }
  }
  return $differences
}

set start_differences [view_differences]

# KIT AND ABSTRACT
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef
read_lef $views/fse.lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster fse]
set width [$master getWidth]
set height [$master getHeight]

# Signal ports of the block as name {direction highest_index}, buses under their base name and
# single bits with index -1
proc block_ports { } {
  set ports [dict create]
  foreach mterm [$::master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      set top [expr { [dict exists $ports $base] ? max($index, [lindex [dict get $ports $base] 1]) : $index }]
      dict set ports $base [list $direction $top]
    } else {
      dict set ports $name [list $direction -1]
    }
  }
  return $ports
}

proc range_text { top } {
  return [expr { $top < 0 ? "" : "\[$top:0\] " }]
}

# Shapes of a routed wire as {kind layer x0 y0 x1 y1 centre}, where centre is the coordinate of
# the track that the shape follows (x on vertical layers, y on horizontal ones). A patch stands
# as its anchor point, because the decoder gives it no size in Tcl.
proc wire_shapes { wire } {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
      set previous [expr { $op == $odb::dbWireDecoder_JUNCTION ? [$decoder getPoint] : {} }]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [expr { $op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1] }]
      if { $previous ne "" && $previous ne $point } {
        lassign $previous xa ya
        lassign $point xb yb
        set half [expr { [$layer getWidth] / 2 }]
        set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
        lappend shapes [list segment [$layer getName] [expr { min($xa, $xb) - $half }] [expr { min($ya, $yb) - $half }] \
          [expr { max($xa, $xb) + $half }] [expr { max($ya, $yb) + $half }] [expr { $vertical ? $xa : $ya }]]
      }
      set previous $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      lassign $previous x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if { [$box_layer getType] ne "ROUTING" } {
          continue
        }
        set vertical [expr { [$box_layer getDirection] eq "VERTICAL" }]
        lappend shapes [list pad [$box_layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }] [expr { $vertical ? $x : $y }]]
      }
      set layer [expr { $layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer] }]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lassign $previous x y
      set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
      lappend shapes [list patch [$layer getName] $x $y $x $y [expr { $vertical ? $x : $y }]]
    }
  }
  return $shapes
}

# TIMING SESSIONS
# One Liberty corner for each session. The receiver's satellite path is two instances, with the
# terrestrial bus and the register ring chained from the first to the second, and samples and
# soft output of their own.
if { $session in {slow fast} } {
  set corner $session
  read_liberty $views/fse_$corner.lib

  set shared {clk rst_n ring_clk ring_rst_n scan_mode scan_en}
  set ports {}
  set declarations {}
  set connections(0) {}
  set connections(1) {}
  dict for {name shape} [block_ports] {
    lassign $shape direction top
    set range [range_text $top]
    if { $name in $shared } {
      lappend ports $name
      lappend declarations "  input $range$name;"
      set net(0) $name
      set net(1) $name
    } elseif { [regexp {^(tbus|ring)_in_(.*)$} $name -> group rest] } {
      lappend ports $name
      lappend declarations "  input $range$name;"
      lappend declarations "  wire $range${group}_chain_$rest;"
      set net(0) $name
      set net(1) ${group}_chain_$rest
    } elseif { [regexp {^(tbus|ring)_out_(.*)$} $name -> group rest] } {
      lappend ports $name
      lappend declarations "  output $range$name;"
      set net(0) ${group}_chain_$rest
      set net(1) $name
    } else {
      foreach index {0 1} {
        lappend ports sat${index}_$name
        lappend declarations "  $direction ${range}sat${index}_$name;"
        set net($index) sat${index}_$name
      }
    }
    foreach index {0 1} {
      lappend connections($index) "    .$name\($net($index)\)"
    }
  }
  set netlist [file join $out satellite_path.v]
  set channel [open $netlist w]
  puts $channel "module satellite_path ([join $ports {, }]);"
  puts $channel [join [lsort -unique $declarations] \n]
  foreach index {0 1} {
    puts $channel "  fse u_sat$index (\n[join $connections($index) ,\n]\n  );"
  }
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design satellite_path

  # Insertion delay of a block clock, midway between the Liberty's shortest and longest clock
  # tree paths
  proc insertion { clock_pin } {
    set channel [open [file join $::views fse_$::corner.lib]]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock_pin\")" $text]
    if { $start < 0 } {
      error "no pin $clock_pin in fse_$::corner.lib"
    }
    set end [string first "pin(" $text [expr { $start + 1 }]]
    set body [string range $text $start $end]
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}]
      if { ![regexp $pattern $body -> value($side)] } {
        error "no scalar ${side}_clock_tree_path on $clock_pin in fse_$::corner.lib"
      }
    }
    return [expr { ($value(min) + $value(max)) / 2 }]
  }

  # CLOCKS
  # The block's models count each clock from its pin, and the test floorplan has no clock tree,
  # so clk and ring_clk reach both pins at once. They are propagated because OpenSTA subtracts a
  # macro's insertion delay from an ideal clock. The chip's own registers run on virtual clocks
  # delayed by the block's insertion delay, since the port budgets count from the mean arrival at
  # the block's registers.
  set core_period 7.14
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
  set_propagated_clock [get_clocks {clk ring_clk}]
  create_clock -name chip_clk -period $core_period
  create_clock -name chip_ring_clk -period 50.0
  set core_insertion [insertion clk]
  set ring_insertion [insertion ring_clk]
  set_clock_latency $core_insertion [get_clocks chip_clk]
  set_clock_latency $ring_insertion [get_clocks chip_ring_clk]
  # clk and ring_clk are asynchronous, and the block holds every crossing between them.
  set_clock_groups -asynchronous -group {clk chip_clk} -group {ring_clk chip_ring_clk}
  set_clock_uncertainty -setup 0.21 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_load 0.020 [all_outputs]

  # PORT BUDGETS
  # The models hold no on-chip variation, since write_timing_model leaves out the SDC's derates,
  # so these slacks stand above the block's own flat figures with derates.
  proc budget { kind clock delay ports } {
    set_${kind}_delay -clock $clock -max $delay $ports
    set_${kind}_delay -clock $clock -min 0.0 $ports
  }
  budget input chip_clk 2.9 [get_ports {sat*_smp_valid sat*_smp_data[*]}]
  budget input chip_clk 3.9 [get_ports {sat*_llr_ready}]
  budget output chip_clk 3.9 [get_ports {sat*_llr_valid sat*_llr_data[*]}]
  budget input chip_clk 3.6 [get_ports {tbus_in_valid tbus_in_data[*]}]
  budget output chip_clk 3.6 [get_ports {tbus_out_valid tbus_out_data[*]}]
  budget input chip_ring_clk 20.0 [get_ports {ring_in_strobe ring_in_data[*]}]
  budget output chip_ring_clk 20.0 [get_ports {ring_out_strobe ring_out_data[*]}]

  # Worst setup and hold over pins or ports: {setup setup_object hold hold_object count}. Every
  # one of them must be timed.
  proc worst_slacks { objects } {
    if { [llength $objects] == 0 } {
      error "no pins to time"
    }
    set worst [dict create max {1e30 none} min {1e30 none}]
    foreach object $objects {
      set object_name [get_full_name $object]
      foreach side {max min} {
        set slack [get_property $object slack_$side]
        if { ![string is double -strict $slack] || $slack > 1e20 } {
          fail "$object_name has no [expr { $side eq "max" ? "setup" : "hold" }] check"
        }
        if { $slack < [lindex [dict get $worst $side] 0] } {
          dict set worst $side [list $slack $object_name]
        }
      }
    }
    return [list {*}[dict get $worst max] {*}[dict get $worst min] [llength $objects]]
  }

  proc slack_text { label slacks } {
    lassign $slacks setup setup_at hold hold_at count
    return [format "%s %d setup %.3f ns (%s) hold %.3f ns (%s)" $label $count $setup $setup_at $hold $hold_at]
  }

  check bus_chain/$corner {
    set slacks [worst_slacks [get_pins {u_sat1/tbus_in_valid u_sat1/tbus_in_data[*]}]]
    set paths [file join $out bus_chain_$corner.rpt]
    report_checks -through [get_pins u_sat0/tbus_out_*] -to [get_pins u_sat1/tbus_in_*] \
      -path_delay min_max -format full_clock > $paths
    lassign $slacks setup setup_at hold hold_at
    set text "[slack_text {u_sat0 to u_sat1 bits} $slacks]; paths in [file tail $paths]"
    if { $setup < 0 || $hold < 0 } {
      fail $text
    }
    set text
  }

  check port_budgets/$corner {
    puts [format "insertion delay from the Liberty midpoint: clk %.3f ns, ring_clk %.3f ns" \
      $core_insertion $ring_insertion]
    set groups [list \
      samples [get_pins {u_sat*/smp_valid u_sat*/smp_data[*]}] \
      llr_ready [get_pins u_sat*/llr_ready] \
      soft_output [get_ports {sat*_llr_valid sat*_llr_data[*]}] \
      bus_in [get_pins {u_sat0/tbus_in_valid u_sat0/tbus_in_data[*]}] \
      bus_out [get_ports {tbus_out_valid tbus_out_data[*]}] \
      ring_in [get_pins {u_sat0/ring_in_strobe u_sat0/ring_in_data[*]}] \
      ring_chain [get_pins {u_sat1/ring_in_strobe u_sat1/ring_in_data[*]}] \
      ring_out [get_ports {ring_out_strobe ring_out_data[*]}]]
    set texts {}
    set missed {}
    foreach {label objects} $groups {
      set slacks [worst_slacks $objects]
      lappend texts [slack_text $label $slacks]
      if { [lindex $slacks 0] < 0 || [lindex $slacks 2] < 0 } {
        lappend missed $label
      }
    }
    report_checks -through [get_pins {u_sat0/smp_data[*] u_sat0/llr_ready}] -path_delay min_max \
      -format full_clock > [file join $out ports_$corner.rpt]
    report_checks -to [get_ports {sat0_llr_data[*] sat0_llr_valid ring_out_data[*]}] -path_delay min_max \
      -format full_clock >> [file join $out ports_$corner.rpt]
    if { [llength $missed] > 0 } {
      fail "[join $missed {, }] over budget; [join $texts {; }]"
    }
    join $texts {; }
  }
}

# LAYOUT AND CHANNEL SESSIONS
if { $session in {layout channel} } {
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set topmetal1 [$tech findLayer TopMetal1]
  set topmetal2 [$tech findLayer TopMetal2]

  # Every fourth Metal4 and Metal5 track, counted from the block origin, belongs to the chip.
  # The tracks are at the technology LEF pitches.
  foreach layer [list $metal4 $metal5] {
    set period([$layer getName]) [expr { 4 * [$layer getPitch] }]
  }

  proc on_reserved { layer_name coordinate } {
    return [expr { $coordinate % $::period($layer_name) == 0 }]
  }

  # Rectangles of the abstract as {layer x0 y0 x1 y1} in block coordinates
  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_shapes [list [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  proc layer_rects { layer_name } {
    set rects {}
    foreach obstruction $::obstructions {
      if { [lindex $obstruction 0] eq $layer_name } {
        lappend rects [lrange $obstruction 1 4]
      }
    }
    return $rects
  }

  # Spacing that a wire of the given width needs from a shape of the given width over a
  # parallel run
  proc spacing { layer wire_width shape_width run } {
    return [$layer findV55Spacing [expr { max($wire_width, $shape_width) }] [expr { max($run, 0) }]]
  }

  # Obstructions of each layer in 10 um buckets across its direction, each rectangle in every
  # bucket within spacing reach of it
  set bucket_size [ord::microns_to_dbu 10]
  foreach obstruction $obstructions {
    lassign $obstruction layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    set reach [expr { [$layer getWidth] / 2 + [spacing $layer 0 1000000 1000000] }]
    if { [$layer getDirection] eq "VERTICAL" } {
      lassign [list $x0 $x1] low high
    } else {
      lassign [list $y0 $y1] low high
    }
    for { set bucket [expr { ($low - $reach) / $bucket_size }] } { $bucket <= ($high + $reach) / $bucket_size } { incr bucket } {
      lappend bucket_rects($layer_name,$bucket) [list $x0 $y0 $x1 $y1]
    }
  }

  # Intervals {low high} along a track where a minimum-width wire centred on it keeps its spacing
  # to every rectangle, between low and high of the outline
  proc free_intervals { layer coordinate low high } {
    set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
    set half [expr { [$layer getWidth] / 2 }]
    set reach [expr { $half + [spacing $layer 0 1000000 1000000] }]
    set blocked {}
    set bucket [expr { $coordinate / $::bucket_size }]
    set rects {}
    if { [info exists ::bucket_rects([$layer getName],$bucket)] } {
      set rects $::bucket_rects([$layer getName],$bucket)
    }
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if { $vertical } {
        lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
      } else {
        lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
      }
      if { $across0 - $coordinate >= $reach || $coordinate - $across1 >= $reach } {
        continue
      }
      set gap [expr { max($across0 - $coordinate, $coordinate - $across1) - $half }]
      set shape_width [expr { min($across1 - $across0, $along1 - $along0) }]
      set needed [spacing $layer [$layer getWidth] $shape_width [expr { $along1 - $along0 }]]
      if { $gap < $needed } {
        lappend blocked [list [expr { $along0 - $needed }] [expr { $along1 + $needed }]]
      }
    }
    set free {}
    set start $low
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval blocked_low blocked_high
      if { $blocked_low > $start } {
        lappend free [list $start [expr { min($blocked_low, $high) }]]
      }
      set start [expr { max($start, $blocked_high) }]
      if { $start >= $high } {
        break
      }
    }
    if { $start < $high } {
      lappend free [list $start $high]
    }
    return [lmap interval $free { if { [lindex $interval 1] > [lindex $interval 0] } { set interval } else { continue } }]
  }

  # Whether the rectangles together cover the region x0 y0 x1 y1
  proc covers { rects x0 y0 x1 y1 } {
    set edges [list $x0 $x1]
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if { $rx1 > $x0 && $rx0 < $x1 } {
        lappend edges [expr { max($rx0, $x0) }] [expr { min($rx1, $x1) }]
      }
    }
    set edges [lsort -integer -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set spans {}
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if { $rx0 <= $left && $rx1 >= $right } {
          lappend spans [list $ry0 $ry1]
        }
      }
      set reach $y0
      foreach span [lsort -integer -index 0 $spans] {
        if { [lindex $span 0] > $reach } {
          break
        }
        set reach [expr { max($reach, [lindex $span 1]) }]
      }
      if { $reach < $y1 } {
        return 0
      }
    }
    return 1
  }

  # Obstructions of the placed instances in floorplan coordinates, on every routing layer
  proc place_obstructions { insts } {
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set ::placed($layer_name) {}
      foreach inst $insts {
        set box [$inst getBBox]
        foreach rect [layer_rects $layer_name] {
          lassign $rect x0 y0 x1 y1
          lappend ::placed($layer_name) [list [expr { $x0 + [$box xMin] }] [expr { $y0 + [$box yMin] }] \
            [expr { $x1 + [$box xMin] }] [expr { $y1 + [$box yMin] }]]
        }
      }
    }
  }

  proc touches { a b } {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
  }

  # First obstruction that a wire shape overlaps or comes too near, as text, or nothing. Pins are
  # {layer x0 y0 x1 y1} of the shape's own net: the abstract covers each pin with its layer's
  # obstruction, so a shape on the pin passes over the obstructions that meet it.
  proc obstruction_problem { name kind layer_name shape pins } {
    lassign $shape x0 y0 x1 y1
    set layer [$::tech findLayer $layer_name]
    set own {}
    foreach pin $pins {
      if { [lindex $pin 0] eq $layer_name && [touches [lrange $pin 1 4] $shape] } {
        lappend own [lrange $pin 1 4]
      }
    }
    foreach rect $::placed($layer_name) {
      lassign $rect rx0 ry0 rx1 ry1
      set over_pin 0
      foreach pin $own {
        if { [touches $pin $rect] } {
          set over_pin 1
        }
      }
      if { $over_pin } {
        continue
      }
      set gap_x [expr { max($rx0 - $x1, $x0 - $rx1) }]
      set gap_y [expr { max($ry0 - $y1, $y0 - $ry1) }]
      if { $gap_x >= 0 && $gap_y >= 0 } {
        set needed [spacing $layer 0 0 0]
        set gap [expr { hypot($gap_x, $gap_y) }]
      } elseif { $gap_x >= 0 || $gap_y >= 0 } {
        set gap [expr { max($gap_x, $gap_y) }]
        set run [expr { $gap_x >= 0 ? min($y1, $ry1) - max($y0, $ry0) : min($x1, $rx1) - max($x0, $rx0) }]
        set shape_width [expr { min($x1 - $x0, $y1 - $y0) }]
        set rect_width [expr { min($rx1 - $rx0, $ry1 - $ry0) }]
        set needed [spacing $layer $shape_width $rect_width $run]
      } else {
        return "$name $layer_name $kind [box_text $shape] overlaps the obstruction [box_text $rect]"
      }
      if { $gap < $needed } {
        return "$name $layer_name $kind [box_text $shape] is [um $gap] um from the obstruction [box_text $rect],\
          needs [um $needed]"
      }
    }
    return ""
  }

  # Router markers in a DRC report as {count first}
  proc router_markers { report } {
    if { ![file exists $report] } {
      return {0 {}}
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set first {}
    regexp {violation type:\s*([^\n]*)\n\s*srcs:\s*([^\n]*)\n[^\n]*bbox = ([^\n]*)} $text -> type sources where
    if { [info exists type] } {
      set first "[string trim $type] of [string trim $sources] at [string trim $where]"
    }
    return [list [regexp -all -line {^\s*violation type:} $text] $first]
  }

  # Tracks of the test floorplans: the technology LEF pitches from the origin on Metal1 to Metal5,
  # and the kit's own on TopMetal1 and TopMetal2
  proc make_floorplan_tracks { } {
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
      make_tracks $layer_name -x_offset 0 -x_pitch [ord::dbu_to_microns [[$::tech findLayer Metal2] getPitch]] \
        -y_offset 0 -y_pitch [ord::dbu_to_microns [[$::tech findLayer Metal1] getPitch]]
    }
    foreach layer [list $::topmetal1 $::topmetal2] {
      set pitch [ord::dbu_to_microns [$layer getPitch]]
      set offset [ord::dbu_to_microns [$layer getOffset]]
      make_tracks [$layer getName] -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
    }
  }

  # The channel between the instances is a trial setting in microns. The chip places blocks on
  # the Metal4 pitch, so the channel must be a whole number of Metal4 pitches.
  set channel_width [ord::microns_to_dbu $::env(FSE_TRIAL_CHANNEL)]
  if { $channel_width < 0 || $channel_width % [$metal4 getPitch] != 0 } {
    error "channel of $::env(FSE_TRIAL_CHANNEL) um is not a whole number of Metal4 pitches"
  }
}

# LAYOUT SESSION
if { $session eq "layout" } {
  # PIN ORDER
  check pin_order {
    set channel [open [file join $views fse_pins.csv]]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if { [lindex $lines 0] ne "pin,direction,edge,layer,x_um,y_um,width_um,height_um" } {
      fail "unexpected header in fse_pins.csv: [lindex $lines 0]"
    }
    set listed [dict create]
    foreach line [lrange $lines 1 end] {
      lassign [split $line ,] name direction edge layer x y shape_width shape_height
      set key [format "%s %s %s %.3f %.3f %.3f %.3f" $name $direction $layer $x $y $shape_width $shape_height]
      dict set listed $key $edge
    }
    set problems {}
    set edges [dict create]
    foreach shape $pin_shapes {
      lassign $shape name direction type layer x0 y0 x1 y1
      set key [format "%s %s %s %s %s %s %s" $name $direction $layer [um [expr { ($x0 + $x1) / 2 }]] \
        [um [expr { ($y0 + $y1) / 2 }]] [um [expr { $x1 - $x0 }]] [um [expr { $y1 - $y0 }]]]
      if { ![dict exists $listed $key] } {
        lappend problems "LEF pin $name $layer [box_text [list $x0 $y0 $x1 $y1]] is not in the pin order"
        continue
      }
      dict incr edges [dict get $listed $key]
      dict unset listed $key
    }
    dict for {key edge} $listed {
      lappend problems "pin order row $key ($edge) has no LEF shape"
    }
    if { [llength $problems] > 0 } {
      fail "[llength $problems] differences, first [join [lrange $problems 0 2] {; }]"
    }
    format "%d pin shapes agree with fse_pins.csv (%s)" [llength $pin_shapes] \
      [join [lmap {edge count} $edges { list $edge $count }] {, }]
  }

  # ABSTRACT CONTENT
  # The SRAM column is the one Metal4 obstruction wider than a reserved period. It must hold
  # eight of the kit's SRAMs, and the reserved Metal4 tracks must be open south and north of it.
  check abstract {
    set problems {}
    if { [$master getType] ne "BLOCK" } {
      lappend problems "class [$master getType], not BLOCK"
    }
    foreach shape $pin_shapes {
      lassign $shape name direction type layer x0 y0 x1 y1
      if { $type in {POWER GROUND} } {
        if { $layer ne "TopMetal1" } {
          lappend problems "supply pin $name on $layer"
        }
        continue
      }
      if { $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5} } {
        lappend problems "signal pin $name on $layer"
      }
      if { $x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height } {
        lappend problems "signal pin $name [box_text [list $x0 $y0 $x1 $y1]] is not on the outline"
      }
    }
    foreach name {VDD VSS} {
      if { [$master findMTerm $name] eq "NULL" } {
        lappend problems "no $name pin"
      }
    }
    foreach layer_name {Metal1 Metal2 Metal3} {
      if { ![covers [layer_rects $layer_name] 0 0 $width $height] } {
        lappend problems "$layer_name does not cover the outline"
      }
    }
    foreach layer_name {Metal4 Metal5} {
      if { [llength [layer_rects $layer_name]] == 0 } {
        lappend problems "no $layer_name obstruction"
      }
    }
    foreach shape [concat $obstructions $pin_shapes] {
      if { "TopMetal2" in $shape } {
        lappend problems "shape on TopMetal2"
        break
      }
    }

    set sram_master [$::db findMaster $::sram]
    set column {}
    foreach rect [layer_rects Metal4] {
      lassign $rect x0 y0 x1 y1
      if { $x1 - $x0 > $period(Metal4) && $y1 - $y0 > $period(Metal4) } {
        lappend column $rect
      }
    }
    if { [llength $column] != 1 } {
      lappend problems "[llength $column] wide Metal4 obstructions, expected one over the SRAM column"
      set column {{0 0 0 0}}
    }
    lassign [lindex $column 0] column_x0 column_y0 column_x1 column_y1
    if { $column_x1 - $column_x0 < [$sram_master getWidth] ||
         $column_y1 - $column_y0 < 8 * [$sram_master getHeight] } {
      lappend problems "Metal4 column [box_text [lindex $column 0]] cannot hold eight SRAMs"
    }
    if { $column_y0 <= 0 && $column_y1 >= $height } {
      lappend problems "Metal4 column [box_text [lindex $column 0]] spans the whole height"
    }

    # Every track is either open from edge to edge, closed from edge to edge, or, for reserved
    # Metal4 tracks across the column, open only outside it.
    set counts [dict create]
    foreach layer [list $::metal4 $::metal5] {
      set layer_name [$layer getName]
      set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
      set length [expr { $vertical ? $height : $width }]
      set across [expr { $vertical ? $width : $height }]
      set pitch [$layer getPitch]
      foreach kind {open outside closed cut unreserved} {
        dict set counts $layer_name $kind {}
      }
      for { set coordinate $pitch } { $coordinate < $across } { incr coordinate $pitch } {
        set free [free_intervals $layer $coordinate 0 $length]
        if { ![on_reserved $layer_name $coordinate] } {
          set kind [expr { [llength $free] > 0 ? "unreserved" : "" }]
        } elseif { $free eq [list [list 0 $length]] } {
          set kind open
        } elseif { [llength $free] == 0 } {
          set kind closed
        } elseif { $vertical && $coordinate > $column_x0 && $coordinate < $column_x1 &&
                   [lindex $free 0 0] == 0 && [lindex $free end 1] == $length &&
                   [lindex $free 0 1] <= $column_y0 && [lindex $free end 0] >= $column_y1 } {
          set kind outside
        } else {
          set kind cut
        }
        if { $kind ne "" } {
          dict with counts $layer_name {
            lappend $kind [um $coordinate]
          }
        }
      }
      foreach kind {closed cut unreserved} text {"reserved tracks closed" "reserved tracks cut short"
                                                 "other tracks open"} {
        set tracks [dict get $counts $layer_name $kind]
        if { [llength $tracks] > 0 } {
          lappend problems "$layer_name [llength $tracks] $text (at [join [lrange $tracks 0 2] {, }] um)"
        }
      }
    }

    # Signal pins stay off the reserved tracks.
    foreach shape $pin_shapes {
      lassign $shape name direction type layer_name x0 y0 x1 y1
      if { $layer_name ni {Metal4 Metal5} } {
        continue
      }
      set layer [$tech findLayer $layer_name]
      set half [expr { [$layer getWidth] / 2 }]
      lassign [expr { [$layer getDirection] eq "VERTICAL" ? [list $x0 $x1] : [list $y0 $y1] }] low high
      set line [expr { ($low - $half + $period($layer_name) - 1) / $period($layer_name) * $period($layer_name) }]
      if { $line < $high + $half } {
        lappend problems "pin $name on the reserved $layer_name track [um $line]"
      }
    }

    if { [llength $problems] > 0 } {
      fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]"
    }
    format "outline %s x %s um, Metal1 to Metal3 closed, Metal4 closed over %s; reserved tracks open: Metal4 %d from\
      edge to edge and %d south and north of the column, Metal5 %d; every other Metal4 and Metal5 track closed;\
      supply pins on TopMetal1 only; nothing on TopMetal2" \
      [um $width] [um $height] [box_text [lindex $column 0]] [llength [dict get $counts Metal4 open]] \
      [llength [dict get $counts Metal4 outside]] [llength [dict get $counts Metal5 open]]
  }

  # TEST FLOORPLAN
  # Two instances west to east in R0, the channel apart, with chip nets on the reserved tracks.
  # Each chip net joins two die pins, given as {layer x y} in microns.
  set block_width [ord::dbu_to_microns $width]
  set block_height [ord::dbu_to_microns $height]
  set east_x [ord::dbu_to_microns [expr { $width + $channel_width }]]
  set die_width [expr { $east_x + $block_width }]
  proc nearest_reserved { layer_name microns } {
    set period $::period($layer_name)
    return [ord::dbu_to_microns [expr { round([ord::microns_to_dbu $microns] / double($period)) * $period }]]
  }
  set bus_pin [lsearch -inline -index 0 $pin_shapes {tbus_in_data\[64\]}]
  set bus_y [ord::dbu_to_microns [expr { ([lindex $bus_pin 5] + [lindex $bus_pin 7]) / 2 }]]
  set chip_nets [dict create \
    chip_m5_south [list Metal5 0 [nearest_reserved Metal5 [expr { 0.2 * $block_height }]] \
                        Metal5 $die_width [nearest_reserved Metal5 [expr { 0.25 * $block_height }]]] \
    chip_m5_middle [list Metal5 0 [nearest_reserved Metal5 [expr { 0.5 * $block_height }]] \
                         Metal5 $die_width [nearest_reserved Metal5 [expr { 0.5 * $block_height }]]] \
    chip_m5_bus [list Metal5 0 [nearest_reserved Metal5 $bus_y] \
                      Metal5 $die_width [nearest_reserved Metal5 [expr { $bus_y + 20 }]]] \
    chip_m5_north [list Metal5 0 [nearest_reserved Metal5 [expr { 0.9 * $block_height }]] \
                        Metal5 $die_width [nearest_reserved Metal5 [expr { 0.8 * $block_height }]]] \
    chip_m4_east [list Metal4 [nearest_reserved Metal4 [expr { 0.7 * $block_width }]] 0 \
                       Metal4 [expr { $east_x + [nearest_reserved Metal4 [expr { 0.4 * $block_width }]] }] $block_height] \
    chip_m4_edge [list Metal4 [nearest_reserved Metal4 [expr { 0.95 * $block_width }]] 0 \
                       Metal4 [expr { $east_x + [nearest_reserved Metal4 [expr { 0.9 * $block_width }]] }] $block_height] \
    chip_m4_under [list Metal4 [nearest_reserved Metal4 [expr { 0.25 * $block_width }]] 0 \
                        Metal4 [expr { $east_x + [nearest_reserved Metal4 [expr { 0.25 * $block_width }]] }] 0]]

  set netlist [file join $out satellite_path_layout.v]
  set channel [open $netlist w]
  set ports [concat {*}[lmap name [dict keys $chip_nets] { list ${name}_a ${name}_b }]]
  puts $channel "module satellite_path_layout ([join $ports {, }]);"
  dict for {name pins} $chip_nets {
    puts $channel "  input ${name}_a;\n  output ${name}_b;\n  assign ${name}_b = ${name}_a;"
  }
  puts $channel "  fse u_sat0 ();\n  fse u_sat1 ();\nendmodule"
  close $channel
  read_verilog $netlist
  link_design satellite_path_layout
  set block [ord::get_db_block]

  initialize_floorplan -die_area [list 0 0 $die_width $block_height] -core_area [list 0 0 $die_width $block_height] \
    -site CoreSite
  make_floorplan_tracks
  foreach index {0 1} {
    set inst [$block findInst u_sat$index]
    $inst setOrient R0
    $inst setOrigin [expr { $index * ($width + $channel_width) }] 0
    $inst setPlacementStatus FIRM
  }

  # BUS ALIGNMENT
  check bus_alignment {
    set west [$block findInst u_sat0]
    set east [$block findInst u_sat1]
    set problems {}
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if { [$east_box xMin] - [$west_box xMax] != $channel_width || [$west_box yMin] != [$east_box yMin] } {
      lappend problems "instances not [um $channel_width] um apart at the same y"
    }
    set bits 0
    foreach shape $pin_shapes {
      lassign $shape name
      if { ![regexp {^tbus_out_(.*)$} $name -> rest] } {
        continue
      }
      incr bits
      set output [lsearch -all -inline -exact -index 0 $pin_shapes $name]
      set input [lsearch -all -inline -exact -index 0 $pin_shapes tbus_in_$rest]
      if { [llength $output] != 1 || [llength $input] != 1 } {
        lappend problems "$name has [llength $output] shapes and tbus_in_$rest [llength $input]"
        continue
      }
      lassign [lindex $output 0] - - - out_layer out_x0 out_y0 out_x1 out_y1
      lassign [lindex $input 0] - - - in_layer in_x0 in_y0 in_x1 in_y1
      if { $out_layer ne $in_layer } {
        lappend problems "$name on $out_layer, tbus_in_$rest on $in_layer"
      } elseif { $out_y0 != $in_y0 || $out_y1 != $in_y1 } {
        lappend problems "$name at y [um $out_y0] to [um $out_y1], tbus_in_$rest at y [um $in_y0] to [um $in_y1]"
      } elseif { $out_x1 != $width || $in_x0 != 0 } {
        lappend problems "$name or tbus_in_$rest is not on its edge"
      }
    }
    set inputs [llength [lsearch -all -index 0 $pin_shapes {tbus_in_*}]]
    if { $bits == 0 || $bits != $inputs } {
      lappend problems "$bits bus outputs against $inputs inputs"
    }
    if { [llength $problems] > 0 } {
      fail "[llength $problems] bits misaligned, first [join [lrange $problems 0 2] {; }]"
    }
    format "u_sat0 east edge at x %s um, u_sat1 west edge at x %s um (channel %s um); %d bus bits face each other on\
      the same layer and y" [um [$west_box xMax]] [um [$east_box xMin]] [um $channel_width] $bits
  }

  # SUPPLY
  # The chip's TopMetal2 straps cross the block's TopMetal1 supply pins, and pdngen puts a via
  # stack at every crossing.
  check supply_pins {
    add_global_connection -net VDD -inst_pattern {u_sat.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {u_sat.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid chip -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
    define_pdn_grid -macro -name satellites -cells fse -grid_over_boundary -voltage_domains CORE
    add_pdn_connect -grid satellites -layers {TopMetal1 TopMetal2}
    pdngen
    write_def [file join $out satellite_path_pdn.def]

    set problems {}
    set pins 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set vias {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { ![$sbox isVia] } {
            continue
          }
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          if { [[$via getBottomLayer] getName] eq "TopMetal1" } {
            lappend vias [$sbox getViaXY]
          }
        }
      }
      foreach inst [$block getInsts] {
        set mterm [$master findMTerm $net_name]
        if { $mterm eq "NULL" } {
          lappend problems "[$inst getName] has no $net_name pin"
          continue
        }
        set iterm [$inst findITerm $net_name]
        if { [$iterm getNet] ne $net } {
          lappend problems "[$inst getName]/$net_name is not on net $net_name"
        }
        set x_offset [[$inst getBBox] xMin]
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            incr pins
            set rect [list [expr { [$box xMin] + $x_offset }] [$box yMin] [expr { [$box xMax] + $x_offset }] [$box yMax]]
            lassign $rect x0 y0 x1 y1
            set landed 0
            foreach via $vias {
              lassign $via x y
              if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
                incr landed
              }
            }
            if { $landed == 0 } {
              lappend problems "[$inst getName]/$net_name [[$box getTechLayer] getName] [box_text $rect] has no via from TopMetal2"
            }
          }
        }
      }
    }
    if { $pins == 0 } {
      lappend problems "no supply pin shapes"
    }
    if { [llength $problems] > 0 } {
      fail "[llength $problems] problems, first [join [lrange $problems 0 2] {; }]"
    }
    foreach net_name {VDD VSS} {
      if { [catch { check_power_grid -net $net_name } message] } {
        fail "check_power_grid -net $net_name: [lindex [split $message \n] 0]"
      }
    }
    format "%d supply pin shapes of both instances each reached by vias from the TopMetal2 straps; grid check clean on VDD and VSS" $pins
  }

  # CHIP ROUTES
  check chip_routes {
    dict for {name pins} $chip_nets {
      foreach {layer x y} $pins suffix {a b} {
        set size [expr { $layer eq "Metal5" ? {0.5 0.2} : {0.2 0.5} }]
        place_pin -pin_name ${name}_$suffix -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
      }
    }
    set_routing_layers -signal Metal4-Metal5
    # FastRoute counts a track as blocked when an obstruction is nearer than its line-to-via
    # pitch (0.415 um on Metal4), which is wider than a reserved opening, so it sees no
    # resources over the blocks. Its guides are taken without capacity, and the detailed router
    # judges the tracks against the abstract.
    global_route -infinite_cap -verbose
    set drc_report [file join $out chip_routes_drc.rpt]
    # Ten rounds are plenty for seven nets on open tracks, and they bound the time when a damaged
    # abstract leaves the router no legal route.
    detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 0
    write_def [file join $out satellite_path_routed.def]

    set insts [list [$block findInst u_sat0] [$block findInst u_sat1]]
    set problems {}
    set used [dict create Metal4 {} Metal5 {}]
    set segments 0
    lassign [router_markers $drc_report] markers
    if { $markers > 0 } {
      lappend problems "router reports $markers violations in [file tail $drc_report]"
    }
    place_obstructions $insts

    dict for {name pins} $chip_nets {
      set net [$block findNet ${name}_a]
      if { $net eq "NULL" || [$net getWire] eq "NULL" } {
        lappend problems "$name not routed"
        continue
      }
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer_name x0 y0 x1 y1 centre
        if { $layer_name ni {Metal4 Metal5} } {
          lappend problems "$name has a $kind on $layer_name"
          continue
        }
        set layer [$tech findLayer $layer_name]
        set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
        # Over a block a shape must lie on one of its reserved tracks, and in the channel it is free.
        set over_block 0
        foreach inst $insts {
          set box [$inst getBBox]
          if { $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin] } {
            set over_block 1
            set local [expr { $vertical ? $centre - [$box xMin] : $centre - [$box yMin] }]
          }
        }
        if { $kind eq "segment" } {
          incr segments
          if { ($vertical && $x1 - $x0 > $y1 - $y0 && $y1 - $y0 > 0) || (!$vertical && $y1 - $y0 > $x1 - $x0 && $x1 - $x0 > 0) } {
            lappend problems "$name runs across $layer_name at [box_text [list $x0 $y0 $x1 $y1]]"
          }
        }
        if { $over_block && ![on_reserved $layer_name $local] } {
          lappend problems "$name $layer_name $kind off the reserved tracks at [box_text [list $x0 $y0 $x1 $y1]]"
        } elseif { $over_block } {
          dict lappend used $layer_name [um $centre]
        }
        set problem [obstruction_problem $name $kind $layer_name [list $x0 $y0 $x1 $y1] {}]
        if { $problem ne "" } {
          lappend problems $problem
        }
      }
    }
    if { [llength $problems] > 0 } {
      fail "[llength $problems] problems, first [join [lrange $problems 0 2] {; }]"
    }
    set tracks [lmap layer_name {Metal4 Metal5} {
      format "%s at %s um" $layer_name [join [lsort -real -unique [dict get $used $layer_name]] { }]
    }]
    format "%d chip nets routed in %d segments, none near an obstruction, router clean; tracks used %s" \
      [dict size $chip_nets] $segments [join $tracks {; }]
  }
}

# CHANNEL SESSION
# The two instances stand the channel apart above a strip of chip floorplan. The bus is joined
# across the channel by straight Metal5 wires at each bit's own y, and every other pin on the two
# facing edges is routed out of the channel to the floorplan's south edge.
if { $session eq "channel" } {
  set netlist [file join $out satellite_path_channel.v]
  set channel [open $netlist w]
  puts $channel "module satellite_path_channel ();\n  fse u_sat0 ();\n  fse u_sat1 ();\nendmodule"
  close $channel
  read_verilog $netlist
  link_design satellite_path_channel
  set block [ord::get_db_block]

  # The strip below the instances is 12 reserved Metal5 periods deep, so the instances stay on
  # the chip's Metal5 tracks.
  set strip [expr { 12 * $period(Metal5) }]
  set east_x [expr { $width + $channel_width }]
  set die_width [expr { $east_x + $width }]
  set die_height [expr { $strip + $height }]
  initialize_floorplan -die_area [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]] \
    -core_area [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]] -site CoreSite
  make_floorplan_tracks
  foreach index {0 1} x [list 0 $east_x] {
    set inst [$block findInst u_sat$index]
    $inst setOrient R0
    $inst setOrigin $x $strip
    $inst setPlacementStatus FIRM
  }
  set insts [list [$block findInst u_sat0] [$block findInst u_sat1]]

  # Pins that face the channel, as listed in the pin order: the east edge of u_sat0 and the
  # west edge of u_sat1
  set channel [open [file join $views fse_pins.csv]]
  set rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set facing {}
  foreach row $rows {
    lassign [split $row ,] name direction edge
    if { $edge eq "east" } {
      lappend facing [list 0 $name $direction]
    } elseif { $edge eq "west" } {
      lappend facing [list 1 $name $direction]
    }
  }

  # Pin shapes of one instance pin in floorplan coordinates, as {layer x0 y0 x1 y1}
  proc placed_pin { inst pin_name } {
    set box [$inst getBBox]
    set shapes {}
    foreach shape [lsearch -all -inline -exact -index 0 $::pin_shapes $pin_name] {
      lassign $shape - - - layer_name x0 y0 x1 y1
      lappend shapes [list $layer_name [expr { $x0 + [$box xMin] }] [expr { $y0 + [$box yMin] }] \
        [expr { $x1 + [$box xMin] }] [expr { $y1 + [$box yMin] }]]
    }
    return $shapes
  }

  # Distance from an outline edge (west, east or south) of an instance to the nearest track
  # outside it on which a long wire of the layer, along that edge, keeps the spacing table to the
  # instance's obstructions
  proc clear_offset { inst layer_name edge } {
    set layer [$::tech findLayer $layer_name]
    set half [expr { [$layer getWidth] / 2 }]
    set box [$inst getBBox]
    set line [dict get [dict create west [$box xMin] east [$box xMax] south [$box yMin]] $edge]
    set needed [spacing $layer 0 0 0]
    foreach rect $::placed($layer_name) {
      lassign $rect rx0 ry0 rx1 ry1
      set gap [dict get [dict create west [expr { $rx0 - $line }] east [expr { $line - $rx1 }] \
        south [expr { $ry0 - $line }]] $edge]
      if { $rx0 >= [$box xMin] && $rx1 <= [$box xMax] && $gap < [spacing $layer 0 1000000 1000000] } {
        set run [expr { $edge eq "south" ? $rx1 - $rx0 : $ry1 - $ry0 }]
        set rect_width [expr { min($rx1 - $rx0, $ry1 - $ry0) }]
        set needed [expr { max($needed, [spacing $layer [$layer getWidth] $rect_width $run] - $gap) }]
      }
    }
    set pitch [$layer getPitch]
    return [expr { ($half + $needed + $pitch - 1) / $pitch * $pitch }]
  }

  check channel_routes {
    set problems {}

    # Bus bits: u_sat0's output joined to u_sat1's input of the same name by a fixed Metal5 wire
    # between the two pins. The router takes the wires as they stand.
    set bus_nets {}
    set channel_nets {}
    foreach pin $facing {
      lassign $pin index name direction
      if { $index == 0 && [regexp {^tbus_out_(.*)$} $name -> rest] } {
        set net [odb::dbNet_create $block tbus_chain_$rest]
        [[lindex $insts 0] findITerm $name] connect $net
        [[lindex $insts 1] findITerm tbus_in_$rest] connect $net
        $net setSpecial
        set ends [concat [placed_pin [lindex $insts 0] $name] [placed_pin [lindex $insts 1] tbus_in_$rest]]
        lassign [lindex $ends 0] out_layer - out_y0 out_x1 out_y1
        lassign [lindex $ends 1] in_layer in_x0 in_y0
        if { [llength $ends] != 2 || $out_layer ne $in_layer || $out_y0 != $in_y0 } {
          lappend problems "bus bit $rest has no facing pin pair"
          continue
        }
        if { $in_x0 > $out_x1 } {
          set wire [odb::dbSWire_create $net ROUTED]
          odb::dbSBox_create $wire [$tech findLayer $out_layer] $out_x1 $out_y0 $in_x0 $out_y1 STRIPE
        }
        lappend bus_nets [list $net $ends]
      } elseif { ![regexp {^tbus_in_} $name] } {
        # Die pin names without brackets, which the pin placer would take for a bus
        set net_name sat${index}_[regsub -all {\[([0-9]+)\]} $name {_\1}]
        set net [odb::dbNet_create $block $net_name]
        [[lindex $insts $index] findITerm $name] connect $net
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType [string toupper $direction]
        lappend channel_nets [list $net [placed_pin [lindex $insts $index] $name]]
      }
    }
    if { [llength $channel_nets] == 0 || [llength $bus_nets] == 0 } {
      fail "no pins face the channel ([llength $bus_nets] bus bits, [llength $channel_nets] other pins)"
    }

    # Die pins at the south edge below the middle of the channel, on Metal2 and Metal4 in turn,
    # one pair to each track, in the order of the pin list
    set pitch [$metal4 getPitch]
    set tracks [expr { ([llength $channel_nets] + 1) / 2 }]
    set first_x [expr { (($width + $east_x) / 2 / $pitch - $tracks / 2) * $pitch }]
    set die_pins {}
    set index 0
    foreach entry $channel_nets {
      set net [lindex $entry 0]
      set layer_name [expr { $index % 2 ? "Metal4" : "Metal2" }]
      set x [expr { $first_x + ($index / 2) * $pitch }]
      place_pin -pin_name [$net getName] -layer $layer_name -location [list [ord::dbu_to_microns $x] 0] \
        -pin_size {0.2 0.5} -force_to_die_boundary
      foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
        foreach box [$bpin getBoxes] {
          lappend die_pins [$net getName] [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      incr index
    }

    # The router would borrow the instances' reserved tracks for its jogs, which belong to the
    # chip's routes across the blocks, so Metal4 and Metal5 are blocked over both instances but
    # for the 1.5 um along the facing edges where the pins lie.
    set edge_band [ord::microns_to_dbu 1.5]
    foreach layer [list $metal4 $metal5] {
      odb::dbObstruction_create $block $layer 0 $strip [expr { $width - $edge_band }] $die_height
      odb::dbObstruction_create $block $layer [expr { $east_x + $edge_band }] $strip $die_width $die_height
    }

    # The router judged a long wire beside an outline by minimum spacing, where the kit's table asks
    # more beside a wide obstruction (0.6 um on Metal2). Narrow blockages along the facing edges on
    # the vertical layers, and along the south edges on the horizontal ones, keep such wires off
    # the tracks nearer than that.
    place_obstructions $insts
    set clear [dict create]
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
      set layer [$tech findLayer $layer_name]
      set margin [expr { [$layer getWidth] / 2 + [spacing $layer [$layer getWidth] 0 1000000] }]
      if { [$layer getDirection] eq "VERTICAL" } {
        dict set clear $layer_name [list [clear_offset [lindex $insts 0] $layer_name east] \
          [clear_offset [lindex $insts 1] $layer_name west]]
        lassign [dict get $clear $layer_name] west_offset east_offset
        if { $west_offset - $margin > 0 } {
          odb::dbObstruction_create $block $layer $width $strip [expr { $width + $west_offset - $margin }] $die_height
        }
        if { $east_offset - $margin > 0 } {
          odb::dbObstruction_create $block $layer [expr { $east_x - $east_offset + $margin }] $strip $east_x $die_height
        }
      } else {
        set south_offset [clear_offset [lindex $insts 0] $layer_name south]
        if { $south_offset - $margin > 0 } {
          odb::dbObstruction_create $block $layer 0 [expr { $strip - $south_offset + $margin }] $die_width $strip
        }
      }
    }

    # Guides in place of a global route: each net keeps to the channel, the bands along its edges
    # and the strip. FastRoute's cells straddle the channel and the blocks, and its guides led the
    # detailed router into the blocks' obstructions.
    set cell [expr { 8 * $pitch }]
    set grid [odb::dbGCellGrid_create $block]
    $grid addGridPatternX 0 [expr { $die_width / $cell + 1 }] $cell
    $grid addGridPatternY 0 [expr { $die_height / $cell + 1 }] $cell
    set guides [file join $out channel_routes.guide]
    set channel [open $guides w]
    foreach entry $channel_nets {
      lassign $entry net pins
      set top [expr { max([join [lmap pin $pins { lindex $pin 4 }] ,]) + $cell }]
      set die_x [lindex [dict get $die_pins [$net getName]] 1]
      set low [expr { min($width - $edge_band, $die_x - $pitch) }]
      set high [expr { max($east_x + $edge_band, $die_x + $pitch) }]
      puts $channel "[$net getName]\n("
      foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
        puts $channel "$low 0 $high $top $layer_name"
      }
      puts $channel ")"
    }
    close $channel

    set_routing_layers -signal Metal2-Metal5
    set drc_report [file join $out channel_routes_drc.rpt]
    file delete $drc_report

    # A pin with the other instance's obstruction right in front of it cannot be reached, and the
    # router's search for it does not end in useful time, so such pins fail the check at once.
    set blocked {}
    foreach entry $channel_nets {
      lassign $entry net pins
      set iterm [lindex [$net getITerms] 0]
      set other [lindex $insts [expr { [$iterm getInst] eq [lindex $insts 0] }]]
      set other_box [$other getBBox]
      foreach pin $pins {
        lassign $pin layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        set reach [expr { [$layer getWidth] + [spacing $layer 0 0 0] }]
        set front [expr { $x1 == $width ? [list $x1 $y0 [expr { $x1 + $reach }] $y1] : [list [expr { $x0 - $reach }] $y0 $x0 $y1] }]
        foreach rect $placed($layer_name) {
          lassign $rect rx0 ry0 rx1 ry1
          if { $rx0 >= [$other_box xMin] && $rx1 <= [$other_box xMax] &&
               [lindex $front 0] < $rx1 && [lindex $front 2] > $rx0 && $y0 < $ry1 && $y1 > $ry0 } {
            lappend blocked [$iterm getName]
            break
          }
        }
      }
    }
    if { [llength $blocked] > 0 } {
      fail "channel [um $channel_width] um: [llength $blocked] of [llength $channel_nets] facing pins have the other\
        instance's obstruction in front of them, first [join [lrange $blocked 0 3] {, }]"
    }

    # Below the lowest facing pin every net runs south on its own vertical track, clear of both
    # outlines. A channel with fewer such tracks than nets fails at once for the same reason.
    set slots 0
    set counts {}
    foreach layer_name {Metal2 Metal4} {
      lassign [dict get $clear $layer_name] west_offset east_offset
      set pitch [[$tech findLayer $layer_name] getPitch]
      set tracks [expr { max(0, ($channel_width - $west_offset - $east_offset) / $pitch + 1) }]
      incr slots $tracks
      lappend counts "$tracks on $layer_name"
    }
    if { $slots < [llength $channel_nets] } {
      fail "channel [um $channel_width] um: [join $counts { and }] clear of both outlines, $slots tracks for\
        [llength $channel_nets] nets"
    }

    if { [catch {
      read_guides $guides
      detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
    } message] } {
      fail "channel [um $channel_width] um: router stopped: [lindex [split $message \n] 0]"
    }
    write_def [file join $out satellite_path_channel.def]
    lassign [router_markers $drc_report] markers first_marker
    if { $markers > 0 } {
      lappend problems "router reports $markers violations in [file tail $drc_report], first $first_marker"
    }

    set outlines [lmap inst $insts { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set segments 0
    foreach entry $channel_nets {
      lassign $entry net pins
      set name [$net getName]
      set ends [concat $pins [lmap {pin_name shape} $die_pins { if { $pin_name eq $name } { set shape } else { continue } }]]
      if { [$net getWire] eq "NULL" } {
        lappend problems "$name not routed"
        continue
      }
      set reached {}
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer_name x0 y0 x1 y1
        set rect [list $x0 $y0 $x1 $y1]
        if { $kind eq "segment" } {
          incr segments
        }
        if { $layer_name ni {Metal2 Metal3 Metal4 Metal5} } {
          lappend problems "$name has a $kind on $layer_name"
          continue
        }
        foreach end $ends {
          if { [lindex $end 0] eq $layer_name && [touches [lrange $end 1 4] $rect] } {
            lappend reached $end
          }
        }

        # Inside an outline a channel net may only lie on its own pin.
        foreach outline $outlines {
          lassign $outline ox0 oy0 ox1 oy1
          set inside [list [expr { max($x0, $ox0) }] [expr { max($y0, $oy0) }] [expr { min($x1, $ox1) }] [expr { min($y1, $oy1) }]]
          lassign $inside ix0 iy0 ix1 iy1
          if { $ix1 <= $ix0 || $iy1 <= $iy0 } {
            continue
          }
          set covered 0
          foreach pin $pins {
            lassign $pin pin_layer px0 py0 px1 py1
            if { $pin_layer eq $layer_name && $ix0 >= $px0 && $iy0 >= $py0 && $ix1 <= $px1 && $iy1 <= $py1 } {
              set covered 1
            }
          }
          if { !$covered } {
            lappend problems "$name $layer_name $kind [box_text $rect] enters a block off its pin"
          }
        }
        set problem [obstruction_problem $name $kind $layer_name $rect $pins]
        if { $problem ne "" } {
          lappend problems $problem
        }
      }
      if { [llength [lsort -unique $reached]] < [llength $ends] } {
        lappend problems "$name reaches [llength [lsort -unique $reached]] of its [llength $ends] pins"
      }
    }

    foreach entry $bus_nets {
      lassign $entry net ends
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set problem [obstruction_problem [$net getName] wire [[$box getTechLayer] getName] $rect $ends]
          if { $problem ne "" } {
            lappend problems $problem
          }
        }
      }
    }

    if { [llength $problems] > 0 } {
      fail "channel [um $channel_width] um: [llength $problems] problems, first [join [lrange $problems 0 2] {; }]"
    }
    format "channel %s um: %d nets routed from the facing pins to the south edge in %d segments on Metal2 to\
      Metal5, %d bus bits joined by straight Metal5 wires; router clean, no wire on an obstruction" \
      [um $channel_width] [llength $channel_nets] $segments [llength $bus_nets]
  }
}

# VIEWS AFTER THE SESSION
check views_unchanged/$session {
  set differences [view_differences]
  if { [llength $start_differences] > 0 || [llength $differences] > 0 } {
    fail "at the start: [expr { [llength $start_differences] ? [join $start_differences {; }] : {as listed} }];\
      at the end: [expr { [llength $differences] ? [join $differences {; }] : {as listed} }]"
  }
  format "%s equal fse.sha256 at the start and the end of the session" [join $trial_views {, }]
}

puts "integration trial, $session session: $failed checks failed"
exit [expr { $failed > 0 }]
