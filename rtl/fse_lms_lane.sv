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
  input  logic signed [17:0] leak_tap_re,    // the same tap two steps on, for the leak
  input  logic signed [17:0] leak_tap_im,
  input  logic signed [17:0] tap_re,         // the same tap three steps on, when it is written
  input  logic signed [17:0] tap_im,
  output logic signed [17:0] updated_re,
  output logic signed [17:0] updated_im
);

  // GRADIENT g = ef * conj(x)
  logic signed [26:0] gradient_re;
  logic signed [26:0] gradient_im;

  fse_complex_multiplier #(
    .A_WIDTH   (14),
    .B_WIDTH   (12),
    .CONJUGATE (1'b1),
    .SHIFT     (0),
    .OUT_WIDTH (27)
  ) u_multiplier (
    .clk        (clk),
    .load       (1'b1),
    .a_re       (error_re),
    .a_im       (error_im),
    .b_re       (sample_re),
    .b_im       (sample_im),
    .product_re (gradient_re),
    .product_im (gradient_im)
  );

  // SYMBOL SETTINGS ALONGSIDE THE GRADIENT
  logic       valid_partial;
  logic       valid_product;
  logic       valid_shifted;
  logic [3:0] mu_partial;
  logic [3:0] mu_product;
  logic [3:0] leak_partial;
  logic [3:0] leak_product;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_shifted <= 1'b0;
    end else begin
      valid_partial <= error_valid;
      valid_product <= valid_partial;
      valid_shifted <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    mu_partial <= mu;
    mu_product <= mu_partial;
    leak_partial <= leak;
    leak_product <= leak_partial;
  end

  // STEP AND LEAK SHIFTS
  // The shifts have a stage of their own, since the variable shifts and the wide add do not fit one cycle.
  logic signed [20:0] step_re;
  logic signed [20:0] step_im;
  logic signed [17:0] leak_re;
  logic signed [17:0] leak_im;
  logic [4:0]         step_shift;

  assign step_shift = 5'd6 + 5'(mu_product);

  always_ff @(posedge clk) begin
    step_re <= 21'(gradient_re >>> step_shift);
    step_im <= 21'(gradient_im >>> step_shift);
    if (leak_product == 4'd0) begin
      leak_re <= 18'sd0;
      leak_im <= 18'sd0;
    end else begin
      leak_re <= leak_tap_re >>> leak_product;
      leak_im <= leak_tap_im >>> leak_product;
    end
  end

  // UPDATE AND SATURATION
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  assign sum_re = 22'(tap_re) - 22'(leak_re) + 22'(step_re);
  assign sum_im = 22'(tap_im) - 22'(leak_im) + 22'(step_im);

  always_comb begin
    if (!valid_shifted) begin
      updated_re = tap_re;
    end else if (sum_re > 22'sd131071) begin
      updated_re = 18'sh1FFFF;
    end else if (sum_re < -22'sd131072) begin
      updated_re = 18'sh20000;
    end else begin
      updated_re = sum_re[17:0];
    end
    if (!valid_shifted) begin
      updated_im = tap_im;
    end else if (sum_im > 22'sd131071) begin
      updated_im = 18'sh1FFFF;
    end else if (sum_im < -22'sd131072) begin
      updated_im = 18'sh20000;
    end else begin
      updated_im = sum_im[17:0];
    end
  end

endmodule
