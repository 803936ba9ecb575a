# SCAN CHAINS
# Seven chains on clk and one on ring_clk, stitched in the order of the global placement. A clk
# chain takes a vertical strip of the core, runs down the west half of the strip and back up the
# east half, and so starts and ends near the north edge, where its scan pins are placed above
# its ends.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Flops clocked from a port, through buffers and clock gates
proc clock_domain { port } {
  set block [ord::get_db_block]
  set flops {}
  set visited [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] || [dict exists $visited [$inst getName]] } {
        continue
      }
      dict set visited [$inst getName] 1
      if { [$master findMTerm SCD] ne "NULL" } {
        if { [[$iterm getMTerm] getName] eq "CLK" } {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Units of a chain: a flop, or a synchronizer's first stage with its second stage
proc chain_units { flops } {
  set second_stages [dict create]
  foreach inst $flops {
    if { [regexp {\.stage1(\$|$)} [$inst getName]] } {
      set loads {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [$iterm getInst]
        }
      }
      set loads [lsort -unique $loads]
      if { [llength $loads] != 1 || [[lindex $loads 0] getMaster] ne [$inst getMaster] } {
        error "synchronizer stage [$inst getName] does not feed exactly one flop"
      }
      dict set second_stages $inst [lindex $loads 0]
    }
  }
  set taken [dict values $second_stages]
  set units {}
  foreach inst $flops {
    if { $inst in $taken } {
      continue
    }
    set members [list $inst]
    if { [dict exists $second_stages $inst] } {
      lappend members [dict get $second_stages $inst]
    }
    lappend units [concat [center $inst] [list $members]]
  }
  return $units
}

# Splits units sorted by x into parts of equal flop count
proc split_by_x { units parts } {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set groups [lrepeat $parts {}]
  set count 0
  foreach unit $units {
    set part [expr { min($parts - 1, $count * $parts / $total) }]
    lset groups $part [concat [lindex $groups $part] [list $unit]]
    incr count [llength [lindex $unit 2]]
  }
  return $groups
}

# Serpentine over bands one row high, north to south or south to north
proc serpentine { units direction row_height } {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr { $y / $row_height }]
    if { $direction eq "down" } {
      set band [expr { -$band }]
    }
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc chain_order { units row_height } {
  lassign [split_by_x $units 2] west east
  set order [concat [serpentine $west down $row_height] [serpentine $east up $row_height]]
  return [concat {*}[lmap unit $order { lindex $unit 2 }]]
}

# DOMAINS
set core_flops [clock_domain clk]
set ring_flops [clock_domain ring_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    incr scan_flops
  }
}
set both [llength [lsort -unique [concat $core_flops $ring_flops]]]
if { $both != [llength $core_flops] + [llength $ring_flops] || $both != $scan_flops } {
  error "clk reaches [llength $core_flops] scan flops and ring_clk [llength $ring_flops], of $scan_flops"
}

# ORDER
set chains [lmap strip [split_by_x [chain_units $core_flops] 7] { chain_order $strip $row_height }]
lappend chains [chain_order [chain_units $ring_flops] $row_height]

# SCAN PINS
# Each scan_in and scan_out goes on the north edge above the flop it connects, on the layer the
# pin placer chose, and moves towards the middle of the edge until it is two microns clear of
# every other pin there.
set die [$block getDieArea]
set taken {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { [regexp {^scan_(in|out)\[[0-9]\]$} [$bterm getName]] } {
    set layer [[$box getTechLayer] getName]
    set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
  } elseif { [$box yMax] >= [$die yMax] } {
    lappend taken [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
set spacing 2.0
set middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
# The SRAM column reaches the north core edge, so no pin stands above it.
source $::env(FSE_FLOW)/band_anchor.tcl
set west [expr { [ord::dbu_to_microns [column_east_edge]] + $::env(FSE_SIDE_HALO) }]
set east [expr { [ord::dbu_to_microns [$die xMax]] - $::env(FSE_SIDE_HALO) }]
for { set index 0 } { $index < 8 } { incr index } {
  set flops [lindex $chains $index]
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] inst [list [lindex $flops 0] [lindex $flops end]] {
    set x [ord::dbu_to_microns [lindex [center $inst] 0]]
    set x [expr { min(max($x, $west), $east) }]
    set step [expr { $x < $middle ? $spacing : -$spacing }]
    set clear 0
    while { !$clear } {
      set clear 1
      foreach other $taken {
        if { abs($other - $x) < $spacing } {
          set x [expr { $x + $step }]
          set clear 0
          break
        }
      }
    }
    lappend taken $x
    place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
      -location [list $x [ord::dbu_to_microns [$die yMax]]]
  }
}

# PORT BUFFERS
# The flow buffered the ports that had loads before this step. scan_en keeps its buffer, and
# each scan_in and scan_out gets one of its own beside its pin.
proc port_buffer { port direction } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "fse_${name}_buffer"]
  set net [odb::dbNet_create $block "fse_${name}_buffered"]
  [$inst findITerm A] connect $port_net
  [$inst findITerm X] connect $net
  if { $direction eq "output" } {
    $bterm disconnect
    $bterm connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr { min([$box yMin], [[$block getCoreArea] yMax] - [[$inst getMaster] getHeight]) }]
  $inst setPlacementStatus PLACED
  return $net
}

# STITCH
# The scan outputs shared the tie net of the RTL's constant. That net keeps its other loads
# under a name of its own, so that no inner net bears a port's name.
set loads [[[$block findBTerm scan_en] getNet] getITerms]
if { [llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm X] eq "NULL" } {
  error "scan_en has no port buffer"
}
set enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
set report [open $::env(REPORTS_DIR)/fse_scan_chains.txt w]
puts $report "chain clock length first last"
for { set index 0 } { $index < 8 } { incr index } {
  set flops [lindex $chains $index]
  set previous [port_buffer "scan_in\[$index\]" input]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "fse_scan_${index}_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  if { $tie ne "NULL" && [string match scan_out* [$tie getName]] } {
    $tie rename fse_scan_out_tie
  }
  $scan_out connect $previous
  port_buffer "scan_out\[$index\]" output

  set clock [expr { $index < 7 ? "clk" : "ring_clk" }]
  puts $report "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "Scan chain $index on $clock: [llength $flops] flops"
}
close $report
