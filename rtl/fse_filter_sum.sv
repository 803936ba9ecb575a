// Sum of the two filter lanes, rounded and saturated to the filter output y.
module fse_filter_sum (
  input  logic               clk,              // engine clock
  input  logic               clear,            // core reset or enable change
  input  logic               last,             // window cycle N-1 of the word at the lanes' input register
  input  logic               symbol_valid,     // tags of the window, steady through it
  input  logic               symbol_pilot,
  input  logic               symbol_tracking,
  input  logic               symbol_first,
  input  logic               symbol_last,
  input  logic [1:0]         symbol_reference,
  input  logic signed [19:0] even_high_re,     // lane sums in split form
  input  logic signed [19:0] even_high_im,
  input  logic [11:0]        even_low_re,
  input  logic [11:0]        even_low_im,
  input  logic               even_carry_re,
  input  logic               even_carry_im,
  input  logic signed [19:0] odd_high_re,
  input  logic signed [19:0] odd_high_im,
  input  logic [11:0]        odd_low_re,
  input  logic [11:0]        odd_low_im,
  input  logic               odd_carry_re,
  input  logic               odd_carry_im,
  output logic               y_load,           // y_next is this window's result, loaded at this edge
  output logic signed [15:0] y_next_re,
  output logic signed [15:0] y_next_im,
  output logic               y_strobe,         // first step in which y holds this window's result
  output logic               y_valid,          // y belongs to a symbol
  output logic               y_pilot,
  output logic               y_tracking,
  output logic               y_first,
  output logic               y_last,
  output logic [1:0]         y_reference
);

  // LAST PRODUCT THROUGH WORD REGISTER, MULTIPLIER AND ACCUMULATOR
  logic [3:0] last_delay;

  always_ff @(posedge clk) begin
    if (clear) begin
      last_delay <= '0;
      y_strobe <= 1'b0;
    end else begin
      last_delay <= {last_delay[2:0], last};
      y_strobe <= last_delay[3];
    end
  end

  // WINDOW TAGS
  // The tags change at the next window's cycle 0, before y is formed, so they are held here.
  logic       hold_valid;
  logic       hold_pilot;
  logic       hold_tracking;
  logic       hold_first;
  logic       hold_last;
  logic [1:0] hold_reference;

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else if (last) begin
      hold_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      hold_pilot <= symbol_pilot;
      hold_tracking <= symbol_tracking;
      hold_first <= symbol_first;
      hold_last <= symbol_last;
      hold_reference <= symbol_reference;
    end
  end

  // LANE SUM AND ROUNDING
  // Bits 11:0 of the sum are dropped, so the low parts give only their carry into bit 12, from 0
  // to 2. The high sum is formed for each of the three carries at once and the carry selects one,
  // so that the low carry chain does not run on into the high one.
  logic [1:0]         round_carry_re;
  logic [1:0]         round_carry_im;
  logic signed [21:0] high_re [3];
  logic signed [21:0] high_im [3];
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;

  always_comb begin
    round_carry_re = 2'((14'(even_low_re) + 14'(odd_low_re) + 14'd2048) >> 12);
    round_carry_im = 2'((14'(even_low_im) + 14'(odd_low_im) + 14'd2048) >> 12);
    for (int c = 0; c < 3; c++) begin
      high_re[c] = 22'(c) + 22'(even_carry_re) + 22'(odd_carry_re) + 22'(even_high_re) + 22'(odd_high_re);
      high_im[c] = 22'(c) + 22'(even_carry_im) + 22'(odd_carry_im) + 22'(even_high_im) + 22'(odd_high_im);
    end
    rounded_re = round_carry_re[1] ? high_re[2] : (round_carry_re[0] ? high_re[1] : high_re[0]);
    rounded_im = round_carry_im[1] ? high_im[2] : (round_carry_im[0] ? high_im[1] : high_im[0]);
  end

  always_comb begin
    if (rounded_re > 22'sd32767) begin
      y_next_re = 16'sh7FFF;
    end else if (rounded_re < -22'sd32768) begin
      y_next_re = 16'sh8000;
    end else begin
      y_next_re = rounded_re[15:0];
    end
    if (rounded_im > 22'sd32767) begin
      y_next_im = 16'sh7FFF;
    end else if (rounded_im < -22'sd32768) begin
      y_next_im = 16'sh8000;
    end else begin
      y_next_im = rounded_im[15:0];
    end
  end

  // OUTPUT REGISTER
  // The tracker holds y itself, in the operand register of its multiplier.
  assign y_load = last_delay[3];

  always_ff @(posedge clk) begin
    if (clear) begin
      y_valid <= 1'b0;
    end else if (last_delay[3]) begin
      y_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (last_delay[3]) begin
      y_pilot <= hold_pilot;
      y_tracking <= hold_tracking;
      y_first <= hold_first;
      y_last <= hold_last;
      y_reference <= hold_reference;
    end
  end

endmodule
