// Fractionally spaced, decision-directed QPSK equalizer of one satellite path.
module fse #(
  parameter int TAPS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         smp_valid,
  input  logic [23:0]  smp_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [11:0]  llr_data,
  input  logic         tbus_in_valid,
  input  logic [127:0] tbus_in_data,
  output logic         tbus_out_valid,
  output logic [127:0] tbus_out_data,
  input  logic         ring_in_strobe,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_strobe,
  output logic [7:0]   ring_out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,        // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // PIPELINE AND LOOP BOUND
  localparam int N = TAPS / 2;
  localparam int CYCLE_WIDTH = $clog2(N);
  localparam int READ_LEAD = 3;         // slot buffer: read issue to word
  localparam int FILTER = 5;            // P: word register 1, multiply 2, accumulate 1, lane sum and round 1
  localparam int DEROTATE = 2;
  localparam int ERROR = 1;
  localparam int ROTATE_BACK = 2;
  localparam int LOOP = 2;              // gain shifts 1, phase and frequency sums 1
  localparam int LLR = 3;               // multiply 2, shift and clamp 1
  localparam int L = FILTER - 1 + DEROTATE + ERROR + ROTATE_BACK;
  localparam int M = 3;                 // multiply 1, multiply with step shift and leak 1, add 1
  localparam int WRITE_POSITION = N - L - M;
  localparam int PUSH_CYCLE = FILTER - 1 + DEROTATE + LLR - 1;
  localparam int LOOP_CYCLE = FILTER - 1 + DEROTATE + ERROR + LOOP - 1;

  if (TAPS < 24 || TAPS > 36 || TAPS % 4 != 0) begin : g_taps_check
    $fatal(1, "TAPS must be 24, 28, 32 or 36");
  end

  // The update of symbol s must be in the bank before symbol s+2 reads it.
  if (L + M > N) begin : g_loop_check
    $fatal(1, "loop bound broken: L + M > N");
  end

  // The last pair and the last loop update of a slot must be done before the first step of the next
  // slot, where a staged configuration takes over.
  if (PUSH_CYCLE + READ_LEAD >= N || LOOP_CYCLE + READ_LEAD >= N) begin : g_slot_end_check
    $fatal(1, "last symbol of a slot ends after the next slot starts");
  end

  // RESETS
  logic core_reset;
  logic ring_reset;

  fse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  fse_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // SCAN
  assign scan_out = 8'd0;

  // REGISTER RING
  logic         reg_write;
  logic         reg_read;
  logic [6:0]   reg_address;
  logic [7:0]   reg_write_data;
  logic [7:0]   reg_read_data;
  logic         reg_refused;
  logic [165:0] holding_config;
  logic         commit_request;
  logic         commit_ack;
  logic [72:0]  status_data;
  logic         status_load;

  fse_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_strobe  (ring_in_strobe),
    .ring_in_data    (ring_in_data),
    .ring_out_strobe (ring_out_strobe),
    .ring_out_data   (ring_out_data),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_refused     (reg_refused)
  );

  fse_ring_regs u_ring_regs (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_refused    (reg_refused),
    .holding_config (holding_config),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .status_data    (status_data),
    .status_load    (status_load)
  );

  // DOMAIN CROSSING
  logic [165:0] staged_config;
  logic         staged_valid;
  logic [72:0]  status_snapshot;
  logic         status_send;

  fse_config_sync u_config_sync (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .holding_config  (holding_config),
    .commit_request  (commit_request),
    .commit_ack      (commit_ack),
    .staged_config   (staged_config),
    .staged_valid    (staged_valid),
    .status_snapshot (status_snapshot),
    .status_send     (status_send),
    .status_data     (status_data),
    .status_load     (status_load)
  );

  // PASS-THROUGH
  fse_passthrough u_passthrough (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (tbus_in_valid),
    .in_data   (tbus_in_data),
    .out_valid (tbus_out_valid),
    .out_data  (tbus_out_data)
  );

  // SAMPLE WRITER AND SLOT BUFFER
  logic        enable;
  logic        wr_req;
  logic        wr_half;
  logic [9:0]  wr_word;
  logic [47:0] wr_data;
  logic        wr_ack;
  logic [15:0] wr_slot;
  logic [10:0] wr_count;
  logic        advance;
  logic        rd_en;
  logic        rd_half;
  logic [9:0]  rd_word;
  logic        rd_zero;
  logic [47:0] rd_data;

  fse_sample_writer u_sample_writer (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (enable),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .wr_req     (wr_req),
    .wr_half    (wr_half),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .wr_ack     (wr_ack),
    .wr_slot    (wr_slot),
    .wr_count   (wr_count)
  );

  fse_slot_buffer u_slot_buffer (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_mode  (scan_mode),
    .wr_req     (wr_req),
    .wr_half    (wr_half),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .wr_ack     (wr_ack),
    .rd_en      (rd_en),
    .rd_half    (rd_half),
    .rd_word    (rd_word),
    .rd_zero    (rd_zero),
    .advance    (advance),
    .rd_data    (rd_data)
  );

  // SEQUENCER
  logic                   engine_clear;
  logic                   output_hold;
  logic [15:0]            noise;
  logic                   mismatch;
  logic signed [23:0]     frequency;
  logic [CYCLE_WIDTH-1:0] lane_cycle;
  logic                   lane_take_register;
  logic                   lane_load_register;
  logic                   lane_valid;
  logic                   lane_pilot;
  logic                   lane_tracking;
  logic                   lane_first;
  logic                   lane_last;
  logic [1:0]             lane_reference;
  logic                   slot_start;
  logic                   overrun;
  logic [3:0]             mu;
  logic [3:0]             leak;
  logic [3:0]             kp;
  logic [3:0]             ki;
  logic [4:0]             llr_shift;
  logic [15:0]            threshold;

  fse_sequencer #(
    .N         (N),
    .READ_LEAD (READ_LEAD)
  ) u_sequencer (
    .clk                (clk),
    .core_reset         (core_reset),
    .staged_config      (staged_config),
    .staged_valid       (staged_valid),
    .wr_slot            (wr_slot),
    .wr_count           (wr_count),
    .output_hold        (output_hold),
    .noise              (noise),
    .mismatch           (mismatch),
    .frequency          (frequency),
    .advance            (advance),
    .engine_clear       (engine_clear),
    .rd_en              (rd_en),
    .rd_half            (rd_half),
    .rd_word            (rd_word),
    .rd_zero            (rd_zero),
    .lane_cycle         (lane_cycle),
    .lane_take_register (lane_take_register),
    .lane_load_register (lane_load_register),
    .lane_valid         (lane_valid),
    .lane_pilot         (lane_pilot),
    .lane_tracking      (lane_tracking),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_reference     (lane_reference),
    .slot_start         (slot_start),
    .overrun            (overrun),
    .enable             (enable),
    .mu                 (mu),
    .leak               (leak),
    .kp                 (kp),
    .ki                 (ki),
    .llr_shift          (llr_shift),
    .threshold          (threshold),
    .status_snapshot    (status_snapshot),
    .status_send        (status_send)
  );

  // CLOCK GATES
  // Every gate is open while the core is in reset or the engine is initialised.
  logic engine_init;
  logic tracker_active;
  logic soft_active;
  logic engine_clk;
  logic tracker_clk;
  logic soft_clk;

  assign engine_init = core_reset | engine_clear;

  fse_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (advance | engine_init),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  fse_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      ((advance & tracker_active) | engine_init),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  fse_clock_gate u_soft_output_gate (
    .clk         (clk),
    .enable      ((advance & soft_active) | engine_init),
    .test_enable (scan_en),
    .gated_clk   (soft_clk)
  );

  // TAP BANK
  logic signed [13:0] filter_even_re;
  logic signed [13:0] filter_even_im;
  logic signed [13:0] filter_odd_re;
  logic signed [13:0] filter_odd_im;
  logic signed [17:0] leak_even_re;
  logic signed [17:0] leak_even_im;
  logic signed [17:0] leak_odd_re;
  logic signed [17:0] leak_odd_im;
  logic signed [17:0] update_even_re;
  logic signed [17:0] update_even_im;
  logic signed [17:0] update_odd_re;
  logic signed [17:0] update_odd_im;
  logic signed [17:0] written_even_re;
  logic signed [17:0] written_even_im;
  logic signed [17:0] written_odd_re;
  logic signed [17:0] written_odd_im;

  fse_tap_bank #(
    .N              (N),
    .WRITE_POSITION (WRITE_POSITION),
    .INITIAL_OFFSET (READ_LEAD)
  ) u_tap_bank (
    .clk             (engine_clk),
    .init            (engine_init),
    .filter_even_re  (filter_even_re),
    .filter_even_im  (filter_even_im),
    .filter_odd_re   (filter_odd_re),
    .filter_odd_im   (filter_odd_im),
    .leak_even_re    (leak_even_re),
    .leak_even_im    (leak_even_im),
    .leak_odd_re     (leak_odd_re),
    .leak_odd_im     (leak_odd_im),
    .update_even_re  (update_even_re),
    .update_even_im  (update_even_im),
    .update_odd_re   (update_odd_re),
    .update_odd_im   (update_odd_im),
    .written_even_re (written_even_re),
    .written_even_im (written_even_im),
    .written_odd_re  (written_odd_re),
    .written_odd_im  (written_odd_im)
  );

  // WINDOW WORDS AND REGRESSOR
  logic [47:0] filter_word;
  logic        filter_first;
  logic [47:0] regressor_word;

  fse_regressor #(
    .L           (L),
    .CYCLE_WIDTH (CYCLE_WIDTH)
  ) u_regressor (
    .clk            (engine_clk),
    .cycle          (lane_cycle),
    .take_register  (lane_take_register),
    .load_register  (lane_load_register),
    .read_data      (rd_data),
    .filter_word    (filter_word),
    .filter_first   (filter_first),
    .regressor_word (regressor_word)
  );

  // FILTER LANES
  // Lane 0 takes tap 2j and the even sample of word j, lane 1 tap 2j+1 and the odd sample.
  logic               window_last;
  logic signed [19:0] even_high_re;
  logic signed [19:0] even_high_im;
  logic [11:0]        even_low_re;
  logic [11:0]        even_low_im;
  logic               even_carry_re;
  logic               even_carry_im;
  logic signed [19:0] odd_high_re;
  logic signed [19:0] odd_high_im;
  logic [11:0]        odd_low_re;
  logic [11:0]        odd_low_im;
  logic               odd_carry_re;
  logic               odd_carry_im;

  assign window_last = (lane_cycle == CYCLE_WIDTH'(N - 1));

  fse_filter_lane u_filter_lane_even (
    .clk          (engine_clk),
    .first        (filter_first),
    .tap_re       (filter_even_re),
    .tap_im       (filter_even_im),
    .sample_re    (filter_word[47:36]),
    .sample_im    (filter_word[35:24]),
    .sum_high_re  (even_high_re),
    .sum_high_im  (even_high_im),
    .sum_low_re   (even_low_re),
    .sum_low_im   (even_low_im),
    .sum_carry_re (even_carry_re),
    .sum_carry_im (even_carry_im)
  );

  fse_filter_lane u_filter_lane_odd (
    .clk          (engine_clk),
    .first        (filter_first),
    .tap_re       (filter_odd_re),
    .tap_im       (filter_odd_im),
    .sample_re    (filter_word[23:12]),
    .sample_im    (filter_word[11:0]),
    .sum_high_re  (odd_high_re),
    .sum_high_im  (odd_high_im),
    .sum_low_re   (odd_low_re),
    .sum_low_im   (odd_low_im),
    .sum_carry_re (odd_carry_re),
    .sum_carry_im (odd_carry_im)
  );

  logic               y_load;
  logic signed [15:0] y_next_re;
  logic signed [15:0] y_next_im;
  logic               y_strobe;
  logic               y_valid;
  logic               y_pilot;
  logic               y_tracking;
  logic               y_first;
  logic               y_last;
  logic [1:0]         y_reference;

  fse_filter_sum u_filter_sum (
    .clk              (engine_clk),
    .clear            (engine_init),
    .last             (window_last),
    .symbol_valid     (lane_valid),
    .symbol_pilot     (lane_pilot),
    .symbol_tracking  (lane_tracking),
    .symbol_first     (lane_first),
    .symbol_last      (lane_last),
    .symbol_reference (lane_reference),
    .even_high_re     (even_high_re),
    .even_high_im     (even_high_im),
    .even_low_re      (even_low_re),
    .even_low_im      (even_low_im),
    .even_carry_re    (even_carry_re),
    .even_carry_im    (even_carry_im),
    .odd_high_re      (odd_high_re),
    .odd_high_im      (odd_high_im),
    .odd_low_re       (odd_low_re),
    .odd_low_im       (odd_low_im),
    .odd_carry_re     (odd_carry_re),
    .odd_carry_im     (odd_carry_im),
    .y_load           (y_load),
    .y_next_re        (y_next_re),
    .y_next_im        (y_next_im),
    .y_strobe         (y_strobe),
    .y_valid          (y_valid),
    .y_pilot          (y_pilot),
    .y_tracking       (y_tracking),
    .y_first          (y_first),
    .y_last           (y_last),
    .y_reference      (y_reference)
  );

  // PHASE TRACKER
  logic               z_strobe;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic               z_data;
  logic               e_strobe;
  logic signed [13:0] e_re;
  logic signed [13:0] e_im;
  logic               e_tracking;
  logic               e_first;
  logic               e_last;
  logic signed [13:0] error_re;
  logic signed [13:0] error_im;
  logic               error_valid;
  logic [3:0]         error_mu;
  logic [3:0]         error_leak;

  fse_phase_tracker u_phase_tracker (
    .clk         (tracker_clk),
    .clear       (engine_init),
    .kp          (kp),
    .ki          (ki),
    .mu          (mu),
    .leak        (leak),
    .y_load      (y_load),
    .y_next_re   (y_next_re),
    .y_next_im   (y_next_im),
    .y_strobe    (y_strobe),
    .y_valid     (y_valid),
    .y_pilot     (y_pilot),
    .y_tracking  (y_tracking),
    .y_first     (y_first),
    .y_last      (y_last),
    .y_reference (y_reference),
    .active      (tracker_active),
    .z_strobe    (z_strobe),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_data      (z_data),
    .e_strobe    (e_strobe),
    .e_re        (e_re),
    .e_im        (e_im),
    .e_tracking  (e_tracking),
    .e_first     (e_first),
    .e_last      (e_last),
    .error_re    (error_re),
    .error_im    (error_im),
    .error_valid (error_valid),
    .error_mu    (error_mu),
    .error_leak  (error_leak),
    .frequency   (frequency)
  );

  // UPDATE LANES
  fse_lms_lane u_lms_lane_even (
    .clk         (engine_clk),
    .clear       (engine_init),
    .error_re    (error_re),
    .error_im    (error_im),
    .error_valid (error_valid),
    .mu          (error_mu),
    .leak        (error_leak),
    .sample_re   (regressor_word[47:36]),
    .sample_im   (regressor_word[35:24]),
    .leak_tap_re (leak_even_re),
    .leak_tap_im (leak_even_im),
    .tap_re      (update_even_re),
    .tap_im      (update_even_im),
    .updated_re  (written_even_re),
    .updated_im  (written_even_im)
  );

  fse_lms_lane u_lms_lane_odd (
    .clk         (engine_clk),
    .clear       (engine_init),
    .error_re    (error_re),
    .error_im    (error_im),
    .error_valid (error_valid),
    .mu          (error_mu),
    .leak        (error_leak),
    .sample_re   (regressor_word[23:12]),
    .sample_im   (regressor_word[11:0]),
    .leak_tap_re (leak_odd_re),
    .leak_tap_im (leak_odd_im),
    .tap_re      (update_odd_re),
    .tap_im      (update_odd_im),
    .updated_re  (written_odd_re),
    .updated_im  (written_odd_im)
  );

  // SOFT OUTPUT
  fse_soft_output u_soft_output (
    .clk              (clk),
    .engine_clk       (soft_clk),
    .core_reset       (core_reset),
    .clear            (engine_clear),
    .advance          (advance),
    .llr_shift        (llr_shift),
    .threshold        (threshold),
    .slot_start       (slot_start),
    .overrun          (overrun),
    .z_strobe         (z_strobe),
    .z_re             (z_re),
    .z_im             (z_im),
    .z_data           (z_data),
    .e_strobe         (e_strobe),
    .e_re             (e_re),
    .e_im             (e_im),
    .e_tracking       (e_tracking),
    .e_first          (e_first),
    .e_last           (e_last),
    .llr_ready        (llr_ready),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .hold             (output_hold),
    .active           (soft_active),
    .noise            (noise),
    .mismatch         (mismatch)
  );

endmodule
