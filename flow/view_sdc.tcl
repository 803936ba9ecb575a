# The mode SDCs compute the port budgets from this layout's clock arrivals with the sign-off
# tool's helper. The hand-off copy is written out with the resulting figures, so that it reads
# without that helper.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(FSE_VIEW_SDC_SOURCE)
write_sdc -no_timestamp $::env(FSE_VIEW_SDC)
puts "View SDC: $::env(FSE_VIEW_SDC) from $::env(FSE_VIEW_SDC_SOURCE)"
