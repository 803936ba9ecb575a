source $::env(FSE_FLOW)/clock_trunks.tcl

# The detailed router routes a trunk net whose pins lie in one or two gcells on Metal2 and Metal3
# inside its pin gcells, whatever the global route gave it (3,425 shapes in run r6). The trunks
# are therefore routed first, alone, on Metal4 and Metal5, with via stacks down to their pins,
# and held as special wires while the flow's own detailed route routes every other net.
#
# The trunk route runs in an OpenROAD process of its own (flow/route_trunks_pass.tcl). The
# detailed router keeps its layer range from its first call in a session: a second call after
# set_routing_layers -signal Metal2-Metal5 still routed every net on Metal4 and Metal5 only.
# Its wires are copied back from the database that it writes. Returns the number of nets held.
proc route_clock_trunks { stem } {
  set block [ord::get_db_block]
  lassign [clock_tree_nets {clk ring_clk}] trunks leaves
  set names [lmap net $trunks { $net getName }]
  set list_file $::env(RESULTS_DIR)/${stem}_nets.txt
  set channel [open $list_file w]
  puts $channel [join $names \n]
  close $channel
  set input $::env(RESULTS_DIR)/${stem}_input.odb
  set output $::env(RESULTS_DIR)/${stem}.odb
  file delete -force $output
  write_db $input

  set log $::env(LOG_DIR)/$stem.log
  puts "Trunk route: [llength $names] nets, log $log"
  set start [clock seconds]
  set env_list [list FSE_TRUNK_INPUT=$input FSE_TRUNK_OUTPUT=$output FSE_TRUNK_NETS=$list_file \
    FSE_TRUNK_STEM=$stem]
  if { [catch { exec env {*}$env_list $::env(OPENROAD_EXE) -exit -no_init -no_splash \
      -threads $::env(NUM_CORES) $::env(FSE_FLOW)/route_trunks_pass.tcl > $log 2>@1 } message] } {
    error "Trunk route failed ($message), see $log"
  }
  puts "Trunk route: [expr { [clock seconds] - $start }] s"
  file delete $input

  # COPY AND HOLD
  # A held wire is never routed again, so a net that the trunk route left in a violation goes to
  # the flow's route without its trunk wire.
  set markers 0
  set flagged [dict create]
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set lines {}
  if { [file exists $report] } {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
  }
  foreach line $lines {
    if { [string match "violation type:*" $line] } {
      incr markers
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources] " "] {
        if { [string match net:* $source] } {
          dict set flagged [string range $source 4 end] 1
        }
      }
    }
  }
  set ::held_trunks {}
  set ::held_guides [dict create]
  set ::held_pins {}
  set ::held_database $output
  set missing 0
  set left 0
  foreach net [import_trunk_wires $output $trunks] {
    if { [$net getWire] eq "NULL" } {
      incr missing
      continue
    }
    if { [dict exists $flagged [$net getName]] } {
      odb::dbWire_destroy [$net getWire]
      incr left
      continue
    }
    hold_wire $net
    lappend ::held_trunks $net
  }
  puts "Trunk route: [llength $::held_trunks] nets held as special wires; $left nets in the trunk\
    route's $markers violations and $missing nets without wires go to the flow's route"
  return [llength $::held_trunks]
}

# Each net's wire replaced by the wire of the same net in the database file. Returns the nets.
proc import_trunk_wires { file nets } {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $file
  set routed_block [[$routed getChip] getBlock]
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set source [$routed_block findNet [$net getName]]
    if { $source ne "NULL" && [$source getWire] ne "NULL" } {
      [odb::dbWire_create $net] append [$source getWire]
      # The wire's vias are read by number in this block's via table: the copy must name the
      # same vias as the source.
      if { [wire_via_names [$net getWire]] ne [wire_via_names [$source getWire]] } {
        error "Wire copy: the vias of [$net getName] differ from those in $file"
      }
    }
  }
  odb::dbDatabase_destroy $routed
  return $nets
}

# Names of a wire's vias, in order
proc wire_via_names { wire } {
  set names {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend names [[$decoder getTechVia] getName]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend names [[$decoder getVia] getName]
    }
  }
  return $names
}

# The net's wire is copied into special wires, which the detailed router takes as fixed shapes,
# and the net is made special. The router still reads the guides of a special net and stops on
# them ([ERROR DRT-0218] Guide is not connected to design), and it crashed in
# dbITerm::setAccessPoint when writing the access points of a special net's cell pins, so the
# guides are kept aside and the pins are disconnected until the net is released. The router
# also removes a special net's wire, which the release reads again from the trunk route's
# database.
proc hold_wire { net } {
  dict set ::held_guides $net [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]
  }]
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box [wire_boxes [$net getWire]] {
    lassign $box kind object x0 y0 x1 y1
    if { $kind eq "via" } {
      odb::dbSBox_create $swire $object $x0 $y0 NONE
    } else {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$net getITerms] {
    lappend ::held_pins [list $iterm $net]
    $iterm disconnect
  }
  $net setSpecial
}

proc release_clock_trunks { } {
  if { ![info exists ::held_trunks] || [llength $::held_trunks] == 0 } {
    return 0
  }
  foreach net $::held_trunks {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach entry [dict get $::held_guides $net] {
      lassign $entry layer via_layer box to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
  foreach entry $::held_pins {
    lassign $entry iterm net
    $iterm connect $net
  }
  import_trunk_wires $::held_database $::held_trunks
  set missing 0
  foreach net $::held_trunks {
    if { [$net getWire] eq "NULL" } {
      incr missing
    }
  }
  puts "Held clock nets: [llength $::held_trunks] released with the wires of [file tail $::held_database],\
    [llength $::held_pins] pins connected again, $missing without wires"
  if { $missing > 0 } {
    error "Held clock nets: $missing lost their wires"
  }
  set count [llength $::held_trunks]
  set ::held_trunks {}
  set ::held_pins {}
  return $count
}

# Shapes of a wire: {rect layer x0 y0 x1 y1} for segments and patches, {via via x y} for vias.
# The decoder gives no patch size in Tcl, so each patch is read from the wire's own data, where
# a patch (opcode 14) holds its four offsets from the current point.
proc wire_boxes { wire } {
  set patches {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend patches [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
    }
  }
  set boxes {}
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
      set previous [concat [$decoder getPoint] $half]
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set half [expr { [[$decoder getRule] getWidth] / 2 }]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      if { $op == $odb::dbWireDecoder_POINT } {
        set point [concat [$decoder getPoint] $half]
      } else {
        set point [$decoder getPoint_ext]
      }
      if { $previous ne "" } {
        lassign $previous xa ya ea
        lassign $point xb yb eb
        if { $ya == $yb } {
          set low [expr { $xa < $xb ? $xa - $ea : $xb - $eb }]
          set high [expr { $xa < $xb ? $xb + $eb : $xa + $ea }]
          lappend boxes [list rect $layer $low [expr { $ya - $half }] $high [expr { $ya + $half }]]
        } else {
          set low [expr { $ya < $yb ? $ya - $ea : $yb - $eb }]
          set high [expr { $ya < $yb ? $yb + $eb : $ya + $ea }]
          lappend boxes [list rect $layer [expr { $xa - $half }] $low [expr { $xa + $half }] $high]
        }
      }
      set previous $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      lassign $previous x y
      lappend boxes [list via $via $x $y $x $y]
      set layer [expr { $layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer] }]
      set half [expr { [$layer getWidth] / 2 }]
      set previous [list $x $y $half]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      set patches [lassign $patches offsets]
      lassign $previous x y
      lassign $offsets dx0 dy0 dx1 dy1
      lappend boxes [list rect $layer [expr { $x + $dx0 }] [expr { $y + $dy0 }] \
        [expr { $x + $dx1 }] [expr { $y + $dy1 }]]
    }
  }
  return $boxes
}
