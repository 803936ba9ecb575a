source $::env(FSE_FLOW)/route_checks.tcl

# REPAIR ON THE GLOBAL ROUTES
# In the session that routed, so that only the nets that the repair and the legalization change
# are routed again (global_route -start_incremental and -end_incremental) and the detailed
# router follows guides of the repaired design. Repaired after the tree only, run r6 read setup
# -1.553 ns at this stage (TNS -368.2 ns) against -0.520 ns after the tree, since nets across the
# SRAM column route several times longer than their placement estimate (runs/closure.rst); the
# ECO on the routed database then repaired on routes that its full new route replaced.
proc grt_repair_legalize { } {
  move_band_port_cells {tbus_in_* smp_*}
  move_sram_cells_from_column_foot
  move_buffers_from_channels
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_iterations $::env(FSE_GRT_REPAIR_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/fse_grt_repair_congestion.rpt
  estimate_parasitics -global_routing
  puts [format "Global route repair: setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

if { $::env(FSE_GRT_REPAIR) } {
  source $::env(FSE_FLOW)/gate_enables.tcl
  source $::env(FSE_FLOW)/band_ports.tcl
  source $::env(FSE_FLOW)/column.tcl
  set ::clock_tree_built 1
  source $::env(FSE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_route_timing $::env(REPORTS_DIR)/fse_grt_timing_before.rpt
  puts [format "Global route repair: before, setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  # Each repair runs between -start_incremental and -end_incremental, and the cells that it adds
  # are legalized before the nets are routed again. The rebuffer chains stay: remove_buffers
  # crashed in grt::GlobalRouter::removeNet (signal 11) inside the incremental round that added
  # them (run g1) and inside a round of their own after it (run r7). The repairs route the nets
  # that they change as they go, and -allow_congestion is set again with each -start_incremental:
  # without it the hold repair stopped with GRT-0232 (routing congestion too high, run r7).
  # The clock gate enables are repaired on the placement estimate, in a round of their own closed
  # by a legalization and a route of the changed nets. Repaired on the global routes, in run r15b,
  # their eight cell replacements left the parasitics in a state that the repair_design after them
  # refused (EST-0104, inconsistent parasitics state), also with the round closed in between. On
  # the same global routes the placement estimate left no gate to change, and repair_design ran.
  global_route -start_incremental -allow_congestion
  estimate_parasitics -placement
  repair_clock_gate_enables -placement
  grt_repair_legalize

  global_route -start_incremental -allow_congestion
  repair_design_helper
  estimate_parasitics -global_routing
  # The whole violating set at 100% took over 80 minutes and had not ended (run r8), with the
  # worst path fixed from the first minutes, so this round works on the worst share only.
  # Sizing and pin swaps only (FSE_GRT_SETUP_MOVES, flow/config.mk): the buffer moves strung
  # chains of up to 37 sg13g2_buf_1 on side branches in the ECO of run e5, and 1,184 buffers in
  # this round in run r8, which no later stage can take out again under an incremental route.
  set moves {}
  if { $::env(FSE_GRT_SETUP_MOVES) ne "" } {
    set moves [list -sequence $::env(FSE_GRT_SETUP_MOVES)]
  }
  repair_timing_helper -setup -repair_tns $::env(FSE_GRT_REPAIR_TNS) {*}$moves
  grt_repair_legalize

  # The SRAM clock pins carry extra hold uncertainty for this repair, as after the tree
  # (flow/post_cts.tcl), for the difference between these routes and the detailed ones.
  global_route -start_incremental -allow_congestion
  set sram_clock_pins [get_pins -hierarchical */A_CLK]
  set_clock_uncertainty -hold $::env(FSE_GRT_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
  repair_timing_helper -hold -hold_margin $::env(FSE_GRT_HOLD_MARGIN)
  unset_clock_uncertainty -hold $sram_clock_pins
  grt_repair_legalize
  estimate_parasitics -global_routing
  puts [format "Global route repair: after, setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}


# CHECKS AFTER THE STAGE'S REPAIR
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/fse_grt_antennas.log
global_connect

estimate_parasitics -global_routing
report_route_timing $::env(REPORTS_DIR)/fse_grt_timing.rpt
