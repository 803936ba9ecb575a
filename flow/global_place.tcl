source $::env(FSE_FLOW)/band_anchor.tcl
restore_band_pins
source $::env(FSE_FLOW)/sram_anchors.tcl
release_sram_interface_cells

source $::env(FSE_FLOW)/scan_stitch.tcl
source $::env(FSE_FLOW)/ties.tcl
source $::env(FSE_FLOW)/channel_buffers.tcl
