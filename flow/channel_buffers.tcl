# CHANNEL BUFFERS
# Write data, address and enables are shared by macros in different channels. Such a net's
# Steiner tree ran upright across the macros, whose Metal4 is blocked, so each channel's SRAM
# loads get a buffer of their own at the channel's east mouth, and the net joins the buffers
# east of the column.
source $::env(FSE_FLOW)/column.tcl
set block [ord::get_db_block]
set srams [slot_buffer_srams]
set buffer_master [[ord::get_db] findMaster $::env(FSE_CHANNEL_BUFFER)]
set mouth_x [expr { [[[lindex $srams 0] getBBox] xMax] + [ord::microns_to_dbu 4] }]

set channel_of [dict create]
set mouth_y [dict create]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set lower [lindex $srams $pair]
  set upper [lindex $srams [expr { $pair + 4 }]]
  dict set channel_of $lower $pair
  dict set channel_of $upper $pair
  dict set mouth_y $pair [expr { ([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2 }]
}

set nets {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A_CLK" } {
      continue
    }
    dict set nets [$net getName] $net
  }
}

set created 0
set split 0
foreach net [dict values $nets] {
  set groups [dict create]
  set tied 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match *tie* [[$inst getMaster] getName]] } {
      set tied 1
    }
    if { [$iterm isInputSignal] && [dict exists $channel_of $inst] } {
      dict lappend groups [dict get $channel_of $inst] $iterm
    }
  }
  if { $tied || [dict size $groups] < 2 } {
    continue
  }
  incr split
  dict for {pair loads} $groups {
    set name "fse_channel_buffer_$created"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set channel_net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $channel_net
    }
    foreach mterm [$buffer_master getMTerms] {
      if { [$mterm getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [$buffer findITerm [$mterm getName]]
      if { [$mterm getIoType] eq "INPUT" } {
        $pin connect $net
      } else {
        $pin connect $channel_net
      }
    }
    $buffer setLocation $mouth_x [dict get $mouth_y $pair]
    $buffer setPlacementStatus PLACED
    incr created
  }
}
global_connect
puts "Channel buffers: $created on $split nets shared between channels"
