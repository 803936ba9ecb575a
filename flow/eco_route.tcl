# ROUTING OF THE ECO (flow/eco.tcl)
# The signal wires are removed and the unchanged design is routed globally before the edits, in
# this session, so that the global router holds every net's route; the edits then run between
# global_route -start_incremental and -end_incremental, which routes again only the nets that
# they changed, against the demand of all the others. Every signal net is then routed in detail
# along its guides, but the clock nets whose router routes are kept (flow/eco_clock_hold.tcl).
#
# Run r6's ECO routed every net again, globally and in detail, after its edits: its repair
# estimated setup -0.058 ns and hold +0.080 ns on the extracted routes, and the new routes gave
# -1.507 ns and -0.201 ns. What was tried before that:
# - An incremental global route in a session that read the routed database, with no global route
#   of its own, rerouted 0 nets, with no demand on any layer (run eco5). read_guides loads the
#   routes of a guide file but no demand either: the nets that the edits change would be routed
#   as if the block were empty.
# - A plain global route with the wires kept counts them as used (979,501 resources and 164,039
#   demand, against 1,307,009 and 495,589 in the flow's own) and ended with an overflow of 168.
# - The detailed router, started from the kept wires of every unchanged net, reached 551,194
#   violations after its first pass with the incremental global route's guides and 154,978 at a
#   third of its first pass with the plain one, against 8 on the unchanged routed database.
# - Run closure's fourth ECO routed every net again but kept the old guides, and had 1,419
#   violations left after twelve passes (about 110 minutes).
# The global router marks guides through overflowed edges as congested, and the detailed router
# refuses them: in the release run the first detailed route took the guides of a global route
# with an overflow of 44, and the one after the first antenna round, whose incremental route
# rerouted 103 nets, stopped at once with [ERROR DRT-0352] Input route guides are congested. The
# guides of each net with a congested guide are written again with the same boxes and flags and
# no congestion mark; the detailed router then routes them as it did in its first call, and
# what it cannot route stays in its marker report. Returns the number of nets.
proc clear_guide_congestion { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if { [$guide isCongested] } {
        set congested 1
        break
      }
    }
    if { !$congested } {
      continue
    }
    set saved [lmap guide $guides {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]
    }]
    $net clearGuides
    foreach entry $saved {
      lassign $entry layer via_layer box to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
    incr count
  }
  return $count
}

# Guides of every net as a sorted list of layer and box, to count what a global route changed
proc guide_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set boxes [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    dict set signatures [$net getName] [lsort $boxes]
  }
  return $signatures
}

proc eco_global_route_before_edits { } {
  set block [ord::get_db_block]
  set old_guides [guide_signatures]
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed nets removed"
  source $::env(FSE_FLOW)/column.tcl
  block_sram_pin_edges_metal5 $::env(FSE_SRAM_EDGE_METAL5_BAND)
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
  pin_access
  # A small overflow left here goes to the detailed router. The trunks' double-width rule is
  # taken off for the global routes and put back for the detailed route: when overflow is left,
  # the global router takes the rule off one trunk net and starts its extra iterations again,
  # and in the release run of commit 31c3e56 it did so for three nets in turn over 16 minutes
  # with the overflow at 33 to 51 each time, mostly in gcells of no vertical capacity over the
  # SRAMs (GRT-0273; in run eco5 for four nets, at 356 to 700), and we stopped it.
  set ::eco_ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      lappend ::eco_ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/fse_eco_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations $::env(FSE_ECO_GRT_ITERATIONS) -allow_congestion
  set new_guides [guide_signatures]
  set changed 0
  dict for {name boxes} $new_guides {
    if { ![dict exists $old_guides $name] || [dict get $old_guides $name] ne $boxes } {
      incr changed
    }
  }
  puts "ECO: global route before the edits, guides of $changed of [dict size $new_guides] nets differ from the routed database's"
}

proc eco_route { } {
  set block [ord::get_db_block]
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_iterations $::env(FSE_ECO_GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/fse_eco_incremental_congestion.rpt
  foreach entry $::eco_ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "ECO: double-width rule back on [llength $::eco_ruled] trunk nets for the detailed route"
  check_reserved_blockages
  puts "ECO: congestion marks taken off the guides of [clear_guide_congestion] nets"

  # Trunks first, held until the antenna rounds have ended (flow/route_trunks.tcl), or the
  # router's own clock routes kept where the ECO left their nets unchanged
  # (flow/eco_clock_hold.tcl).
  source $::env(FSE_FLOW)/route_trunks.tcl
  if { $::env(FSE_TRUNK_ROUTE) && $::env(FSE_ECO_CLOCK_HOLD) } {
    error "ECO: FSE_TRUNK_ROUTE and FSE_ECO_CLOCK_HOLD cannot both be on"
  }
  if { $::env(FSE_TRUNK_ROUTE) } {
    route_clock_trunks 5_2_eco_trunks
  }
  if { $::env(FSE_ECO_CLOCK_HOLD) } {
    lassign [keep_clock_routes {clk ring_clk} $::env(RESULTS_DIR)/5_2_route_pre_eco.odb] kept changed
    puts "ECO: $kept clock nets keep the router's routes; $changed that the ECO changed go to the route"
  }

  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
  detailed_route {*}$drt_args
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
  set rounds 0
  while { [check_antennas] && $rounds < $::env(FSE_ECO_ANTENNA_ROUNDS) } {
    repair_antennas
    global_route -start_incremental -allow_congestion
    legalize_diodes
    global_route -end_incremental -allow_congestion
    puts "ECO: congestion marks taken off the guides of [clear_guide_congestion] nets"
    detailed_route {*}$drt_args
    incr rounds
  }
  release_clock_trunks
  check_antennas -report_file $::env(REPORTS_DIR)/fse_eco_antennas.log
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets"
  }
  set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "ECO: router markers left $markers"
}
