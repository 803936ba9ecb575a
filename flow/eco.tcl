# ECO ON THE ROUTED DATABASE
# Timing repair with parasitics extracted from the detailed routes, legalization, a global route
# of the nets that the repair and the legalization changed, and a new detailed route of every
# signal net along the guides but the clock nets that keep the router's routes
# (flow/eco_route.tcl, flow/eco_clock_hold.tcl). flow/signoff.mk keeps the router's database as
# 5_2_route_pre_eco.odb; this stage reads it and writes 5_2_route.odb, from which the flow's fill
# and finishing stages go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/diode_padding.tcl
source $::env(FSE_FLOW)/gate_enables.tcl
source $::env(FSE_FLOW)/route_checks.tcl

set ::clock_tree_built 1
source $::env(FSE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/fse_eco.rpt

# Clock routes that may be kept through the ECO, recorded before any edit
# (flow/eco_clock_hold.tcl).
if { $::env(FSE_ECO_CLOCK_HOLD) } {
  source $::env(FSE_FLOW)/eco_clock_hold.tcl
  set kept_signal_nets {}
  if { $::env(FSE_ECO_KEEP_SRAM_NETS) } {
    set kept_signal_nets [sram_input_nets]
    puts "ECO: [llength $kept_signal_nets] SRAM input nets may keep their routes with the clock nets"
  }
  lassign [record_clock_routes {clk ring_clk} $::env(FSE_ECO_CLOCK_DETOUR) \
    $::env(FSE_ECO_CLOCK_DETOUR_ALLOWANCE) $kept_signal_nets] candidates detoured
  puts "ECO: $candidates routed clock nets may keep their routes, [llength $detoured] detoured ones are routed again"
  foreach entry $detoured {
    puts "ECO: detoured clock net $entry"
  }
}

# Parasitics from the routes, read for every corner of the session.
# Each corner reads the extraction with its capacitance scaled as the hand-off SPEF of that corner
# (FSE_SPEF_CAP_SLOW and _FAST of flow/signoff.mk): with the nominal SPEF at both corners, the
# ECO of run r6 estimated setup -0.898 ns and hold -0.081 ns where the sign-off, reading its
# corners' RC, found -1.637 ns and -0.069 ns.
proc extract_routes { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if { [regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1 } {
    error "ECO: $spef has no capacitance unit line of 1 PF"
  }
  # Nets that the repair changes or adds have no extracted parasitics. Without an estimate to
  # fall back on, the resizer timed them by wire load models (EST-0027), and in run r10 the hold
  # repair then inserted 399 buffers, and 47 with this estimate (run e5).
  # The placement estimate stands for those nets; the extraction read after it holds for the rest.
  # The estimate's wire capacitance is scaled for each corner as the extraction is (scale_wire_rc).
  scale_wire_rc
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set factor [dict get [list slow $::env(FSE_SPEF_CAP_SLOW) fast $::env(FSE_SPEF_CAP_FAST)] $corner]
    set scaled [file rootname $spef]_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
    close $channel
    read_spef -corner $corner $scaled
  }
}

# The platform's wire RC for the placement estimate, its capacitance scaled for each corner by the
# factor of that corner's SPEF. Without it, a net that the repair changed was timed at the slow
# corner by the nominal estimate among nets extracted 12% higher: in run r18 the repair reached
# -0.742 ns and the route gave -1.007 ns, where u_regressor.filter_word[47], which drives loads that
# the repair changed, was timed by the estimate at 165 fF and extracted at 216 fF after the route.
proc scale_wire_rc { } {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach kind {signal clock} {
    if { ![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)\\s*$" $text -> resistance capacitance] } {
      error "ECO: no set_wire_rc -$kind line in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    foreach corner $::env(CORNERS) {
      set factor [dict get [list slow $::env(FSE_SPEF_CAP_SLOW) fast $::env(FSE_SPEF_CAP_FAST)] $corner]
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr { $capacitance * $factor }]
    }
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

extract_routes $::env(RESULTS_DIR)/5_2_eco_before.spef
report_route_timing $::env(REPORTS_DIR)/fse_eco_before.rpt
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "ECO: before, setup %.3f ns, hold %.3f ns" $before_setup $before_hold]

# EDITS
set signatures [instance_signatures]
source $::env(FSE_FLOW)/column.tcl
# Far clock pins on a copy of a leaf buffer go to a leaf that now stands near them
# (flow/clock_trunks.tcl).
source $::env(FSE_FLOW)/clock_trunks.tcl
puts "ECO: [rehang_reach_sinks $::env(FSE_CLOCK_SINK_REACH) 8] clock pins moved from copies of leaf buffers"
repair_clock_gate_enables -placement
# Parasitics of the routes stand for every net the repair does not touch.
extract_routes $::env(RESULTS_DIR)/5_2_eco_before.spef

# Sizing on the extracted routes, while they are in place (flow/extracted_sizing.tcl).
# FSE_ECO_SIZE_PASSES = 0 leaves it out.
if { $::env(FSE_ECO_SETUP) && $::env(FSE_ECO_SIZE_PASSES) > 0 } {
  source $::env(FSE_FLOW)/extracted_sizing.tcl
  set sized [size_on_extraction $::env(FSE_ECO_SIZE_PASSES) $::env(FSE_ECO_SIZE_MIN_STAGE) $::env(FSE_ECO_SIZE_MIN_GAIN)]
  puts [format "ECO: %d cells sized on the extracted routes, setup %.3f ns" $sized [sta::worst_slack -max]]
  # The masters were changed in the database, past the parasitics estimator, whose state the next
  # global route then refused (EST-0104, inconsistent parasitics state, run x7). The routes are
  # extracted again with the new masters and the estimate set up again under them.
  extract_routes $::env(RESULTS_DIR)/5_2_eco_before.spef
  puts [format "ECO: extracted again after the sizing, setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ROUTING STATE
# The global route of the unchanged design, so that the nets which the edits below change are
# routed again incrementally against the others (flow/eco_route.tcl).
source $::env(FSE_FLOW)/eco_route.tcl
eco_global_route_before_edits
global_route -start_incremental -allow_congestion
# The global route sets the parasitics of every net from its own routes: on r19's router
# database the clock arrivals at u_filter_sum.hold_valid went from 1.498 to 1.190 ns at the fast
# corner with it (run view1), so the repairs below saw that path's hold at +0.174 ns, and it
# ended at -0.033 ns after the ECO of run z3, where the extraction had read -0.030 ns before it.
# With FSE_ECO_EXTRACTION_AFTER_GRT=1 the extraction is read again, so that the edits see the
# routes of every net they do not change and the global route's estimate only on the nets they
# change. It is off in the flow of run r22, whose edits were timed on the global route's estimate.
if { $::env(FSE_ECO_EXTRACTION_AFTER_GRT) } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_before_$corner.spef
  }
  puts [format "ECO: extraction read again after the global route, setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
source $::env(FSE_FLOW)/port_buffers.tcl
puts "ECO: [buffer_bare_inputs $::env(FSE_PORT_BUFFER)] input pins given a buffer"
# Registers at the ends of the worst setup paths capture later where the paths after them and
# their hold allow (flow/useful_skew.tcl), ahead of the repairs, which see the new clock arrivals.
set ::capture_delayed_pins {}
if { $::env(FSE_ECO_SETUP) && $::env(FSE_ECO_CAPTURE_ROUNDS) > 0 } {
  source $::env(FSE_FLOW)/useful_skew.tcl
  set delays [delay_capture_clocks $::env(FSE_ECO_CAPTURE_TARGET) $::env(FSE_ECO_CAPTURE_OUT_KEEP) \
    $::env(FSE_ECO_CAPTURE_HOLD_KEEP) $::env(FSE_ECO_CAPTURE_CELLS) 1 $::env(FSE_ECO_CAPTURE_ROUNDS)]
  puts [format "ECO: %d capture clock delay cells, setup %.3f ns, hold %.3f ns" $delays \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
# Slew and capacitance first: the extracted SRAM data-in nets carried more load than the
# estimates that the placement repair saw. FSE_ECO_SETUP=0 leaves the hold repair alone, for a
# routed design whose setup was repaired on its global routes.
if { $::env(FSE_ECO_SETUP) } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  # No unbuffering: with the placement estimate behind the extraction, removing a buffer stopped
  # the incremental global route (GRT-0013, net not present when merging, run e5).
  # No buffer or split moves (FSE_ECO_SETUP_MOVES, flow/config.mk): in run e5 they inserted 735
  # buffers, 28 of them chains of 5 to 37 sg13g2_buf_1 in series on one branch of a net, each
  # taken for a small gain on the net's other branch; the branch with the chain then ended
  # 1.24 ns worse (u_phase_tracker.error_re[0], -0.049 ns before the ECO, -1.285 ns after).
  # Placement and the tree met the same chains and take them out again (flow/place_repair.tcl,
  # flow/repair_chains.tcl); here the unbuffering that would do so stops the incremental route.
  # An empty list leaves setup to the routes.
  if { $::env(FSE_ECO_SETUP_MOVES) ne "" } {
    repair_timing -setup -skip_last_gasp -sequence $::env(FSE_ECO_SETUP_MOVES) -verbose
  }
}
# PORT HOLD MARGIN
# The ECO routes the clock nets again with every other net. In run e5 the sample writer's clock
# arrived 0.17 ns later after the ECO's route than before it (u_sample_writer.wr_data[9], slow
# corner), and its paths from smp_data, repaired here to the hold margin, ended at -0.077 ns at
# sign-off. The sample inputs are repaired against a minimum input delay earlier by
# FSE_ECO_PORT_HOLD_MARGIN, in this session only; sign-off reads the mode SDCs unchanged.
# Not the bus inputs: with them, run r11's hold repair put a delay cell at tbus_in_data[50]
# itself, driving the 0.31 pF wire to the pass-through's first stage, and that path then missed
# setup by 1.217 ns; their hold passed in e5 without the extra margin.
set hold_ports [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min [expr { -$::env(FSE_ECO_PORT_HOLD_MARGIN) }] $hold_ports
puts "ECO: minimum input delay -$::env(FSE_ECO_PORT_HOLD_MARGIN) ns on [llength $hold_ports] data inputs"
# SRAM AND DELAYED CLOCK PINS
# The SRAMs' clock pins carry extra hold uncertainty for the repair, for the clock routes that
# the ECO's new route changes: in run r18 the hold repair met its 0.08 ns margin, and sign-off
# found -0.009 ns from u_sample_writer.wr_word[9] to SRAM 0's A_ADDR[7] at the fast corner after
# the route, a shift of 0.089 ns. So do the clock pins behind a capture delay cell, whose clock
# nets are new: in run y1 three scan links into such registers met the margin here and ended at
# -0.071 ns after the route (u_sequencer.rd_word[7] to u_phase_tracker.u_rotator.re_im_low[18]).
set sram_clock_pins [concat [get_pins -hierarchical */A_CLK] $::capture_delayed_pins]
set_clock_uncertainty -hold $::env(FSE_ECO_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
repair_timing -hold -hold_margin $::env(FSE_ECO_HOLD_MARGIN) -verbose
# Endpoints that the resizer leaves short of the margin get a delay cell of their own
# (flow/hold_links.tcl).
source $::env(FSE_FLOW)/hold_links.tcl
repair_hold_links $::env(FSE_ECO_HOLD_MARGIN) $::env(FSE_HOLD_LINK_CELL) $::env(FSE_HOLD_LINK_SETUP) 3
# Drivers of SRAM inputs above FSE_ECO_SRAM_SLEW take a stronger cell (flow/sram_input_slew.tcl).
source $::env(FSE_FLOW)/extracted_sizing.tcl
source $::env(FSE_FLOW)/sram_input_slew.tcl
puts "ECO: [size_sram_input_drivers $::env(FSE_ECO_SRAM_SLEW) $::env(FSE_ECO_HOLD_MARGIN) 2] SRAM input drivers made stronger"
unset_clock_uncertainty -hold $sram_clock_pins

# CELLS BELOW THE COLUMN
source $::env(FSE_FLOW)/band_ports.tcl
move_band_port_cells {tbus_in_* smp_*}
set moved [concat [move_sram_cells_from_column_foot] [move_buffers_from_channels]]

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

# LEGALIZATION
# Every cell may move. With the untouched cells locked, the padding check failed on 43 cells in
# run closure (DPL-0011), and in run eco5 on 23, 14 and 8 cells with the untouched cells in 8, 20
# and 50 um of a changed cell free as well: the placer keeps the padding of the cells that it
# moves, not that of a locked neighbour.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getLocation] [$inst getOrient]]
}
# The clock buffers and inverters whose routes may be kept stay where they are
# (flow/eco_clock_hold.tcl).
set clock_locked {}
if { $::env(FSE_ECO_CLOCK_HOLD) } {
  set clock_locked [lock_clock_buffers]
  puts "ECO: [llength $clock_locked] clock buffers and inverters locked for the legalization"
}
detailed_placement
foreach inst $clock_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set shifted 0
foreach inst [$block getInsts] {
  if { [dict exists $before $inst] && [dict get $before $inst] eq [list [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  incr shifted
}
puts "ECO: $shifted cells moved in legalization"
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb

eco_route

# RESULT
# The database is written ahead of the extraction, which rewrites the wires without the detailed
# router's minimum-area patches: written after it, run r6's ECO database had 0 patches where
# the router had left 91,904, and the sign-off's DRC found 48,358 Metal2 areas under the minimum.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_routes $::env(RESULTS_DIR)/5_2_eco_after.spef
report_route_timing $report
puts [format "ECO: after, setup %.3f ns, hold %.3f ns (before %.3f and %.3f)" \
  [sta::worst_slack -max] [sta::worst_slack -min] $before_setup $before_hold]
