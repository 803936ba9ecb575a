# Rebuffer cells that drive other rebuffer cells. repair_timing strings them into chains on side
# paths (35 in series after the tree, 4 ns on one LMS multiplier path), so they are removed and
# the path is repaired again without buffering.
proc rebuffer_chains { } {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [lsort -unique $chained]
}

# Setup repair, the chains out, then a second pass that sizes and swaps only
proc repair_setup_without_chains { parasitics } {
  repair_timing_helper -setup
  set chained [rebuffer_chains]
  puts "Rebuffer cells in chains: [llength $chained]"
  if { [llength $chained] > 0 } {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
  }
}
