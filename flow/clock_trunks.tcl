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
