// Two register stages carrying the terrestrial bus across the block.
module fse_passthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic [127:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // VALID
  // No reset: the bus has no ready and keeps running through a core reset.
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage2_valid <= stage1_valid;
  end

  // STAGE 1
  fse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // The gate is the load enable of the data stage.
  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // STAGE 2
  fse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
