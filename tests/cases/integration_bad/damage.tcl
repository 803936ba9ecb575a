lassign $argv case views

proc read_file { name } {
  set channel [open [file join $::views $name]]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file { name text } {
  set channel [open [file join $::views $name] w]
  puts -nonewline $channel $text
  close $channel
}

# The damaged copy is handed off as it is, with a manifest of its own.
proc hand_off { } {
  set names {}
  foreach name {fse.lef fse_slow.lib fse_fast.lib fse_pins.csv} {
    if { [file exists [file join $::views $name]] } {
      lappend names $name
    }
  }
  set sums [exec sha256sum {*}$names 2>@1]
  write_file fse.sha256 "$sums\n"
}

# Adds delta to every number in the values() lines of the named Liberty tables of one pin
proc shift_tables { file pin tables delta } {
  set text [read_file $file]
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "no pin $pin in $file"
  }
  set end [string first "pin(" $text [expr { $start + 1 }]]
  set body [string range $text $start [expr { $end - 1 }]]
  set changed 0
  foreach table $tables {
    set position 0
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*values\("([^"]+)"\)}]
    while { [regexp -indices -start $position $pattern $body match numbers] } {
      lassign $numbers first last
      set values [lmap value [split [string range $body $first $last] ,] {
        format %.5f [expr { [string trim $value] + $delta }]
      }]
      set body [string replace $body $first $last [join $values ,]]
      set position [expr { $first + [string length [join $values ,]] }]
      incr changed
    }
  }
  if { $changed == 0 } {
    error "no $tables table on $pin in $file"
  }
  write_file $file [string replace $text $start [expr { $end - 1 }] $body]
  puts "damage: $file $pin $tables moved by $delta ns in $changed tables"
}

set delivered 1
cd $views
switch $case {
  bus_moved {
    # tbus_out_data[5] one Metal5 track south of its input
    set text [read_file fse.lef]
    set start [string first "PIN tbus_out_data\[5\]" $text]
    regexp -indices -start $start {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text match x0 y0 x1 y1
    lassign [lmap index [list $x0 $y0 $x1 $y1] { string range $text {*}$index }] left bottom right top
    set moved [format "RECT  %s %.3f %s %.3f" $left [expr { $bottom - 0.42 }] $right [expr { $top - 0.42 }]]
    write_file fse.lef [string replace $text {*}$match $moved]
    puts [format "damage: tbus_out_data\[5\] moved from y %s to %.3f" $bottom [expr { $bottom - 0.42 }]]
  }
  obstruction_on_track {
    # The reserved Metal5 track nearest mid-height, on which the trial routes a chip net,
    # covered over the whole width
    set text [read_file fse.lef]
    regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
    set track [expr { round($height / 2 / 1.68) * 1.68 }]
    set rect [format "     RECT 0.000 %.3f %.3f %.3f ;" [expr { $track - 0.34 }] $width [expr { $track + 0.34 }]]
    set position [string first "    LAYER Metal5 ;" $text [string first "  OBS" $text]]
    set line_end [string first "\n" $text $position]
    write_file fse.lef [string replace $text $line_end $line_end "\n$rect\n"]
    puts "damage: Metal5 obstruction over the reserved track at y $track"
  }
  bus_arcs {
    shift_tables fse_slow.lib {tbus_out_data[5]} {cell_rise cell_fall} 6.0
    shift_tables fse_fast.lib {tbus_in_data[9]} {rise_constraint fall_constraint} 3.0
  }
  port_arcs {
    shift_tables fse_slow.lib {llr_data[0]} {cell_rise cell_fall} 4.0
    shift_tables fse_fast.lib {smp_data[3]} {rise_constraint fall_constraint} 3.0
  }
  missing_supply {
    set text [read_file fse.lef]
    set start [string first "  PIN VSS" $text]
    set end [string first "  END VSS" $text]
    write_file fse.lef [string replace $text $start [expr { $end + [string length "  END VSS\n"] - 1 }] ""]
    puts "damage: PIN VSS removed"
  }
  edited_view {
    # An edit after the hand-off: one Metal4 obstruction dropped
    set text [read_file fse.lef]
    set position [string first "    LAYER Metal4 ;" $text [string first "  OBS" $text]]
    set first [expr { [string first "\n" $text $position] + 1 }]
    set last [string first "\n" $text $first]
    puts "damage: dropped [string trim [string range $text $first $last]]"
    write_file fse.lef [string replace $text $first $last ""]
    set delivered 0
  }
  abutted {
    # The views are sound, and channel.txt runs this case with the instances abutted.
    puts "damage: none, channel 0 um"
  }
  missing_view {
    file delete fse_fast.lib
    puts "damage: fse_fast.lib removed"
    set delivered 0
  }
  default {
    error "unknown case $case"
  }
}
if { $delivered } {
  hand_off
}
