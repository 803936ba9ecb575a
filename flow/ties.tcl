# TIE CELLS
# Once the loads have places, one tie serves up to the kit's fanout limit of neighbouring loads,
# so the SRAM pin channels keep their rows for logic. repair_tie_fanout gives every load a tie.
set block [ord::get_db_block]
set tile [ord::microns_to_dbu 30]
set created 0

foreach {cell port} $::env(FSE_TIE_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  set groups [dict create]
  set old_ties {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $master } {
      continue
    }
    lappend old_ties $inst
    set net [[$inst findITerm $port] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load getInst] eq $inst } {
        continue
      }
      lassign [$load getAvgXY] found x y
      if { !$found } {
        lassign [[$load getInst] getLocation] x y
      }
      dict lappend groups [list [expr { $x / $tile }] [expr { $y / $tile }]] [list $x $y $load]
    }
  }

  # A tie that drives a port keeps it, and only hands over its cell loads.
  foreach inst $old_ties {
    set net [[$inst findITerm $port] getNet]
    if { $net eq "NULL" } {
      odb::dbInst_destroy $inst
      continue
    }
    foreach load [$net getITerms] {
      if { [$load getInst] ne $inst } {
        $load disconnect
      }
    }
    if { [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }

  foreach loads [dict values $groups] {
    set loads [lsort -integer -index 0 $loads]
    for { set first 0 } { $first < [llength $loads] } { incr first $::env(FSE_TIE_FANOUT) } {
      set group [lrange $loads $first [expr { $first + $::env(FSE_TIE_FANOUT) - 1 }]]
      set name "fse_${cell}_$created"
      set tie [odb::dbInst_create $block $master $name]
      # A net named as its cell makes the written netlist declare one name twice.
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $tie setPlacementStatus PLACED
      incr created
    }
  }
}
global_connect
puts "Tie cells: $created, each with at most $::env(FSE_TIE_FANOUT) loads"
