# ECO ON THE ROUTED DATABASE
# Timing repair with parasitics extracted from the detailed routes, then only the touched nets are
# routed again. flow.mk keeps the router's database as 5_2_route_pre_eco.odb; this stage reads it
# and writes 5_2_route.odb, from which the flow's fill and finishing stages go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/gate_enables.tcl
source $::env(FSE_FLOW)/route_checks.tcl

set ::clock_tree_built 1
source $::env(FSE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/fse_eco.rpt

# Parasitics from the routes, read for every corner of the session.
proc extract_routes { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Master and pin connections of every cell, so that resized cells and swapped pins both show
proc instance_signatures { } {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      list [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]
    }]
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $signatures
}

# Nets named in the router's markers, supply nets aside
proc marker_nets { report } {
  set names {}
  set in [open $report r]
  while { [gets $in line] >= 0 } {
    if { [string match "*srcs:*" $line] } {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $in
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

extract_routes $::env(RESULTS_DIR)/5_2_eco_before.spef
report_route_timing $::env(REPORTS_DIR)/fse_eco_before.rpt
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "ECO: before, setup %.3f ns, hold %.3f ns" $before_setup $before_hold]

# EDITS
# The global router gets the stage's layers and adjustments, or its incremental pass fails
# (GRT-0183).
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set signatures [instance_signatures]

# SRAM outlines, blocked on Metal4 before global routing (flow/route_global.tcl)
source $::env(FSE_FLOW)/column.tcl
set metal4 [[ord::get_db_tech] findLayer Metal4]
set srams {}
foreach inst [slot_buffer_srams] {
  set box [$inst getBBox]
  lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rerouted [marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "ECO: [llength $rerouted] nets in the router's markers: [lmap net $rerouted { $net getName }]"

# Nets whose Metal4 guides cross an SRAM get new guides too
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [lsearch -exact $rerouted $net] >= 0 } {
    continue
  }
  foreach guide [$net getGuides] {
    if { [$guide getLayer] ne $metal4 } {
      continue
    }
    set box [$guide getBox]
    set hit 0
    foreach sram $srams {
      lassign $sram x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        set hit 1
        break
      }
    }
    if { $hit } {
      lappend rerouted $net
      incr crossing
      break
    }
  }
}
puts "ECO: $crossing more nets with Metal4 guides over the SRAMs"

repair_clock_gate_enables -placement
# Parasitics of the routes stand for every net the repair does not touch.
extract_routes $::env(RESULTS_DIR)/5_2_eco_before.spef
# Slew and capacitance first: the extracted SRAM data-in nets carried more load than the
# estimates that the placement repair saw.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(FSE_ECO_HOLD_MARGIN) -verbose

# CELLS BELOW THE COLUMN
set moved [move_sram_cells_from_column_foot]

# Cells the repair resized, rewired or added
set touched {}
set now [instance_signatures]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq [dict get $now $name] } {
    continue
  }
  lappend touched $inst
}
set touched [lsort -unique [concat $touched $moved]]
set removed 0
dict for {name signature} $signatures {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "ECO: [llength $touched] cells resized, rewired or added, $removed removed"

# The incremental global route starts after the edits, since repair_design stopped on the
# incremental routes (GRT-0703). Every net on a touched cell, and each net named above, has a
# pin reconnected, so that the router takes it as changed.
global_route -start_incremental
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "ECO: [llength $rerouted] nets to route again globally"

# LEGALIZATION
# Every cell may move. With the untouched cells locked, the 405 hold buffers of run closure could
# not be legalized around the padding of their locked neighbours (DPL-0011 on 43 cells). The nets
# of each cell that moves are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [$inst getLocation]
}
detailed_placement
set shifted 0
foreach inst [$block getInsts] {
  if { [dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation] } {
    continue
  }
  incr shifted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
# The global router takes a net as changed once a pin is reconnected, so the nets of the cells
# that legalization moved are reconnected too.
foreach net $rerouted {
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "ECO: $shifted cells moved in legalization, [llength $rerouted] nets to route again"
check_placement -verbose
global_connect

# Few extra iterations: the incremental route after diode insertion in run closure ran on in maze
# routing for over 40 minutes, and the detailed router takes small overflow.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
check_reserved_blockages

# ROUTING
# Every signal wire is routed again from the guides. An incremental detailed route failed twice in
# run closure: the router could not read back its own wires to three scan_out ports (DRT-1010,
# a slanted Metal2 segment), and once those were routed again too, it began with 550,865
# violations against the wires left beside the 1,659 cells that legalization had moved, and had
# 538,304 after its second pass.
set destroyed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed"
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$drt_args
set rounds 0
while { [check_antennas] && $rounds < $::env(FSE_ECO_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/fse_eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
set markers [exec grep -c {violation type} $::env(REPORTS_DIR)/5_eco_drc.rpt || true]
puts "ECO: router markers left $markers"

# RESULT
extract_routes $::env(RESULTS_DIR)/5_2_eco_after.spef
report_route_timing $report
puts [format "ECO: after, setup %.3f ns, hold %.3f ns (before %.3f and %.3f)" \
  [sta::worst_slack -max] [sta::worst_slack -min] $before_setup $before_hold]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
