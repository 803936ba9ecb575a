source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/clock_trunks.tcl
source $::env(FSE_FLOW)/repair_chains.tcl
source $::env(FSE_FLOW)/band_ports.tcl
source $::env(FSE_FLOW)/band_anchor.tcl
source $::env(FSE_FLOW)/clock_column.tcl

# TIMING WITH THE TREE
# The SDC is read again now that the tree is built, so clocks are propagated and the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FSE_SDC)
# The tree is balanced and repaired with the clock wires estimated on Metal4 and Metal5, where
# the global router puts the trunks. Against the parasitics of the global route that followed,
# the Metal4 estimate was 0.11 ns late on the mean and off by 0.025 ns (standard deviation) from
# sink to sink, with the soft output branches 0.06 ns early; the estimate on both layers was off
# by 0.018 and 0.013 ns (tree stage on the placement of run r6).
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# FAR SINKS
set ::clock_reach_count 0
lassign [repair_far_clock_sinks {clk ring_clk} $::env(FSE_CLOCK_SINK_REACH) 8] rehung repeaters
puts "Far clock sinks: $rehung moved to a nearer leaf, $repeaters repeaters added"
global_connect

# SRAM LEAVES AND MIXED NETS
puts "Clock buffers added for the SRAM clock pins: [split_macro_clock_leaves clk sg13g2_buf_16]"
puts "Clock buffers added for registers on trunk nets: [split_mixed_clock_nets clk]"
global_connect

# FANOUT LIMIT
lassign [clock_tree_nets {clk ring_clk}] trunks leaves
set split [split_clock_nets [concat $trunks $leaves] 8]
puts "Clock buffers added for the fanout limit: $split"
global_connect

# CLOCK BUFFERS OUT OF THE CHANNELS
# The global route stage moves the clock buffers in the pin channels to the channel mouths
# (flow/clock_column.tcl). They move here already, so that the tree is balanced with the buffers
# where they are routed.
lassign [clock_tree_nets {clk ring_clk}] trunks leaves
foreach net [concat $trunks $leaves] {
  $net setSigType CLOCK
}
move_clock_buffers_to_mouths
estimate_parasitics -placement

# BALANCE
source $::env(FSE_FLOW)/clock_balance.tcl
balance_clock clk $::env(FSE_CLOCK_STEP) $::env(FSE_CLOCK_TOLERANCE) $::env(FSE_CLOCK_TARGET)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3

# REPAIR
source $::env(FSE_FLOW)/gate_enables.tcl
repair_clock_gate_enables -placement
repair_setup_without_chains -placement
# SRAM inputs: hold at the SRAM address pins came out 0.18 ns worse routed than the tree stage
# estimated (-0.129 ns at the fast corner where this repair left +0.05 ns, run release3), while
# their setup kept 0.64 ns at the slow corner. For the hold repairs of this stage the SRAM clock
# pins carry that much more hold uncertainty, taken off again before the stage ends.
set sram_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold $::env(FSE_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
repair_timing_helper -hold
move_band_port_cells {tbus_in_* smp_*}
source $::env(FSE_FLOW)/column.tcl
move_sram_cells_from_column_foot
move_buffers_from_channels
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_timing_helper -hold
unset_clock_uncertainty -hold $sram_clock_pins
move_sram_cells_from_column_foot
move_buffers_from_channels
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TRUNK RULES
# Trunks take twice the width and spacing on Metal4 and Metal5, the only layers the global
# router gives them (flow/route_global.tcl).
lassign [clock_tree_nets {clk ring_clk}] trunks leaves
create_ndr -name fse_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule fse_trunk]
foreach net $trunks {
  $net setSigType CLOCK
  $net setNonDefaultRule $trunk_rule
}
foreach net $leaves {
  $net setSigType CLOCK
}
puts "Clock nets: [llength $trunks] trunks, [llength $leaves] leaves"
set out [open $::env(REPORTS_DIR)/fse_clock_trunks.txt w]
foreach net $trunks {
  puts $out [$net getName]
}
close $out

# TREE REPORT
set report $::env(REPORTS_DIR)/fse_cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
set out [open $report a]
foreach pin [get_pins -hierarchical */A_CLK] {
  puts $out [format "SRAM clock %s arrival %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
puts "Tree timing in $report"
