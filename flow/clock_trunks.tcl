# Buffers, inverters and clock gates make up a clock tree. A clock net is a trunk when each of its
# loads is the clock input of such a cell, and a leaf when it reaches a register or a macro.
proc clock_tree_cell { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
    [string match sg13g2_*lgcp_* $name] }]
}

# {trunks leaves}, walked from the clock ports
proc clock_tree_nets { ports } {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "no net on clock port $port"
    }
    lappend pending [$bterm getNet]
  }

  set trunks {}
  set leaves {}
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![clock_tree_cell $inst] } {
        set leaf 1
        continue
      }
      # A clock gate's enable and test pins are data.
      if { [string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $leaf } {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

# The tree builder can skip a level of its H-tree and leave 16 buffers on one net, twice the
# kit's fanout limit. Such a net keeps its driver for the first group of up to eight loads, in
# order of x, and each further group gets a copy of the driver on the driver's own input net,
# placed at the group's centre. A buffer behind the driver instead added a level to some
# branches only (clk skew 0.717 ns in run noeco).
proc split_clock_nets { nets limit } {
  set block [ord::get_db_block]
  set created 0
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { [llength $loads] <= $limit || $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input NULL
    foreach iterm [$driver_inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input $iterm
      }
    }
    if { ![string match sg13g2_buf_* [$master getName]] || $input eq "NULL" } {
      error "clock net [$net getName] has [llength $loads] loads and a driver that cannot be copied"
    }
    set source [$input getNet]
    set loads [lsort -integer -index 0 $loads]
    set groups [expr { int(ceil(double([llength $loads]) / $limit)) }]
    set size [expr { int(ceil(double([llength $loads]) / $groups)) }]
    for { set first $size } { $first < [llength $loads] } { incr first $size } {
      set name "clkbuf_split_$created"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "clknet_split_$created"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $branch
      set sum_x 0
      set sum_y 0
      set group [lrange $loads $first [expr { $first + $size - 1 }]]
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr created
    }
    # The driver's input net has more loads now.
    lappend nets $source
  }
  return $created
}

# The clock port's net or the clock gate that the net hangs behind, through buffers and inverters
proc clock_source_key { net } {
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if { ![clock_tree_cell $inst] || [string match *lgcp* [[$inst getMaster] getName]] } {
      return "cell [$inst getName]"
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
}

# The tree builder hung the select registers of pairs 3 and 7, at their channel mouth at y = 1,845
# um, on branch nets whose buffers stand 1,020 and 1,409 um away (run release3), and their clock
# pins then saw 412.8 ps of slew; no leaf of their ungated tree lies within 700 um of them. A
# register clock pin further than reach um from its net's driver moves to the nearest leaf net of
# the same clock source (the same port or clock gate) that reaches registers only, if that leaf's
# buffer is within half the distance and has fewer than limit loads. Otherwise the pin gets a
# chain of copies of its driver along the line to it, one for every reach um. Macro clock pins
# stay as they are.
proc repair_far_clock_sinks { ports reach limit } {
  set block [ord::get_db_block]
  lassign [clock_tree_nets $ports] trunks leaves
  set dbu [$block getDbUnitsPerMicron]
  # Leaf nets by source: {net driver_x driver_y loads}
  set candidates [dict create]
  foreach net $leaves {
    set driver NULL
    set loads 0
    set macro 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set macro 1
        }
      }
    }
    if { $macro || $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] x y
    dict lappend candidates [clock_source_key $net] [list $net $x $y $loads]
  }
  set moved 0
  set repeaters 0
  foreach net [concat $trunks $leaves] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getLocation] dx dy
    set key [clock_source_key $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [clock_tree_cell $inst] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($dbu) }]
      if { $distance <= $reach } {
        continue
      }
      set best ""
      set best_distance [expr { $distance / 2.0 }]
      set entries [expr { [dict exists $candidates $key] ? [dict get $candidates $key] : {} }]
      set index 0
      foreach candidate $entries {
        lassign $candidate leaf cx cy loads
        set d [expr { (abs($x - $cx) + abs($y - $cy)) / double($dbu) }]
        if { $leaf ne $net && $loads < $limit && $d < $best_distance } {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set target $net
      set tx $dx
      set ty $dy
      if { $best ne "" } {
        lassign [lindex $entries $best] target tx ty loads
        dict set candidates $key [lreplace $entries $best $best [list $target $tx $ty [expr { $loads + 1 }]]]
        puts [format "Clock reach: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
          [$net getName] $distance [$target getName] $best_distance]
        set distance $best_distance
        incr moved
      }
      # A chain of copies of the driver from the target's driver toward the pin, the first beside
      # that driver and the others evenly spaced. The chain hangs on the net ahead of that driver,
      # so that its first copy stands in for the driver's own stage: a chain on the leaf itself
      # made these two pins the latest of the tree by 0.16 ns at the tree stage.
      set count [expr { max(0, int(ceil($distance / $reach)) - 1) }]
      set master [$driver getMaster]
      set source $target
      if { $count > 0 } {
        set target_driver NULL
        foreach other [$target getITerms] {
          if { [$other isOutputSignal] } {
            set target_driver [$other getInst]
          }
        }
        set input [expr { $target_driver eq "NULL" ? "NULL" : [$target_driver findITerm A] }]
        if { $input ne "NULL" && [$input getNet] ne "NULL" } {
          set source [$input getNet]
        }
      }
      for { set index 1 } { $index <= $count } { incr index } {
        set name "clkbuf_reach_$::clock_reach_count"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "clknet_reach_$::clock_reach_count"]
        incr ::clock_reach_count
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $branch
        set fraction [expr { double($index - 1) / $count }]
        $buffer setLocation [expr { int($tx + $fraction * ($x - $tx)) }] [expr { int($ty + $fraction * ($y - $ty)) }]
        $buffer setPlacementStatus PLACED
        set source $branch
      }
      $iterm disconnect
      $iterm connect $source
      if { $count > 0 } {
        puts [format "Clock reach: %s %.0f um from the driver of %s, %d repeaters" [$inst getName] \
          $distance [$target getName] $count]
      }
      incr repeaters $count
    }
  }
  return [list $moved $repeaters]
}

# After the route the tree looks different from the tree stage's estimate: the select registers
# that repair_far_clock_sinks gave a copy of clknet_leaf_42_clk_regs' buffer came out the latest
# clock pins of the block (3.854 ns at the slow corner, routed, against a median of 3.270 ns),
# and the two copies on the net ahead made that leaf itself 0.33 ns later than in run release3
# (run r6). In the ECO, a register clock pin on such a copy moves to the nearest leaf net of the
# same source whose buffer now stands within reach um, with fewer than limit loads, and a copy
# left without loads goes. Returns the number of pins moved.
proc rehang_reach_sinks { reach limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_tree_nets {clk ring_clk}] trunks leaves
  set moved 0
  foreach net $leaves {
    if { ![string match clknet_reach_* [$net getName]] } {
      continue
    }
    set copy NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set copy [$iterm getInst]
      }
    }
    set key [clock_source_key $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [clock_tree_cell $inst] } {
        continue
      }
      lassign [$inst getLocation] x y
      set best NULL
      set best_distance $reach
      foreach leaf $leaves {
        if { $leaf eq $net || [string match clknet_reach_* [$leaf getName]] } {
          continue
        }
        set driver NULL
        set loads 0
        set macro 0
        foreach other [$leaf getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          } elseif { [$other isInputSignal] } {
            incr loads
            if { [[[$other getInst] getMaster] isBlock] } {
              set macro 1
            }
          }
        }
        # SRAM clock leaves stay free of registers (split_macro_clock_leaves).
        if { $macro || $driver eq "NULL" || $loads >= $limit ||
             ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
          continue
        }
        lassign [$driver getLocation] cx cy
        set d [expr { (abs($x - $cx) + abs($y - $cy)) / double($dbu) }]
        if { $d < $best_distance && [clock_source_key $leaf] eq $key } {
          set best $leaf
          set best_distance $d
        }
      }
      if { $best eq "NULL" } {
        puts "Clock reach: [$inst getName] stays on [$net getName], no leaf within $reach um"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "Clock reach: %s from %s to %s (%.0f um)" [$inst getName] [$net getName] \
        [$best getName] $best_distance]
      incr moved
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && $copy ne "NULL" } {
      set source [[$copy findITerm A] getNet]
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $net
      # Buffers that fed only the copy go too. Left in place, the balance buffer ahead of the
      # copy drove a net with no load, which has no guide, and the ECO's detailed route stopped
      # on its output pin (DRT-0222, run r14).
      while { $source ne "NULL" } {
        set driver NULL
        set sinks 0
        foreach other [$source getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          } elseif { [$other isInputSignal] } {
            incr sinks
          }
        }
        if { $sinks > 0 || $driver eq "NULL" || [llength [$source getBTerms]] > 0 ||
             !([string match sg13g2_buf_* [[$driver getMaster] getName]] ||
               [string match sg13g2_inv_* [[$driver getMaster] getName]]) } {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        puts "Clock reach: [$driver getName] removed, it fed only the removed copy"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $source
        set source $upstream
      }
    }
  }
  return $moved
}

# The tree builder hung the eight SRAM clock pins on three leaf nets, with a dummy load each in
# the pin channels, and the global route stage then moved their buffers to the channel mouths.
# Each leaf ran from the mouth into up to four channels, and the SRAM pins came out 0.25 to
# 0.35 ns later routed than balanced (run r6). Each macro clock pin now gets a leaf buffer of its
# own at the column's east edge, at the pin's height, and the dummy loads on the old leaf go, so
# that the net ahead of it is a trunk along the column edge. Returns the number of buffers added.
proc split_macro_clock_leaves { ports master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set x [expr { [column_east_edge] + [ord::microns_to_dbu 2.0] }]
  lassign [clock_tree_nets $ports] trunks leaves
  set created 0
  foreach net $leaves {
    set pins {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend pins $iterm
      } elseif { [clock_tree_cell $inst] && [clock_cell_output $inst] eq "NULL" } {
        lappend dummies $inst
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    foreach iterm $pins {
      set name "clkbuf_macro_$created"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "clknet_macro_$created"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      set box [$iterm getBBox]
      $buffer setLocation $x [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $buffer setPlacementStatus PLACED
      incr created
    }
    foreach inst $dummies {
      odb::dbInst_destroy $inst
    }
  }
  return $created
}

# The output net of a clock tree cell, or NULL for a dummy load
proc clock_cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The tree builder hangs a few registers directly on nets that also drive clock buffers
# (select2[5] beside the leaf of select2[2] and [6] in run r6). The balance then chained the
# driver for the early register and made its sibling leaves up to 0.3 ns late. The registers of
# such a net move to a copy of its driver on the same net, placed at their centre, and form a
# leaf of their own. Returns the number of buffers added.
proc split_mixed_clock_nets { ports } {
  set block [ord::get_db_block]
  lassign [clock_tree_nets $ports] trunks leaves
  set created 0
  foreach net $leaves {
    set sinks {}
    set stages 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [$iterm isInputSignal] } {
        if { ![clock_tree_cell $inst] } {
          lappend sinks $iterm
        } elseif { [clock_cell_output $inst] ne "NULL" } {
          incr stages
        }
      }
    }
    if { $stages == 0 || [llength $sinks] == 0 || $driver eq "NULL" ||
         ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    set name "clkbuf_mixed_$created"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set leaf [odb::dbNet_create $block "clknet_mixed_$created"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]
    $buffer setPlacementStatus PLACED
    puts "Clock net [$net getName]: [llength $sinks] registers moved to $name"
    incr created
  }
  return $created
}
