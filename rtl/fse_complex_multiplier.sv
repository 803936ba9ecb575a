// Two-stage complex multiplier with optional conjugate, rounding shift and saturation.
module fse_complex_multiplier #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 12,
  parameter bit CONJUGATE = 1'b0,              // a * conj(b) in place of a * b
  parameter int SHIFT = 0,                     // right shift, rounding half up
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic                        clk,
  input  logic                        load,     // take the product of the operands one cycle back
  input  logic [4:0]                  right_shift,  // further arithmetic shift of the result, truncating
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [A_WIDTH+B_WIDTH-SHIFT:0] rounded_re,  // rounded sum, before saturation
  output logic signed [A_WIDTH+B_WIDTH-SHIFT:0] rounded_im,
  output logic signed [OUT_WIDTH-1:0] product_re,
  output logic signed [OUT_WIDTH-1:0] product_im
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int ROUNDED_WIDTH = FULL_WIDTH - SHIFT;

  // OPERAND HALVES
  // b = b_high * 2^LOW_WIDTH + b_low, with b_low unsigned, so each stage holds one half of every product.
  logic signed [LOW_WIDTH:0]    b_re_low;
  logic signed [LOW_WIDTH:0]    b_im_low;
  logic signed [HIGH_WIDTH-1:0] b_re_high;
  logic signed [HIGH_WIDTH-1:0] b_im_high;

  assign b_re_low = {1'b0, b_re[LOW_WIDTH-1:0]};
  assign b_im_low = {1'b0, b_im[LOW_WIDTH-1:0]};
  assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
  assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [PART_WIDTH-1:0] re_re_low;
  logic signed [PART_WIDTH-1:0] re_re_high;
  logic signed [PART_WIDTH-1:0] im_im_low;
  logic signed [PART_WIDTH-1:0] im_im_high;
  logic signed [PART_WIDTH-1:0] re_im_low;
  logic signed [PART_WIDTH-1:0] re_im_high;
  logic signed [PART_WIDTH-1:0] im_re_low;
  logic signed [PART_WIDTH-1:0] im_re_high;

  always_ff @(posedge clk) begin
    re_re_low <= PART_WIDTH'(a_re * b_re_low);
    re_re_high <= PART_WIDTH'(a_re * b_re_high);
    im_im_low <= PART_WIDTH'(a_im * b_im_low);
    im_im_high <= PART_WIDTH'(a_im * b_im_high);
    re_im_low <= PART_WIDTH'(a_re * b_im_low);
    re_im_high <= PART_WIDTH'(a_re * b_im_high);
    im_re_low <= PART_WIDTH'(a_im * b_re_low);
    im_re_high <= PART_WIDTH'(a_im * b_re_high);
  end

  // STAGE 2: SUMS
  // Every partial product and the rounding constant are summands of one expression, so synthesis
  // builds a single carry-save tree with one carry chain. A separate sum of the high halves ahead
  // of the shift would put two carry chains in series.
  localparam logic signed [FULL_WIDTH-1:0] ROUNDING = (SHIFT > 0) ? FULL_WIDTH'(1 << (SHIFT - 1)) : '0;

  logic signed [FULL_WIDTH-1:0] round_re;
  logic signed [FULL_WIDTH-1:0] round_im;

  // The sum of two products is at most 2^(A_WIDTH + B_WIDTH - 1) in magnitude, so rounding cannot overflow.
  always_comb begin
    if (CONJUGATE) begin
      round_re = (FULL_WIDTH'(re_re_high) <<< LOW_WIDTH) + (FULL_WIDTH'(im_im_high) <<< LOW_WIDTH)
               + FULL_WIDTH'(re_re_low) + FULL_WIDTH'(im_im_low) + ROUNDING;
      round_im = (FULL_WIDTH'(im_re_high) <<< LOW_WIDTH) - (FULL_WIDTH'(re_im_high) <<< LOW_WIDTH)
               + FULL_WIDTH'(im_re_low) - FULL_WIDTH'(re_im_low) + ROUNDING;
    end else begin
      round_re = (FULL_WIDTH'(re_re_high) <<< LOW_WIDTH) - (FULL_WIDTH'(im_im_high) <<< LOW_WIDTH)
               + FULL_WIDTH'(re_re_low) - FULL_WIDTH'(im_im_low) + ROUNDING;
      round_im = (FULL_WIDTH'(im_re_high) <<< LOW_WIDTH) + (FULL_WIDTH'(re_im_high) <<< LOW_WIDTH)
               + FULL_WIDTH'(im_re_low) + FULL_WIDTH'(re_im_low) + ROUNDING;
    end
  end

  // SATURATION
  logic signed [OUT_WIDTH-1:0]     result_re;
  logic signed [OUT_WIDTH-1:0]     result_im;

  assign rounded_re = ROUNDED_WIDTH'(round_re >>> SHIFT);
  assign rounded_im = ROUNDED_WIDTH'(round_im >>> SHIFT);

  if (OUT_WIDTH < ROUNDED_WIDTH) begin : g_saturate
    localparam logic signed [ROUNDED_WIDTH-1:0] HIGHEST = (ROUNDED_WIDTH)'((1 << (OUT_WIDTH - 1)) - 1);
    localparam logic signed [ROUNDED_WIDTH-1:0] LOWEST = -(ROUNDED_WIDTH)'(1 << (OUT_WIDTH - 1));

    always_comb begin
      if (rounded_re > HIGHEST) begin
        result_re = HIGHEST[OUT_WIDTH-1:0];
      end else if (rounded_re < LOWEST) begin
        result_re = LOWEST[OUT_WIDTH-1:0];
      end else begin
        result_re = rounded_re[OUT_WIDTH-1:0];
      end
      if (rounded_im > HIGHEST) begin
        result_im = HIGHEST[OUT_WIDTH-1:0];
      end else if (rounded_im < LOWEST) begin
        result_im = LOWEST[OUT_WIDTH-1:0];
      end else begin
        result_im = rounded_im[OUT_WIDTH-1:0];
      end
    end
  end else begin : g_full
    assign result_re = OUT_WIDTH'(rounded_re);
    assign result_im = OUT_WIDTH'(rounded_im);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      product_re <= result_re >>> right_shift;
      product_im <= result_im >>> right_shift;
    end
  end

endmodule
