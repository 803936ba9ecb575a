read_db $::env(FSE_SCAN_DB)
write_verilog $::env(FSE_SCAN_NETLIST)
