source $::env(FSE_FLOW)/route_checks.tcl
source $::env(FSE_FLOW)/repair_chains.tcl
source $::env(FSE_FLOW)/band_ports.tcl

# REPAIR ON GLOBAL ROUTES
# In place of the stage's own repair (SKIP_INCREMENTAL_REPAIR), so that the rebuffer chains go
# here too. Each legalization keeps the padding set at the start of the stage.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
source $::env(FSE_FLOW)/gate_enables.tcl
repair_gate_enables
estimate_parasitics -global_routing
repair_setup_without_chains -global_routing
repair_timing_helper -hold
global_route -start_incremental
move_band_port_cells {tbus_in_* smp_*}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# ANTENNAS
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/fse_grt_antennas.log
global_connect

estimate_parasitics -global_routing
report_route_timing $::env(REPORTS_DIR)/fse_grt_timing.rpt
