# CLOCK ROUTES KEPT THROUGH THE ECO (flow/eco.tcl, flow/eco_route.tcl)
# The ECO's detailed route used to route every clock net again with the signal nets, and each
# new route of a trunk moved the arrivals below it: on r19's router database the ECO of run r22
# gave clk a register skew of 0.421 ns and that of run r21 0.275 ns, with the same tree and
# cells. The router's own routes of the clock nets are therefore kept where the ECO leaves the
# net as it was: same pins, and each of its cells with the same master, place and orientation.
# Right before the ECO's detailed route such a net takes its wire and its guides back from the
# router's database, as a normal net with its pins connected, and the detailed router routes the
# other nets around it. On r19's router database with every other wire removed, two passes of the
# detailed router left all 1,545 clock wires as they were, with 1,887 violations against 2,535
# after the same passes of r22's ECO (run keep1, runs/closure.rst). Held as special wires with
# their pins disconnected instead (hold_wire, flow/route_trunks.tcl), the same nets left 5,516
# violations after ten passes, shorts and minimum areas on the disconnected Metal1 clock pins
# among them (run z1).
#
# A net whose router route is a gross detour can be routed again instead (FSE_ECO_CLOCK_DETOUR,
# flow/config.mk). On r19's router database clknet_2_2_0_clk_regs, two pins 399 um apart, had
# 1,678 um of wire, and the 180 sequencer registers below it arrived 0.35 ns after the rest of
# the tree (clk register skew 0.359 ns on that database); the ECO's routes of the same net in
# runs r19 and r22 had 622 and 589 um. Routing the four nets over twice their pin box again
# (run z3) took the clk register skew to 0.333 ns and the SRAM skew from 0.224 to 0.178 ns, but
# their new routes had 20 to 32 trunk shapes below Metal4 each where the router's had 5 to 11,
# and the trunk count rose from 2,519 to 2,642, so it is off by default.
source $::env(FSE_FLOW)/route_trunks.tcl

# Centre-line length in microns of a net's routed wire (segments only, vias not counted)
proc wire_length_um { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
         $op == $odb::dbWireDecoder_VWIRE } {
      set previous {}
    } elseif { $op == $odb::dbWireDecoder_JUNCTION } {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [expr { $op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext] }] 0 1]
      if { $previous ne "" } {
        set length [expr { $length + abs([lindex $point 0] - [lindex $previous 0]) +
          abs([lindex $point 1] - [lindex $previous 1]) }]
      }
      set previous $point
    }
  }
  return [expr { double($length) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Half perimeter in microns of the box around a net's pins
proc pin_box_um { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { double($span) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# What keeping a route depends on: each pin of the net with its cell's master, place and orientation
proc clock_net_signature { net } {
  set pins [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]
  }]
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  return [list [lsort $pins] [lsort $ports]]
}

# Run on the router's database before any edit. A routed clock net becomes a candidate for
# keeping its route unless factor is above 0 and its wire is longer than factor times its pin box plus allowance (in um). Sets
# ::clock_hold_signatures and returns {candidates detoured}.
proc record_clock_routes { ports factor allowance { extra_nets {} } } {
  lassign [clock_tree_nets $ports] trunks leaves
  set ::clock_hold_signatures [dict create]
  set ::kept_extra_nets [lmap net $extra_nets { $net getName }]
  set detoured {}
  foreach net [concat $trunks $leaves $extra_nets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set length [wire_length_um $wire]
    set box [pin_box_um $net]
    if { $factor > 0 && $length > $factor * $box + $allowance } {
      lappend detoured [format "%s (%.0f um of wire, pin box %.0f um)" [$net getName] $length $box]
      continue
    }
    dict set ::clock_hold_signatures [$net getName] [clock_net_signature $net]
  }
  # The clock buffers and inverters that stand on the candidate clock nets now, with their places
  set ::clock_hold_cells [dict create]
  foreach net [concat $trunks $leaves] {
    if { ![dict exists $::clock_hold_signatures [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
        dict set ::clock_hold_cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
      }
    }
  }
  return [list [dict size $::clock_hold_signatures] $detoured]
}

# The clock buffers and inverters recorded by record_clock_routes that are still as they were,
# locked for the ECO's legalization so that their nets keep their routes. Cells that the ECO
# added to those nets are left to the legalization: in run r26, which locked every buffer on the
# candidate nets, eight capture delay cells stayed unlegalized in R0 on MX rows with their VDD
# pins off the rails, and the final report stopped (PSM-0069). The locked cells have no
# placement padding (flow/padded_masters.tcl), so a padded cell moved beside one keeps its own
# padding. Returns the cells locked.
proc lock_clock_buffers { } {
  set block [ord::get_db_block]
  set locked {}
  dict for {name state} $::clock_hold_cells {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" ||
         [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# Just ahead of the ECO's detailed route: each candidate net that is unchanged takes its wire and
# its guides from the router's database. Returns {kept changed}.
proc keep_clock_routes { ports database } {
  lassign [clock_tree_nets $ports] trunks leaves
  set unchanged {}
  set changed 0
  foreach net [concat $trunks $leaves] {
    set name [$net getName]
    if { ![dict exists $::clock_hold_signatures $name] } {
      continue
    }
    if { [dict get $::clock_hold_signatures $name] ne [clock_net_signature $net] } {
      incr changed
      continue
    }
    lappend unchanged $net
  }
  # Signal nets recorded with the clock nets (sram_input_nets)
  set block [ord::get_db_block]
  foreach name $::kept_extra_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" || ![dict exists $::clock_hold_signatures $name] ||
         [lsearch -exact $unchanged $net] >= 0 } {
      continue
    }
    if { [dict get $::clock_hold_signatures $name] ne [clock_net_signature $net] } {
      incr changed
      continue
    }
    lappend unchanged $net
  }
  set tech [[ord::get_db] getTech]
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $database
  set routed_block [[$routed getChip] getBlock]
  foreach net $unchanged {
    set source [$routed_block findNet [$net getName]]
    if { $source eq "NULL" || [llength [$source getGuides]] == 0 } {
      error "ECO: clock net [$net getName] has no guides in $database"
    }
    $net clearGuides
    foreach guide [$source getGuides] {
      set via_layer [$guide getViaLayer]
      set via_layer [expr { $via_layer eq "NULL" ? "NULL" : [$tech findLayer [$via_layer getName]] }]
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
        [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
    }
  }
  odb::dbDatabase_destroy $routed
  foreach net [import_trunk_wires $database $unchanged] {
    if { [$net getWire] eq "NULL" } {
      error "ECO: clock net [$net getName] has no wire in $database"
    }
  }
  return [list [llength $unchanged] $changed]
}

# The nets on the SRAMs' inputs other than their clocks. The ECO's new route of such a net can
# be much longer than the router's: in run z5 the net of SRAM 2's and 6's A_DIN[42] (a pin off
# the routing grid, DRT-0418), 322 um of wire from the router, got 763 um, and the pins' slew
# rose to 0.651 ns against the SRAM view's 0.595 ns, while its driver and loads stood where they
# had been. FSE_ECO_KEEP_SRAM_NETS=1 keeps such nets' routes with the clock nets'.
proc sram_input_nets { } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}
