# ROUTING OF THE ECO (flow/eco.tcl)
# Every signal net is routed again, globally and in detail, as in the flow's own route stages.
#
# An incremental route did not serve in a session that read the routed database from disk:
# - The incremental global route rerouted 0 nets, with no demand on any layer (run eco5).
# - A plain global route there counts the kept wires as used (979,501 resources and 164,039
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

proc eco_route { } {
  set block [ord::get_db_block]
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
  # taken off for the global route and put back for the detailed route: when overflow is left,
  # the global router takes the rule off one trunk net and starts its extra iterations again,
  # and in the release run of commit 31c3e56 it did so for three nets in turn over 16 minutes
  # with the overflow at 33 to 51 each time, mostly in gcells of no vertical capacity over the
  # SRAMs (GRT-0273; in run eco5 for four nets, at 356 to 700), and we stopped it.
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/fse_eco_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations $::env(FSE_ECO_GRT_ITERATIONS) -allow_congestion
  foreach entry $ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "ECO: double-width rule back on [llength $ruled] trunk nets for the detailed route"
  check_reserved_blockages

  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
  detailed_route {*}$drt_args
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
  set rounds 0
  while { [check_antennas] && $rounds < $::env(FSE_ECO_ANTENNA_ROUNDS) } {
    repair_antennas
    puts "ECO: congestion marks taken off the guides of [clear_guide_congestion] nets"
    detailed_route {*}$drt_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/fse_eco_antennas.log
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets"
  }
  set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "ECO: router markers left $markers"
}
