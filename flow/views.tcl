# One corner a session, since with several loaded the fast model takes the slow corner's clock to
# output. The SDC is the functional one without set_driving_cell, which write_timing_model would
# count into every arc.
if { [llength $::env(CORNERS)] != 1 } {
  error "views are written with one corner loaded, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb fse_views.sdc
# The corner's own SPEF (flow/signoff.mk)
read_spef $::env(FSE_VIEW_SPEF)

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name fse_$corner -cell_name fse $::env(FSE_VIEWS)/fse_$corner.lib

# ABSTRACT AND PIN ORDER
if { $::env(FSE_VIEW_LAYOUT) } {
  source $::env(FSE_FLOW)/abstract.tcl
  source $::env(FSE_FLOW)/pin_order.tcl
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/fse_abstract.lef
  open_reserved_tracks $::env(RESULTS_DIR)/fse_abstract.lef $::env(FSE_VIEWS)/fse.lef
  write_pin_order $::env(FSE_VIEWS)/fse_pins.csv
}
