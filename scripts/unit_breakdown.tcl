source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
set top $::env(DESIGN_NAME)
hierarchy -check -top $top

# COARSE
# The mapping below follows flow/synth.tcl step by step, but without -flatten. The front end
# gives every instance a module of its own, so each unit keeps its cells, and no logic is
# optimized across a unit boundary.
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine {*}$adder_map
set fine_args $adder_map
if { $::env(FSE_SYNTH_NOABC) } {
  lappend fine_args -noabc
}
synth -top $top -run fine: {*}$fine_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ADDERS AND LATCHES
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# A gate inferred inside a unit has no scan_en port to reach, so its test pin stays open. Only
# the gate's count and area are used here.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(FSE_CLOCK_GATE_MIN_FLOPS)
set inferred_gates [tee -q -s result.string select -list $top/t:sg13g2_slgcp_1 $top/n:*clockgate* %i]
yosys cd $top
foreach gate [split [string trim $inferred_gates] "\n"] {
  if { $gate ne "" } {
    connect -port [lindex [split $gate /] end] SCE scan_en
  }
}
yosys cd ..

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# UNITS
# Each instance in the top module belongs to one unit. An instance that is not listed stops the
# count, so a new unit cannot fall silently into the rest.
set unit_names {
  tap_bank      "tap bank"
  filter        "filter lanes and lane sum"
  lms           "LMS lanes"
  regressor     "window words and regressor"
  tracker       "phase tracker"
  soft_output   "soft output"
  slot_buffer   "slot buffer, without the SRAMs"
  ring          "ring node and ring registers"
  passthrough   "pass-through"
  sequencer     "sequencer"
  writer        "sample writer"
  config_sync   "configuration sync"
  resets        "reset synchronizers"
  clock_gates   "clock gates"
  top_level     "top-level logic"
}
set rest_units {sequencer writer config_sync resets clock_gates top_level}
set unit_of_instance {
  u_tap_bank          tap_bank
  u_filter_lane_even  filter
  u_filter_lane_odd   filter
  u_filter_sum        filter
  u_lms_lane_even     lms
  u_lms_lane_odd      lms
  u_regressor         regressor
  u_phase_tracker     tracker
  u_soft_output       soft_output
  u_slot_buffer       slot_buffer
  u_ring_node         ring
  u_ring_regs         ring
  u_passthrough       passthrough
  u_sequencer         sequencer
  u_sample_writer     writer
  u_config_sync       config_sync
  u_core_reset_sync   resets
  u_ring_reset_sync   resets
}

proc selected { pattern } {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list $pattern]] "\n"] {
    lappend names [regsub {^[^/]*/} $line {}]
  }
  return $names
}

set gate_instances [selected $top/t:fse_clock_gate*]
set instances {}
foreach instance [selected $top/t:fse_*] {
  if { [dict exists $unit_of_instance $instance] } {
    dict set instances $instance [dict get $unit_of_instance $instance]
  } elseif { $instance in $gate_instances } {
    dict set instances $instance clock_gates
  } else {
    error "unit_breakdown: instance $instance belongs to no unit"
  }
}
foreach instance [dict keys $unit_of_instance] {
  if { ![dict exists $instances $instance] } {
    error "unit_breakdown: instance $instance is not in the netlist"
  }
}

# COUNT
# Flattening after the mapping only renames: every cell keeps the path of its unit instance.
# Flops count at their scan twin's size, as in flow/outline.tcl. Buffers are left out, because
# the floorplan removes them, and the SRAMs are counted apart from the cells.
flatten -noscopeinfo
foreach unit [dict keys $unit_names] {
  foreach figure {cells flops area buffers macros macro_area} {
    dict set count $unit $figure 0
  }
}
proc add { unit figure value } {
  global count
  dict set count $unit $figure [expr { [dict get $count $unit $figure] + $value }]
}

set listed 0
foreach type [split [string trim [tee -q -s result.string select -list-mod =A:liberty_cell]] "\n"] {
  set names [selected $top/t:$type]
  if { [llength $names] == 0 } {
    continue
  }
  set area [rtlil::get_attr -mod -string $type area]
  set twin [regsub {^sg13g2_df} $type sg13g2_sdf]
  if { $twin ne $type } {
    set area [rtlil::get_attr -mod -string $twin area]
  }
  foreach name $names {
    incr listed
    set path [regsub {^\$flatten\\} $name {}]
    set instance [lindex [split $path .] 0]
    if { [string match sg13g2_slgcp* $type] } {
      set unit clock_gates
    } elseif { [dict exists $instances $instance] } {
      set unit [dict get $instances $instance]
    } else {
      set unit top_level
    }
    if { [string match RM_* $type] } {
      add $unit macros 1
      add $unit macro_area $area
    } elseif { [string match sg13g2_buf_* $type] } {
      add $unit buffers 1
    } else {
      add $unit cells 1
      add $unit area $area
      if { [string match sg13g2_*df* $type] } {
        add $unit flops 1
      }
    }
  }
}
set all_cells [llength [selected $top/c:*]]
if { $listed != $all_cells } {
  error "unit_breakdown: $listed kit cells counted of $all_cells cells in $top"
}

# TABLES
proc grouped { value } {
  set digits [format %.0f $value]
  while { [regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits] } {}
  return $digits
}

proc summed { units } {
  global count
  set sum [dict create cells 0 flops 0 area 0 buffers 0 macros 0 macro_area 0]
  foreach unit $units {
    dict for { figure value } [dict get $count $unit] {
      dict set sum $figure [expr { [dict get $sum $figure] + $value }]
    }
  }
  return $sum
}

set main_units [lmap unit [dict keys $unit_names] {
  if { $unit in $rest_units } {
    continue
  }
  set unit
}]
set total [summed [dict keys $unit_names]]
set total_area [dict get $total area]
puts [format "unit sum: %d cells, %.0f um2" [dict get $total cells] $total_area]

set rows {}
foreach unit $main_units {
  lappend rows [list [dict get $unit_names $unit] [dict get $count $unit]]
}
lappend rows [list rest [summed $rest_units]]
foreach unit $rest_units {
  lappend rows [list "  [dict get $unit_names $unit]" [dict get $count $unit]]
}
lappend rows [list "sum of units" $total]

set source [expr { [env_var_exists_and_non_empty FSE_BREAKDOWN_SOURCE] ? $::env(FSE_BREAKDOWN_SOURCE) : "" }]
set out_dir [expr { [env_var_exists_and_non_empty FSE_BREAKDOWN_OUT] ? $::env(FSE_BREAKDOWN_OUT) : $::env(REPORTS_DIR) }]
file mkdir $out_dir

# Text report
set text [open $out_dir/unit_breakdown.txt w]
puts $text "Synthesis with hierarchy kept, $source"
puts $text "Cells without buffers, flops at their scan twin's area, SRAMs apart\n"
puts $text [format "%-32s %8s %7s %11s %6s %8s" unit cells flops "area um2" share buffers]
foreach row $rows {
  lassign $row name figures
  puts $text [format "%-32s %8s %7s %11s %5.1f%% %8s" $name [grouped [dict get $figures cells]] \
    [grouped [dict get $figures flops]] [grouped [dict get $figures area]] \
    [expr { 100.0 * [dict get $figures area] / $total_area }] [grouped [dict get $figures buffers]]]
}
puts $text [format "\nSRAM macros in the slot buffer %d, %s um2" [dict get $total macros] \
  [grouped [dict get $total macro_area]]]
if { [env_var_exists_and_non_empty FSE_BREAKDOWN_FLAT] } {
  lassign $::env(FSE_BREAKDOWN_FLAT) flat_cells flat_area flat_flops
  puts $text [format "flat synthesis of the same RTL %s cells, %s flops, %s um2" \
    [grouped $flat_cells] [grouped $flat_flops] [grouped $flat_area]]
  set extra_cells [expr { [dict get $total cells] - $flat_cells }]
  set extra_area [expr { $total_area - $flat_area }]
  puts $text [format "hierarchy kept against flat %+d cells (%+.2f%%), %+d flops, %+.0f um2 (%+.2f%%)" \
    $extra_cells [expr { 100.0 * $extra_cells / $flat_cells }] [expr { [dict get $total flops] - $flat_flops }] \
    $extra_area [expr { 100.0 * $extra_area / $flat_area }]]
}
puts $text "\nInstances"
foreach instance [lsort [dict keys $instances]] {
  puts $text [format "  %-24s %s" $instance [dict get $unit_names [dict get $instances $instance]]]
}
close $text

# List table for the block plan
set rst [open $out_dir/unit_breakdown.rst w]
puts $rst ".. Generated by scripts/unit_breakdown.tcl (make -f scripts/breakdown.mk unit-breakdown), $source"
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - unit"
puts $rst "     - cells"
puts $rst "     - flops"
puts $rst "     - area"
puts $rst "     - share"
foreach row $rows {
  lassign $row name figures
  if { [string match " *" $name] } {
    continue
  }
  if { $name eq "rest" } {
    set name "rest: [join [lmap unit $rest_units { dict get $unit_names $unit }] {, }]"
  }
  puts $rst "   * - $name"
  puts $rst "     - [grouped [dict get $figures cells]]"
  puts $rst "     - [grouped [dict get $figures flops]]"
  puts $rst "     - [grouped [dict get $figures area]] um2"
  puts $rst [format "     - %.1f%%" [expr { 100.0 * [dict get $figures area] / $total_area }]]
}
if { [env_var_exists_and_non_empty FSE_BREAKDOWN_FLAT] } {
  puts $rst "   * - flat synthesis of the same RTL"
  puts $rst "     - [grouped $flat_cells]"
  puts $rst "     - [grouped $flat_flops]"
  puts $rst "     - [grouped $flat_area] um2"
  puts $rst "     -"
}
close $rst
