# New repair buffers get their supplies here, ahead of the checks on the placed database.
global_connect

# PLACED TIMING
set report $::env(REPORTS_DIR)/fse_placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_design_area >> $report
puts "Placed timing in $report"
