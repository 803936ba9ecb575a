# TIE CELLS
# Once the loads have places, one tie serves up to the kit's fanout limit of them, so the SRAM
# pin channels keep their rows for logic.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -max_fanout $::env(FSE_TIE_FANOUT) $library/$cell/$port
}
