# WORST PATHS
# One line per failing endpoint: slack, startpoint, endpoint and the units they sit in, so that
# long paths go back to the RTL with their owner's name on them.
proc unit_of { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)} $name -> unit] } {
    return $unit
  }
  return "(top)"
}

proc report_worst_paths { file count } {
  set out [open $file w]
  puts $out [format "%-8s %-16s %-16s %s" slack_ns from_unit to_unit "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if { $slack >= 0 } {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-8.3f %-16s %-16s %s -> %s" $slack [unit_of $start] [unit_of $end] $start $end]
  }
  close $out
}
