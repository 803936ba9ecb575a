set corner $::env(FSE_FIGURES_CORNER)
define_corners $corner
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib_file
}
read_db $::env(FSE_FIGURES_DB)
set ::clock_tree_built 1
read_sdc $::env(FSE_FIGURES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc figure { name value } {
  puts "figure: $name $value"
}

proc um2 { area } {
  return [format %.0f [expr { $area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2 }]]
}

# UTILIZATION
# Cells and macros over the core. Padding sites are empty or hold fill, so neither counts.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
figure core_area_um2 [um2 $core_area]
figure std_cell_area_um2 [um2 $cell_area]
figure std_cells $cells
figure macro_area_um2 [um2 $macro_area]
figure utilization_pct [format %.1f [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FSE_FIGURES_OUT)/[file rootname [file tail $::env(FSE_FIGURES_DB)]]_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# CLOCK TREE
# A clock has a tree when its source port drives only buffers and inverters. Antenna diodes
# that the router's repair puts on the port net are no loads.
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
        continue
      }
      incr loads
      set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if { $lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
        incr buffers
      }
    }
    if { $loads == 0 || $buffers < $loads } {
      puts "FAIL $name: [get_full_name $source] drives [expr { $loads - $buffers }] of $loads loads other than a buffer, so there is no clock tree"
      incr failures
    }
  }
}
if { $failures > 0 } {
  puts "clock_figures: [file tail $::env(FSE_FIGURES_DB)] has no clock tree"
  exit 1
}

# LATENCY AND SKEW
# Sinks are the clock's register clock pins, with the SRAMs counted apart. The latency of a
# sink is the rise arrival at its clock pin, midway between early and late with the SDC's
# derates, and skew is the spread of the latencies over the sinks of one kind.
proc latency_figures { prefix pins } {
  set values {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { [string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e3 } {
      lappend values [expr { ($early + $late) / 2 }]
    }
  }
  figure ${prefix}_sinks [llength $values]
  if { [llength $values] < [llength $pins] } {
    puts "FAIL $prefix: [expr { [llength $pins] - [llength $values] }] of [llength $pins] clock pins have no arrival"
    incr ::failures
  }
  if { [llength $values] == 0 } {
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
  figure ${prefix}_latency_min_ns [format %.3f $low]
  figure ${prefix}_latency_max_ns [format %.3f $high]
  figure ${prefix}_latency_mean_ns [format %.3f $mean]
  figure ${prefix}_skew_ns [format %.3f [expr { $high - $low }]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set srams {}
  set delayed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend srams $pin
    } elseif { $driver ne "" && [string match skew_delay* [get_full_name $driver]] } {
      lappend delayed $pin
    } else {
      lappend registers $pin
    }
  }
  # Registers behind a capture delay cell of the ECO (flow/useful_skew.tcl) are late on purpose,
  # so the tree's skew is taken over the others and the delayed ones are reported apart.
  latency_figures ${name}_${corner}_register $registers
  if { [llength $srams] > 0 } {
    latency_figures ${name}_${corner}_sram $srams
  }
  if { [llength $delayed] > 0 } {
    latency_figures ${name}_${corner}_delayed $delayed
  }
}

if { $failures > 0 } {
  puts "clock_figures: $failures failures at the $corner corner"
  exit 1
}
puts "clock_figures: [file tail $::env(FSE_FIGURES_DB)] at the $corner corner"
