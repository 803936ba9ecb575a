source $::env(FSE_FLOW)/padded_masters.tcl
set_placement_padding -masters [padded_masters] -left 1 -right 1
