// Four-state reset check: every control output of fse is known once each reset has acted.
`timescale 1ns/1ps
module fse_reset_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         smp_valid;
  logic [23:0]  smp_data;
  logic         llr_ready;
  logic         tbus_in_valid;
  logic [127:0] tbus_in_data;
  logic         ring_in_strobe;
  logic [7:0]   ring_in_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in;
  wire          llr_valid;
  wire  [11:0]  llr_data;
  wire          tbus_out_valid;
  wire  [127:0] tbus_out_data;
  wire          ring_out_strobe;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;
  integer       core_edges = 0;
  integer       ring_edges = 0;
  integer       checked = 0;
  integer       errors = 0;

  fse dut (.*);

  always #3.57 clk = ~clk;
  always #25.0 ring_clk = ~ring_clk;

  // INPUTS
  // Data inputs stay unknown throughout; only the control inputs that the
  // specification asks the upstream to hold get known values.
  initial begin
    smp_valid = 1'bx;
    smp_data = 'x;
    llr_ready = 1'bx;
    tbus_in_valid = 1'bx;
    tbus_in_data = 'x;
    ring_in_strobe = 1'bx;
    ring_in_data = 'x;
    scan_in = 'x;
    #1;
    smp_valid = 1'b0;
    tbus_in_valid = 1'b0;
    ring_in_strobe = 1'b0;
    llr_ready = 1'b1;
    #400;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // CHECKS
  // The domain is cleared at the third edge at which its reset pin is sampled low.
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges > 3) begin
      checked <= checked + 1;
      // Icarus misjudges $isunknown on a concatenation, so each port is tested by reduction.
      if ((^llr_valid) === 1'bx || (^tbus_out_valid) === 1'bx || (^scan_out) === 1'bx) begin
        errors <= errors + 1;
        $display("RESET X: core edge %0d llr_valid=%b tbus_out_valid=%b scan_out=%b", core_edges, llr_valid, tbus_out_valid, scan_out);
      end
      if (llr_valid === 1'b1 && (^llr_data) === 1'bx) begin
        errors <= errors + 1;
        $display("RESET X: core edge %0d llr_data=%h under llr_valid", core_edges, llr_data);
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges > 3) begin
      checked <= checked + 1;
      if ((^ring_out_strobe) === 1'bx) begin
        errors <= errors + 1;
        $display("RESET X: ring edge %0d ring_out_strobe=%b", ring_edges, ring_out_strobe);
      end
    end
  end

  initial begin
    #3000;
    if (checked < 400)
      $display("RESET FAIL: only %0d checks ran", checked);
    else if (errors != 0)
      $display("RESET FAIL: %0d unknown control outputs in %0d checks", errors, checked);
    else
      $display("RESET PASS: %0d checks, no unknown control output", checked);
    $finish;
  end

endmodule
