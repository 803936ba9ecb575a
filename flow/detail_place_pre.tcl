source $::env(FSE_FLOW)/padding.tcl
source $::env(FSE_FLOW)/band_ports.tcl
move_band_port_cells {tbus_in_* smp_*}
