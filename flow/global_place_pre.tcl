source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/band_anchor.tcl
anchor_band_pins
source $::env(FSE_FLOW)/sram_anchors.tcl
anchor_sram_interface_cells
