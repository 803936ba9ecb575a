source $::env(FSE_FLOW)/scan_stitch.tcl
source $::env(FSE_FLOW)/ties.tcl
