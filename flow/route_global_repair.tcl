source $::env(FSE_FLOW)/route_checks.tcl

# CHECKS AFTER THE STAGE'S REPAIR
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/fse_grt_antennas.log
global_connect

estimate_parasitics -global_routing
report_route_timing $::env(REPORTS_DIR)/fse_grt_timing.rpt
