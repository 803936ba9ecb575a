# CLOCK BALANCE
# The tree builder balances the branches behind clock gates against each other and against the
# free branch only coarsely: each gate's own branch was within 0.06 ns, but the branch means
# spread from 2.68 to 3.30 ns at the slow corner (clk skew 0.717 ns, run noeco). After the tree,
# early gate branches get a chain of buffers ahead of the gate, and early leaves a smaller driver
# or a chain ahead of it, toward a target near the late end of the arrivals.
source $::env(FSE_FLOW)/clock_trunks.tcl

# Register and macro clock pins below each clock tree net: {net {pin ...}}
proc clock_sinks_by_driver { ports } {
  lassign [clock_tree_nets $ports] trunks leaves
  set sinks [dict create]
  foreach net $leaves {
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [clock_tree_cell [$iterm getInst]] } {
        continue
      }
      lappend pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if { [llength $pins] > 0 } {
      dict set sinks $net $pins
    }
  }
  return $sinks
}

proc pin_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    error "no clock arrival on [get_full_name $pin]"
  }
  return $arrival
}

# The clock gate whose output leads to the net, or NULL
proc gate_above { net } {
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return NULL
    }
    set net [$input getNet]
  }
}

# Gates above the gate
proc gate_level { gate } {
  set level 0
  set net [[$gate findITerm CLK] getNet]
  while { [set outer [gate_above $net]] ne "NULL" } {
    incr level
    set net [[$outer findITerm CLK] getNet]
  }
  return $level
}

# A chain of count buffers ahead of the pin, placed at its cell
proc insert_clock_chain { iterm count master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set source [$iterm getNet]
  set names {}
  for { set index 0 } { $index < $count } { incr index } {
    set name "clkbuf_balance_$::clock_balance_count"
    incr ::clock_balance_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_balance_$::clock_balance_count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
    lappend names $name
  }
  $iterm disconnect
  $iterm connect $source
  return $names
}

# The stage's loads move to its input net, and the stage and its output net go.
proc remove_clock_stage { name } {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Target: the given fraction of the sink arrivals lies at or below it
proc arrival_quantile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { min([llength $sorted] - 1, int($fraction * [llength $sorted])) }]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock input net of a clock tree cell, or NULL
proc clock_cell_input { inst } {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A buffer whose only load is another stage of the tree, or NULL
proc series_load { inst } {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return NULL
  }
  set output [clock_cell_output $inst]
  if { $output eq "NULL" } {
    return NULL
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![clock_tree_cell [lindex $loads 0]] ||
       [clock_cell_output [lindex $loads 0]] eq "NULL" } {
    return NULL
  }
  return [lindex $loads 0]
}

# LATE BRANCHES
# The tree builder matches the macro tree to the gated register trees with chains of delay
# buffers, and the branch of the SRAM pins came out 0.13 ns above the target at the tree stage
# and later still when routed (run r6), which the balance below cannot take back. A series stage
# of the tree goes when the sinks below it are late: the branch moves down by the lateness of
# its mean, but its earliest sink no further than the tolerance below the target. Outer stages
# go first, and the arrivals are estimated again after each round. Returns the stages removed.
proc lower_late_branches { port target step tolerance } {
  set removed 0
  for { set round 0 } { $round < 4 } { incr round } {
    set lowest [dict create]
    set total [dict create]
    set count [dict create]
    dict for {net pins} [clock_sinks_by_driver $port] {
      set values [lmap pin $pins { pin_arrival $pin }]
      set net_lowest [tcl::mathfunc::min {*}$values]
      set net_total [tcl::mathop::+ {*}$values]
      set walk $net
      while { [set driver [net_driver $walk]] ne "NULL" } {
        set name [$driver getName]
        if { [dict exists $lowest $name] } {
          dict set lowest $name [expr { min([dict get $lowest $name], $net_lowest) }]
        } else {
          dict set lowest $name $net_lowest
        }
        dict incr count $name [llength $values]
        dict set total $name [expr { ([dict exists $total $name] ? [dict get $total $name] : 0.0) + $net_total }]
        set walk [clock_cell_input $driver]
        if { $walk eq "NULL" } {
          break
        }
      }
    }

    set block [ord::get_db_block]
    set candidates [dict create]
    dict for {name low} $lowest {
      set inst [$block findInst $name]
      if { [series_load $inst] eq "NULL" } {
        continue
      }
      set mean [expr { [dict get $total $name] / [dict get $count $name] }]
      set shift [expr { min($mean - $target, $low - $target + $tolerance) }]
      set stages [expr { int(round($shift / $step)) }]
      if { $shift > $tolerance && $stages > 0 } {
        dict set candidates $name $stages
      }
    }

    set chosen {}
    dict for {name stages} $candidates {
      set inst [$block findInst $name]
      set outer 0
      set walk [clock_cell_input $inst]
      while { $walk ne "NULL" && [set driver [net_driver $walk]] ne "NULL" } {
        if { [dict exists $candidates [$driver getName]] } {
          set outer 1
          break
        }
        set walk [clock_cell_input $driver]
      }
      if { $outer } {
        continue
      }
      while { $stages > 0 && $inst ne "NULL" && [series_load $inst] ne "NULL" } {
        lappend chosen [$inst getName]
        incr stages -1
        set inst [series_load $inst]
      }
    }
    if { [llength $chosen] == 0 } {
      break
    }
    foreach name $chosen {
      remove_clock_stage $name
    }
    incr removed [llength $chosen]
    estimate_parasitics -placement
    puts "Clock balance $port: [llength $chosen] series stages removed from late branches in round $round"
  }
  return $removed
}

proc balance_clock { port step tolerance fraction } {
  set ::clock_balance_count [expr { [info exists ::clock_balance_count] ? $::clock_balance_count : 0 }]
  set sinks [clock_sinks_by_driver $port]
  set arrivals {}
  dict for {net pins} $sinks {
    foreach pin $pins {
      lappend arrivals [pin_arrival $pin]
    }
  }
  set target [arrival_quantile $arrivals $fraction]
  puts [format "Clock balance %s: %d sinks, %.3f to %.3f ns, target %.3f ns" $port \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  lower_late_branches $port $target $step $tolerance
  set sinks [clock_sinks_by_driver $port]

  # GATE BRANCHES
  # Gates stand behind other gates, so the outer ones are balanced first and the arrivals are
  # estimated again before the next level.
  set chained 0
  set gates 0
  for { set level 0 } { $level < 4 } { incr level } {
    set branches [dict create]
    dict for {net pins} $sinks {
      set gate [gate_above $net]
      if { $gate ne "NULL" && [gate_level $gate] == $level } {
        foreach pin $pins {
          dict lappend branches $gate [pin_arrival $pin]
        }
      }
    }
    # A branch moves by its earliness, but its last sink no further than the target.
    dict for {gate values} $branches {
      set shift [expr { min($target - [mean $values], $target + $tolerance - [tcl::mathfunc::max {*}$values]) }]
      set count [expr { int(round($shift / $step)) }]
      if { $shift > $tolerance && $count > 0 } {
        insert_clock_chain [$gate findITerm CLK] $count sg13g2_buf_16
        incr chained $count
      }
    }
    incr gates [dict size $branches]
    estimate_parasitics -placement
    set sinks [clock_sinks_by_driver $port]
  }
  puts "Clock balance $port: $chained buffers ahead of $gates gates"

  # LEAVES
  # An early leaf gets a chain ahead of its driver, by the same rule. Sizing the drivers down
  # instead moved their siblings through the smaller input load, and widened the spread.
  set leaf_chained 0
  set chains [dict create]
  dict for {net pins} $sinks {
    set values [lmap pin $pins { pin_arrival $pin }]
    set shift [expr { min($target - [mean $values], $target + $tolerance - [tcl::mathfunc::max {*}$values]) }]
    set count [expr { int(round($shift / $step)) }]
    if { $shift <= $tolerance || $count == 0 } {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    dict set chains $net [insert_clock_chain [$driver findITerm A] $count sg13g2_buf_16]
    incr leaf_chained $count
  }
  puts "Clock balance $port: $leaf_chained buffers ahead of leaves"
  estimate_parasitics -placement

  # TRIM
  # A stage ahead of a leaf took more than the step where the leaf driver's input slew changed,
  # so leaves pushed past the target lose stages, last first, in up to three rounds.
  for { set round 0 } { $round < 3 } { incr round } {
    set removed {}
    set current [clock_sinks_by_driver $port]
    dict for {net names} $chains {
      if { [llength $names] == 0 || ![dict exists $current $net] } {
        continue
      }
      set late [expr { [mean [lmap pin [dict get $current $net] { pin_arrival $pin }]] - $target }]
      set count [expr { min([llength $names], int(round($late / $step))) }]
      if { $late > $tolerance && $count > 0 } {
        lappend removed {*}[lrange $names end-[expr { $count - 1 }] end]
        dict set chains $net [lrange $names 0 end-$count]
      }
    }
    if { [llength $removed] == 0 } {
      break
    }
    foreach name $removed {
      remove_clock_stage $name
    }
    estimate_parasitics -placement
    puts "Clock balance $port: [llength $removed] stages removed in trim round $round"
  }

  set arrivals {}
  dict for {net pins} [clock_sinks_by_driver $port] {
    foreach pin $pins {
      lappend arrivals [pin_arrival $pin]
    }
  }
  puts [format "Clock balance %s after: %.3f to %.3f ns" $port \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
