source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSE_CHECK_DB)
set block [ord::get_db_block]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# Any timer message while the SDC is read (a name that matches nothing, for one) is a failure.
set sdc $::env(FSE_CHECK_SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {(WARNING|ERROR) [A-Z]+-[0-9]+} $line] } {
    fail "[file tail $sdc]: $line"
  }
}

# Scan data and enable pins have no driver until the chains are stitched, and only those may be
# unconstrained here.
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set unstitched 0
set listing ""
foreach line [split $messages "\n"] {
  if { [string match -nocase "*warning*" $line] } {
    set listing [string match "*unconstrained endpoints*" $line]
    if { !$listing } {
      fail "[file tail $sdc] check_setup: $line"
    }
    continue
  }
  set name [string trim $line]
  if { $listing ne "1" || $name eq "" } {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]] }]
  if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" && [file tail $name] in {SCD SCE} } {
    incr unstitched
    continue
  }
  fail "[file tail $sdc]: unconstrained endpoint $name"
}
puts "Unstitched scan pins left unconstrained: $unstitched"

# MACROS
set macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] lies outside the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [llength $macros] == 0 } {
  fail "no macro in the design"
}

# PLACEMENT
source $::env(FSE_FLOW)/padding.tcl
if { [catch { check_placement -verbose } violations] || ($violations ne "" && $violations != 0) } {
  fail "check_placement: $violations"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins are on no supply net"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    fail "check_power_grid $net_name: $message"
  }
}

if { [llength $failures] > 0 } {
  puts "[llength $failures] CI checks failed on [file tail $::env(FSE_CHECK_DB)] with [file tail $sdc]"
  exit 1
}
puts "CI checks passed on [file tail $::env(FSE_CHECK_DB)] with [file tail $sdc]"
