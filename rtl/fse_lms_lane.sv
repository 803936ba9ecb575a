// Leaky complex LMS update of one tap per engine step.
module fse_lms_lane (
  input  logic               clk,            // engine clock
  input  logic               clear,          // core reset or enable change
  input  logic signed [13:0] error_re,       // ef, error rotated back into the filter frame
  input  logic signed [13:0] error_im,
  input  logic               error_valid,    // ef belongs to a symbol
  input  logic [3:0]         mu,             // step shift of that symbol
  input  logic [3:0]         leak,           // leak shift of that symbol, 0 for none
  input  logic signed [11:0] sample_re,      // regressor x of the tap at the update position
  input  logic signed [11:0] sample_im,
  input  logic signed [17:0] leak_tap_re,    // the same tap one step on, for the leak
  input  logic signed [17:0] leak_tap_im,
  input  logic signed [17:0] tap_re,         // the same tap two steps on, when it is written
  input  logic signed [17:0] tap_im,
  output logic signed [17:0] updated_re,
  output logic signed [17:0] updated_im
);

  // GRADIENT AND STEP asr(g, 6 + mu), g = ef * conj(x)
  logic               valid_partial;
  logic               valid_step;
  logic [3:0]         leak_partial;
  logic [4:0]         step_shift;
  logic signed [26:0] step_re;
  logic signed [26:0] step_im;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_partial <= 1'b0;
      valid_step <= 1'b0;
    end else begin
      valid_partial <= error_valid;
      valid_step <= valid_partial;
    end
  end

  always_ff @(posedge clk) begin
    step_shift <= 5'd6 + 5'(mu);
    leak_partial <= leak;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fse_complex_multiplier #(
    .A_WIDTH   (14),
    .B_WIDTH   (12),
    .CONJUGATE (1'b1),
    .SHIFT     (0),
    .OUT_WIDTH (27)
  ) u_multiplier (
    .clk         (clk),
    .load        (1'b1),
    .right_shift (step_shift),
    .a_re        (error_re),
    .a_im        (error_im),
    .b_re        (sample_re),
    .b_im        (sample_im),
    .rounded_re  (),
    .rounded_im  (),
    .product_re  (step_re),
    .product_im  (step_im)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LEAK asr(c, leak)
  // Taken one position ahead of the write, in the same stage as the step.
  logic signed [17:0] leak_re;
  logic signed [17:0] leak_im;

  always_ff @(posedge clk) begin
    if (leak_partial == 4'd0) begin
      leak_re <= 18'sd0;
      leak_im <= 18'sd0;
    end else begin
      leak_re <= leak_tap_re >>> leak_partial;
      leak_im <= leak_tap_im >>> leak_partial;
    end
  end

  // UPDATE AND SATURATION
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;

  assign sum_re = 28'(tap_re) - 28'(leak_re) + 28'(step_re);
  assign sum_im = 28'(tap_im) - 28'(leak_im) + 28'(step_im);

  always_comb begin
    if (!valid_step) begin
      updated_re = tap_re;
    end else if (sum_re > 28'sd131071) begin
      updated_re = 18'sh1FFFF;
    end else if (sum_re < -28'sd131072) begin
      updated_re = 18'sh20000;
    end else begin
      updated_re = sum_re[17:0];
    end
    if (!valid_step) begin
      updated_im = tap_im;
    end else if (sum_im > 28'sd131071) begin
      updated_im = 18'sh1FFFF;
    end else if (sum_im < -28'sd131072) begin
      updated_im = 18'sh20000;
    end else begin
      updated_im = sum_im[17:0];
    end
  end

endmodule
