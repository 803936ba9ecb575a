// Behavioural model of the kit's gating cell for Icarus, whose parser rejects the kit's own model.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
