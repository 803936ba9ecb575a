source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/route_checks.tcl
check_reserved_blockages

# CLOCK TRUNKS
# Routed alone on Metal4 and Metal5 and held while every other net is routed (flow/route_trunks.tcl).
# flow/route_detail_post.tcl releases them after the antenna rounds.
source $::env(FSE_FLOW)/route_trunks.tcl
if { $::env(FSE_TRUNK_ROUTE) } {
  route_clock_trunks 5_2_trunks
}
