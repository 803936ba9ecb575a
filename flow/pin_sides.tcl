# PIN SIDES
# The bus and sample pins are fixed in their bands at the floorplan. The rest go by group.
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [get_ports {clk rst_n ring_clk ring_rst_n}] \
  [get_ports {ring_in_strobe ring_in_data[*] ring_out_strobe ring_out_data[*]}]]
set_io_pin_constraint -region right:* -pin_names [get_ports {llr_valid llr_ready llr_data[*]}]
# The column reaches the north core edge, so the test pins stand east of it.
source $::env(FSE_FLOW)/band_anchor.tcl
set test_west [expr { [ord::dbu_to_microns [column_east_edge]] + $::env(FSE_SIDE_HALO) }]
set test_east [expr { [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] - $::env(FSE_SIDE_HALO) }]
set_io_pin_constraint -region top:$test_west-$test_east \
  -pin_names [get_ports {scan_mode scan_en scan_in[*] scan_out[*]}]

set exclusions {}
foreach property {fse_bus_band fse_sample_band} {
  lassign [[odb::dbStringProperty_find [ord::get_db_block] $property] getValue] low high
  foreach edge {left right} {
    lappend exclusions -exclude $edge:$low-$high
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]
