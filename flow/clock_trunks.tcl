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
# kit's fanout limit. Such a net keeps its driver and gets one buffer of the driver's master for
# each group of up to eight loads, in order of x, placed at the group's centre.
proc split_clock_nets { nets limit } {
  set block [ord::get_db_block]
  set created 0
  foreach net $nets {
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
    set master [[$driver getInst] getMaster]
    if { ![string match sg13g2_buf_* [$master getName]] } {
      set master [[ord::get_db] findMaster sg13g2_buf_16]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr { int(ceil(double([llength $loads]) / $limit)) }]
    set size [expr { int(ceil(double([llength $loads]) / $groups)) }]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set name "clkbuf_split_$created"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "clknet_split_$created"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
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
  }
  return $created
}
