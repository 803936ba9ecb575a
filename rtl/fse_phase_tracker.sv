// Phase tracker: derotation, reference, error, phase detector, second-order loop, NCO and error rotated back.
module fse_phase_tracker (
  input  logic               clk,             // tracker clock
  input  logic               clear,           // core reset or enable change: phase and frequency to 0
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [3:0]         mu,
  input  logic [3:0]         leak,
  input  logic               y_load,          // filter output y of one window, to be held here
  input  logic signed [15:0] y_next_re,
  input  logic signed [15:0] y_next_im,
  input  logic               y_strobe,        // first step with y held
  input  logic               y_valid,
  input  logic               y_pilot,
  input  logic               y_tracking,
  input  logic               y_first,
  input  logic               y_last,
  input  logic [1:0]         y_reference,     // pilot bits 2s (I) and 2s+1 (Q)
  output logic               active,          // a window is in the tracker or the NCO settles
  output logic               z_strobe,
  output logic signed [15:0] z_re,
  output logic signed [15:0] z_im,
  output logic               z_data,          // z is a data symbol
  output logic               e_strobe,
  output logic signed [13:0] e_re,          // held from e_strobe until the next y
  output logic signed [13:0] e_im,
  output logic               e_tracking,      // e is a tracking-pass symbol
  output logic               e_first,
  output logic               e_last,
  output logic signed [13:0] error_re,        // ef, held for one window from cycle L
  output logic signed [13:0] error_im,
  output logic               error_valid,
  output logic [3:0]         error_mu,
  output logic [3:0]         error_leak,
  output logic signed [23:0] frequency
);

  // STEP STROBES
  // strobe[k] marks the step k - 3 steps after y_strobe.
  logic [10:4] strobe;

  always_ff @(posedge clk) begin
    if (clear) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[9:4], y_strobe};
    end
  end

  assign active = y_load | y_strobe | (|strobe);

  // NCO AND SINE TABLE
  logic [15:0]        phase;
  logic [7:0]         table_index;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  // For the step of the rotation back the sine register holds -S, which the table gives half a
  // turn on.
  always_ff @(posedge clk) begin
    if (clear) begin
      table_index <= 8'd0;
      sine <= 12'sd0;
      cosine <= 12'sd2047;
    end else begin
      table_index <= phase[15:8];
      sine <= fse_sine_table::sine8(table_index ^ {strobe[5], 7'd0});
      cosine <= fse_sine_table::sine8(table_index + 8'd64);
    end
  end

  // DEROTATION AND ROTATION BACK
  // One multiplier serves both: y * conj(C + jS) from the step of y_strobe, and
  // e * (C + jS) = e * conj(C - jS) three steps later, with the C and S of the same symbol.
  // Its operand register takes y and then e, so that no select lies in front of the products.
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [13:0] error_next_re;
  logic signed [13:0] error_next_im;
  logic signed [15:0] derotated_re;
  logic signed [15:0] derotated_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] rotated_re;       // bits 17:16 repeat bit 15 for the rotation back
  logic signed [17:0] rotated_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (y_load) begin
      operand_re <= y_next_re;
      operand_im <= y_next_im;
    end else if (strobe[5]) begin
      operand_re <= 16'(error_next_re);
      operand_im <= 16'(error_next_im);
    end
  end

  assign e_re = operand_re[13:0];
  assign e_im = operand_im[13:0];

  fse_complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (12),
    .CONJUGATE (1'b1),
    .SHIFT     (11),
    .OUT_WIDTH (16)
  ) u_rotator (
    .clk         (clk),
    .load        (strobe[4]),
    .right_shift (5'd0),
    .a_re        (operand_re),
    .a_im        (operand_im),
    .b_re        (cosine),
    .b_im        (sine),
    .rounded_re  (rotated_re),
    .rounded_im  (rotated_im),
    .product_re  (derotated_re),
    .product_im  (derotated_im)
  );

  assign z_re = derotated_re;
  assign z_im = derotated_im;
  assign z_strobe = strobe[5];

  logic z_valid;
  logic z_pilot;
  logic z_tracking;
  logic z_first;
  logic z_last;
  logic [1:0] z_reference;

  // z_data has its own flop because it selects the operands of the soft output's products.
  always_ff @(posedge clk) begin
    if (clear) begin
      z_valid <= 1'b0;
      z_data <= 1'b0;
    end else if (strobe[4]) begin
      z_valid <= y_valid;
      z_data <= y_valid & !y_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe[4]) begin
      z_pilot <= y_pilot;
      z_tracking <= y_tracking;
      z_first <= y_first;
      z_last <= y_last;
      z_reference <= y_reference;
    end
  end

  // REFERENCE, ERROR AND PHASE DETECTOR
  logic               decision_re_negative;
  logic               decision_im_negative;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [17:0] detector;
  logic signed [15:0] detector_next;

  always_comb begin
    if (z_pilot) begin
      decision_re_negative = z_reference[0];
      decision_im_negative = z_reference[1];
    end else begin
      decision_re_negative = z_re[15];
      decision_im_negative = z_im[15];
    end
    difference_re = (decision_re_negative ? -17'sd1024 : 17'sd1024) - 17'(z_re);
    difference_im = (decision_im_negative ? -17'sd1024 : 17'sd1024) - 17'(z_im);
    detector = (decision_re_negative ? -18'(z_im) : 18'(z_im)) - (decision_im_negative ? -18'(z_re) : 18'(z_re));
  end

  always_comb begin
    if (difference_re > 17'sd8191) begin
      error_next_re = 14'sh1FFF;
    end else if (difference_re < -17'sd8192) begin
      error_next_re = 14'sh2000;
    end else begin
      error_next_re = difference_re[13:0];
    end
    if (difference_im > 17'sd8191) begin
      error_next_im = 14'sh1FFF;
    end else if (difference_im < -17'sd8192) begin
      error_next_im = 14'sh2000;
    end else begin
      error_next_im = difference_im[13:0];
    end
    if (detector > 18'sd32767) begin
      detector_next = 16'sh7FFF;
    end else if (detector < -18'sd32768) begin
      detector_next = 16'sh8000;
    end else begin
      detector_next = detector[15:0];
    end
  end

  logic signed [15:0] phase_error;
  logic               e_valid;
  logic               e_pilot;

  always_ff @(posedge clk) begin
    if (strobe[5]) begin
      phase_error <= detector_next;
      e_pilot <= z_pilot;
      e_tracking <= z_tracking;
      e_first <= z_first;
      e_last <= z_last;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      e_valid <= 1'b0;
    end else if (strobe[5]) begin
      e_valid <= z_valid;
    end
  end

  assign e_strobe = strobe[6];

  // LOOP FILTER
  // The gain shifts take one step and the sums the next, as the loop has cycles to spare.
  logic signed [15:0] proportional;
  logic signed [23:0] scaled_error;
  logic signed [23:0] integral;
  logic signed [24:0] frequency_sum;
  logic signed [23:0] frequency_next;

  assign scaled_error = {phase_error, 8'd0};

  always_ff @(posedge clk) begin
    if (strobe[6]) begin
      proportional <= phase_error >>> kp;
      integral <= scaled_error >>> ki;
    end
  end

  always_comb begin
    frequency_sum = 25'(frequency) + 25'(integral);
    if (frequency_sum > 25'sd8388607) begin
      frequency_next = 24'sh7FFFFF;
    end else if (frequency_sum < -25'sd8388608) begin
      frequency_next = 24'sh800000;
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  // The tracking pass replays the 64 pilot symbols, so the phase steps back by 64 symbols of frequency
  // one cycle after the loop has taken the last training symbol.
  logic start_tracking;

  assign start_tracking = strobe[8] & e_valid & e_pilot & !e_tracking & e_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 16'd0;
      frequency <= 24'sd0;
    end else if (strobe[7] && e_valid) begin
      phase <= phase + frequency[23:8] + proportional;
      frequency <= frequency_next;
    end else if (start_tracking) begin
      phase <= phase - {frequency[17:8], 6'd0};
    end
  end

  // ERROR ROTATED BACK
  // e has 14 bits, so the rounded sum fits in 16 and its upper bits need not be waited for.
  logic signed [15:0] rotated_short_re;
  logic signed [15:0] rotated_short_im;

  assign rotated_short_re = rotated_re[15:0];
  assign rotated_short_im = rotated_im[15:0];

  always_ff @(posedge clk) begin
    if (strobe[7]) begin
      if (rotated_short_re > 16'sd8191) begin
        error_re <= 14'sh1FFF;
      end else if (rotated_short_re < -16'sd8192) begin
        error_re <= 14'sh2000;
      end else begin
        error_re <= rotated_short_re[13:0];
      end
      if (rotated_short_im > 16'sd8191) begin
        error_im <= 14'sh1FFF;
      end else if (rotated_short_im < -16'sd8192) begin
        error_im <= 14'sh2000;
      end else begin
        error_im <= rotated_short_im[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      error_valid <= 1'b0;
    end else if (strobe[7]) begin
      error_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe[7]) begin
      error_mu <= mu;
      error_leak <= leak;
    end
  end

endmodule
