source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/route_checks.tcl
check_reserved_blockages

# LAYERS
# Trunk nets, the clock nets that reach no register, route on Metal4 and Metal5 only.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
