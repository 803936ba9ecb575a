source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/route_checks.tcl
check_reserved_blockages

# SRAM OUTLINES
# Blocked on Metal4 here rather than in the floorplan, since the grid's Via4 stacks land on the
# macros' Metal4 supply pins.
source $::env(FSE_FLOW)/column.tcl
block_sram_outlines_metal4

# LAYERS
# Trunk nets, the clock nets that reach no register, route on Metal4 and Metal5 only.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# CLOCK BUFFERS OUT OF THE CHANNELS
source $::env(FSE_FLOW)/band_anchor.tcl
source $::env(FSE_FLOW)/clock_column.tcl
if { [move_clock_buffers_to_mouths] > 0 } {
  detailed_placement
  check_placement -verbose
}
