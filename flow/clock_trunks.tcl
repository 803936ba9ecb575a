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
