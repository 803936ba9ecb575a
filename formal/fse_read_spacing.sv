// Proof harness of the read spacing rule: the sequencer alone, every input free after a reset.
module fse_read_spacing #(
  parameter int TAPS = 32
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [165:0] staged_config,
  input  logic         staged_valid,
  input  logic [15:0]  wr_slot,
  input  logic [10:0]  wr_count,
  input  logic         output_hold,
  input  logic [15:0]  noise,
  input  logic         mismatch,
  input  logic [23:0]  frequency
);

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (core_reset);
    end
  end

  // SEQUENCER
  // The rule itself is the assertion inside the sequencer.
  fse_sequencer #(
    .N         (TAPS / 2),
    .READ_LEAD (3)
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
    .advance            (),
    .engine_clear       (),
    .rd_en              (),
    .rd_half            (),
    .rd_word            (),
    .rd_zero            (),
    .lane_cycle         (),
    .lane_take_register (),
    .lane_load_register (),
    .lane_valid         (),
    .lane_pilot         (),
    .lane_tracking      (),
    .lane_first         (),
    .lane_last          (),
    .lane_reference     (),
    .slot_start         (),
    .overrun            (),
    .enable             (),
    .mu                 (),
    .leak               (),
    .kp                 (),
    .ki                 (),
    .llr_shift          (),
    .threshold          (),
    .status_snapshot    (),
    .status_send        ()
  );

endmodule
