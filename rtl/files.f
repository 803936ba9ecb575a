# Brioude-FSE RTL, in compile order
rtl/fse_sine_table.sv
rtl/fse_sync.sv
rtl/fse_reset_sync.sv
rtl/fse_clock_gate.sv
rtl/fse_sram.sv
rtl/fse_slot_buffer.sv
rtl/fse_sample_writer.sv
rtl/fse_passthrough.sv
rtl/fse_ring_node.sv
rtl/fse_ring_regs.sv
rtl/fse_config_sync.sv
rtl/fse_complex_multiplier.sv
rtl/fse_tap_bank.sv
rtl/fse_regressor.sv
rtl/fse_filter_lane.sv
rtl/fse_filter_sum.sv
rtl/fse_phase_tracker.sv
rtl/fse_lms_lane.sv
rtl/fse_soft_output.sv
rtl/fse_sequencer.sv
rtl/fse.sv
