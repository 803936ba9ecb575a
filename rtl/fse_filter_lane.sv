// Complex multiply-accumulate lane of the filter, one tap by one sample per cycle.
module fse_filter_lane (
  input  logic               clk,        // engine clock
  input  logic               first,      // window cycle 0: the accumulator restarts
  input  logic signed [13:0] tap_re,     // c14 = asr(c, 4)
  input  logic signed [13:0] tap_im,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  output logic signed [31:0] sum_re,
  output logic signed [31:0] sum_im
);

  // MULTIPLY
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;

  /* verilator lint_off PINCONNECTEMPTY */
  fse_complex_multiplier #(
    .A_WIDTH   (14),
    .B_WIDTH   (12),
    .CONJUGATE (1'b0),
    .SHIFT     (0),
    .OUT_WIDTH (27)
  ) u_multiplier (
    .clk        (clk),
    .load       (1'b1),
    .right_shift (5'd0),
    .a_re       (tap_re),
    .a_im       (tap_im),
    .b_re       (sample_re),
    .b_im       (sample_im),
    .rounded_re (),
    .rounded_im (),
    .product_re (product_re),
    .product_im (product_im)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FIRST FLAG ALONGSIDE THE PRODUCT
  logic first_partial;
  logic first_product;

  always_ff @(posedge clk) begin
    first_partial <= first;
    first_product <= first_partial;
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (first_product) begin
      sum_re <= 32'(product_re);
      sum_im <= 32'(product_im);
    end else begin
      sum_re <= sum_re + 32'(product_re);
      sum_im <= sum_im + 32'(product_im);
    end
  end

endmodule
