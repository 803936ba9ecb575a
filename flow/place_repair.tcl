# SETUP REPAIR
# Setup is repaired on the legal placement, so that the placed figures are the ones the clock
# tree starts from. The padding of padding.tcl holds for the second legalization.
# repair_timing strings rebuffer cells into chains on side paths (179 of 288 rebuffers in one
# run, and the worst path ran through 40 of them). The chains go, and a second pass sizes and
# swaps without buffering.
if { $::env(FSE_PLACE_REPAIR) } {
  # LONG WIRES
  # Routed write data and address nets carried up to 1.4 times the capacitance that the placed
  # estimate gave them (420 fF on a 300 fF limit, run noeco), because they detour round the
  # column. Long wires are buffered here, with margins, ahead of the setup repair.
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(FSE_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
  estimate_parasitics -placement
  repair_timing_helper -setup

  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]] } {
          lappend chained [$inst getName] [[$driver getInst] getName]
        }
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "Rebuffer cells in chains: [llength $chained]"
  if { [llength $chained] > 0 } {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
  }
  source $::env(FSE_FLOW)/column.tcl
  move_sram_cells_from_column_foot
  move_buffers_from_channels
  detailed_placement
  check_placement -verbose
  # The moved buffers' wires now run along the column's east edge; a second pass buffers them
  # where they grew too long, and any buffer that lands in a channel again moves out too.
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(FSE_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
  move_sram_cells_from_column_foot
  move_buffers_from_channels
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# New repair buffers get their supplies here, ahead of the checks on the placed database.
global_connect

# PLACED TIMING
source $::env(FSE_FLOW)/worst_paths.tcl
set report $::env(REPORTS_DIR)/fse_placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_design_area >> $report
report_worst_paths $::env(REPORTS_DIR)/fse_placed_worst_paths.txt 300
puts "Placed timing in $report"
