// Reset synchronizer giving an active-high synchronous reset for one clock domain.
module fse_reset_sync (
  input  logic clk,
  input  logic reset_n,   // pin, asynchronous
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;

  // SYNCHRONIZER
  // Both edges of the pin pass through the two flops, so the domain sees the reset
  // begin and end on its own clock.
  fse_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // SCAN BYPASS
  assign reset = scan_mode ? !reset_n : !reset_n_synced;

endmodule
