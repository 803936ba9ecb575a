source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/route_checks.tcl
check_reserved_blockages
