current_design fse

# CLOCKS
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_mode is static in test. It bypasses the reset synchronizers and holds the SRAMs
# disabled. scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SAMPLES
set samples [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 2.9 $samples
set_input_delay {*}$core -min 0.0 $samples

# TERRESTRIAL BUS
set bus_in [get_ports {tbus_in_valid tbus_in_data[*]}]
set_input_delay {*}$core -max 3.6 $bus_in
set_input_delay {*}$core -min 0.0 $bus_in
set bus_out [get_ports {tbus_out_valid tbus_out_data[*]}]
set_output_delay {*}$core -max 3.6 $bus_out
set_output_delay {*}$core -min 0.0 $bus_out

# SOFT OUTPUT
set_input_delay {*}$core -max 3.9 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]
set llr_out [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core -max 3.9 $llr_out
set_output_delay {*}$core -min 0.0 $llr_out

# REGISTER RING
set ring_in [get_ports {ring_in_strobe ring_in_data[*]}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set ring_out [get_ports {ring_out_strobe ring_out_data[*]}]
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# TEST
# Chain 7 shifts on ring_clk and the others on clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
# scan_en also drives the scan enables of chain 7 and the test enables of the ring domain's clock
# gates. Those paths are neither synchronized nor held data, so the hold false path between the
# clocks (CLOCK CROSSINGS) must not cover them: scan_en is timed against ring_clk as well. Each
# delay is added, since a delay set without -add_delay deletes the port's delay on the other
# clock, and OpenSTA crashed later in the flow's repair once one with a reference pin had gone.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 10.0 -add_delay $scan_enable
set_input_delay {*}$core -min 0.0 -add_delay $scan_enable
set_input_delay {*}$ring -max 10.0 -add_delay $scan_enable
set_input_delay {*}$ring -min 0.0 -add_delay $scan_enable
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# With scan_mode high the resets bypass their synchronizers and reach every register. They
# stay asynchronous to the shift clocks, so their wires are bounded to one period without hold.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SRAM READ
# The capture register of each macro pair samples a macro's data out two core cycles after the
# read. The sequencer never reads one macro in consecutive cycles, which a formal proof of
# the read spacing rule covers at every allowed tap count, so data out holds for both cycles.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
set sram_clocks [get_pins -of_objects $srams -filter "name == A_CLK"]
set_multicycle_path 2 -setup -from $sram_clocks
set_multicycle_path 1 -hold -from $sram_clocks

# SRAM DATA OUT
# The SRAM views give data out a max_capacitance of 6.4e-14 in pF units, a figure in farads
# that no cell input meets. These pins are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# held data qualified by one, so its wire is bounded to one core period and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
