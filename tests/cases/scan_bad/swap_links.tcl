read_db $::env(FSE_SCAN_DB)
set block [ord::get_db_block]

# Scan flop whose Q drives a net, through buffers
proc driving_flop { net } {
  while { true } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      error "net [$net getName] has no cell driver"
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      error "[$inst getName] on the chain is not a buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# LAST TWO LINKS OF CHAIN 3 SWAPPED
# The last flop then takes the chain from ahead of the one before it, and that one shifts its
# own Q, so the chain is one flop short.
set last [driving_flop [[$block findBTerm {scan_out[3]}] getNet]]
set before [driving_flop [[$last findITerm SCD] getNet]]
set last_link [[$last findITerm SCD] getNet]
set before_link [[$before findITerm SCD] getNet]
foreach {inst link} [list $last $before_link $before $last_link] {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $link
}
puts "Swapped the scan inputs of [$before getName] and [$last getName]"

write_verilog $::env(FSE_SCAN_NETLIST)
