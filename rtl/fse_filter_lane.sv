// Complex multiply-accumulate lane of the filter, one tap by one sample per cycle.
module fse_filter_lane (
  input  logic               clk,        // engine clock
  input  logic               first,      // window cycle 0: the accumulator restarts
  input  logic signed [13:0] tap_re,     // c14 = asr(c, 4)
  input  logic signed [13:0] tap_im,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  output logic signed [19:0] sum_high_re,  // sum = (sum_high + sum_carry) * 2^12 + sum_low
  output logic signed [19:0] sum_high_im,
  output logic [11:0]        sum_low_re,
  output logic [11:0]        sum_low_im,
  output logic               sum_carry_re,
  output logic               sum_carry_im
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
  // The 32-bit sum is kept as a 12-bit low part and a 20-bit high part, and the carry out of the
  // low part is added into the high part one cycle later. The carry left by the last product is
  // added in the lane sum, so no carry runs across all 32 bits in one cycle.
  always_ff @(posedge clk) begin
    if (first_product) begin
      sum_low_re <= product_re[11:0];
      sum_low_im <= product_im[11:0];
      sum_carry_re <= 1'b0;
      sum_carry_im <= 1'b0;
      sum_high_re <= 20'($signed(product_re[26:12]));
      sum_high_im <= 20'($signed(product_im[26:12]));
    end else begin
      {sum_carry_re, sum_low_re} <= 13'(sum_low_re) + 13'(product_re[11:0]);
      {sum_carry_im, sum_low_im} <= 13'(sum_low_im) + 13'(product_im[11:0]);
      sum_high_re <= sum_high_re + 20'($signed(product_re[26:12])) + 20'(sum_carry_re);
      sum_high_im <= sum_high_im + 20'($signed(product_im[26:12])) + 20'(sum_carry_im);
    end
  end

endmodule
