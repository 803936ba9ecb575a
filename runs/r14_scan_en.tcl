# Generator of runs/r14_scan_en.txt: one session for each corner, with STDLIB, SRAMLIB, DB (6_final.odb),
# SPEF (the sign-off run's parasitics of that corner) and SDC (flow/fse_shift.sdc) in the environment.
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/$::env(STDLIB)
read_liberty $kit/$::env(SRAMLIB)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "=== $::env(STDLIB): hold from scan_en to ring_clk endpoints"
report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks ring_clk] -group_path_count 3 -format end
puts "=== hold from scan_en to clk endpoints"
report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks clk] -group_path_count 3 -format end
puts "=== setup from scan_en to ring_clk endpoints"
report_checks -path_delay max -from [get_ports scan_en] -to [get_clocks ring_clk] -group_path_count 2 -format end
