# DIODES OUT OF PADDING
# repair_antennas puts each diode beside the gate pin that it protects, also into the free site
# that pads a flop or clock gate (48 such pairs on the router's database of run r14). The diodes
# are legalized again with every other cell locked, and the placer then keeps them out of the
# padding of their locked neighbours.
proc legalize_diodes { } {
  set block [ord::get_db_block]
  set locked {}
  set diodes 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      incr diodes
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "Diodes legalized with the other cells locked: $diodes"
}
