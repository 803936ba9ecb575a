// Soft output: noise estimate, reciprocal, LLRs, erasures and the output FIFO.
module fse_soft_output #(
  parameter int DEPTH = 4    // output FIFO entries
) (
  input  logic               clk,            // core clock: FIFO and slot accounting
  input  logic               engine_clk,     // soft output clock: noise, reciprocal and LLR pipeline
  input  logic               core_reset,
  input  logic               clear,          // enable change: symbols in flight and erasures dropped
  input  logic               advance,        // engine step
  input  logic [4:0]         llr_shift,
  input  logic [15:0]        threshold,
  input  logic               slot_start,     // the engine takes up the next slot
  input  logic               overrun,        // the engine leaves the slot early
  input  logic               z_strobe,
  input  logic signed [15:0] z_re,
  input  logic signed [15:0] z_im,
  input  logic               z_data,
  input  logic               e_strobe,
  input  logic signed [13:0] e_re,
  input  logic signed [13:0] e_im,
  input  logic               e_tracking,
  input  logic               e_first,
  input  logic               e_last,
  input  logic               llr_ready,
  output logic               llr_valid,
  output logic [11:0]        llr_data,
  output logic               hold,           // the FIFO could not take the next pair
  output logic               active,         // the pipeline needs its clock
  output logic [15:0]        noise,
  output logic               mismatch        // pulse: noise above the threshold
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [10:0] DATA_SYMBOLS = 11'd960;

  logic engine_clear;

  assign engine_clear = core_reset | clear;

  // LLR AND ENERGY PRODUCTS
  // The LLRs (data pass) and the error energy (tracking pass) never meet, so they share two
  // multipliers: z.re and z.im by recip, or e.re and e.im squared. A tracking symbol is a pilot,
  // so z_data picks the operands in either product's first stage.
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [16:0] scale_re;
  logic signed [16:0] scale_im;
  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;
  logic [2:0]         power_stage;    // squares, sum, accumulate
  logic [1:0]         llr_stage;      // product, shift and clamp
  logic [15:0]        reciprocal;

  assign factor_re = z_data ? z_re : 16'(e_re);
  assign factor_im = z_data ? z_im : 16'(e_im);
  assign scale_re = z_data ? {1'b0, reciprocal} : 17'(e_re);
  assign scale_im = z_data ? {1'b0, reciprocal} : 17'(e_im);

  // The scale splits at bit 8, with the low half unsigned, and the first stage holds both halves.
  logic signed [24:0] low_re;
  logic signed [24:0] low_im;
  logic signed [24:0] high_re;
  logic signed [24:0] high_im;

  always_ff @(posedge engine_clk) begin
    low_re <= 25'(factor_re * $signed({1'b0, scale_re[7:0]}));
    low_im <= 25'(factor_im * $signed({1'b0, scale_im[7:0]}));
    high_re <= 25'(factor_re * $signed(scale_re[16:8]));
    high_im <= 25'(factor_im * $signed(scale_im[16:8]));
  end

  always_ff @(posedge engine_clk) begin
    if (advance && (llr_stage[0] || power_stage[0])) begin
      scaled_re <= (34'(high_re) <<< 8) + 34'(low_re);
      scaled_im <= (34'(high_im) <<< 8) + 34'(low_im);
    end
  end

  // NOISE ESTIMATE
  logic               power_first;
  logic               power_last;
  logic               power_tracking;
  logic [33:0]        energy;

  always_ff @(posedge engine_clk) begin
    if (engine_clear) begin
      power_stage <= '0;
    end else if (advance) begin
      power_stage <= {power_stage[1:0], e_strobe & e_tracking};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (advance && e_strobe) begin
      power_first <= e_first;
      power_last <= e_last;
      power_tracking <= e_tracking;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (advance && power_stage[1]) begin
      if (power_first) begin
        energy <= 34'(scaled_re) + 34'(scaled_im);
      end else begin
        energy <= energy + 34'(scaled_re) + 34'(scaled_im);
      end
    end
  end

  logic [21:0] energy_scaled;
  logic        noise_strobe;

  assign energy_scaled = energy[33:12];

  always_ff @(posedge engine_clk) begin
    if (core_reset) begin
      noise <= 16'd0;
    end else if (advance && power_stage[2] && power_last) begin
      if (energy_scaled > 22'd65535) begin
        noise <= 16'd65535;
      end else if (energy_scaled == 22'd0) begin
        noise <= 16'd1;
      end else begin
        noise <= energy_scaled[15:0];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_clear) begin
      noise_strobe <= 1'b0;
    end else if (advance) begin
      noise_strobe <= power_stage[2] & power_last & power_tracking;
    end
  end

  assign mismatch = advance & noise_strobe & (noise > threshold);

  // RECIPROCAL
  // recip = min(65535, floor(2^24 / noise)). Below 257 the quotient is 65536 or more; above, the
  // quotient has 16 bits and the remainder starts at 2^24 / 2^16 = 256.
  logic        dividing;
  logic        reciprocal_ready;
  logic [4:0]  divide_count;
  logic [16:0] remainder;
  logic [14:0] quotient;
  logic [17:0] remainder_doubled;
  logic [17:0] remainder_less;

  assign remainder_doubled = {remainder, 1'b0};
  assign remainder_less = remainder_doubled - {2'b00, noise};

  always_ff @(posedge engine_clk) begin
    if (engine_clear) begin
      dividing <= 1'b0;
      reciprocal_ready <= 1'b0;
    end else if (advance) begin
      if (noise_strobe) begin
        dividing <= (noise > 16'd256);
        reciprocal_ready <= (noise <= 16'd256);
      end else if (dividing && divide_count == 5'd1) begin
        dividing <= 1'b0;
        reciprocal_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (advance) begin
      if (noise_strobe) begin
        divide_count <= 5'd16;
        remainder <= 17'd256;
        quotient <= 15'd0;
      end else if (dividing) begin
        divide_count <= divide_count - 5'd1;
        if (remainder_less[17]) begin
          remainder <= remainder_doubled[16:0];
          quotient <= {quotient[13:0], 1'b0};
        end else begin
          remainder <= remainder_less[16:0];
          quotient <= {quotient[13:0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (core_reset) begin
      reciprocal <= 16'd65535;
    end else if (advance) begin
      if (noise_strobe && noise <= 16'd256) begin
        reciprocal <= 16'd65535;
      end else if (dividing && divide_count == 5'd1) begin
        reciprocal <= {quotient, !remainder_less[17]};
      end
    end
  end

  // LLRS
  always_ff @(posedge engine_clk) begin
    if (engine_clear) begin
      llr_stage <= '0;
    end else if (advance) begin
      llr_stage <= {llr_stage[0], z_strobe & z_data};
    end
  end

  logic signed [33:0] shifted_re;
  logic signed [33:0] shifted_im;
  logic signed [5:0]  llr_i;
  logic signed [5:0]  llr_q;

  always_comb begin
    shifted_re = scaled_re >>> llr_shift;
    shifted_im = scaled_im >>> llr_shift;
    if (shifted_re > 34'sd31) begin
      llr_i = 6'sd31;
    end else if (shifted_re < -34'sd31) begin
      llr_i = -6'sd31;
    end else begin
      llr_i = shifted_re[5:0];
    end
    if (shifted_im > 34'sd31) begin
      llr_q = 6'sd31;
    end else if (shifted_im < -34'sd31) begin
      llr_q = -6'sd31;
    end else begin
      llr_q = shifted_im[5:0];
    end
  end

  // SLOT ACCOUNTING
  // After an overrun the pairs of the slot that never entered the FIFO follow as erasures, ahead of
  // every pair of the next slot. While erasures are owed the engine holds, so every slot of a long
  // llr_ready stall overruns and adds 960. The count has 64 bits and never wraps: at the fastest
  // legal sample spacing (a slot every 8,192 clk cycles at 140 MHz) it would take over 30,000
  // years of stall to fill it.
  localparam int ERASURE_WIDTH = 64;
  logic [COUNT_WIDTH-1:0] count;
  logic        discard;
  logic [10:0] pushed;
  logic [ERASURE_WIDTH-1:0] erasures;
  logic        push_pair;
  logic        push_erasure;
  logic        pop;
  logic        room;
  logic [10:0] pushed_next;
  logic [ERASURE_WIDTH-1:0] erasures_next;

  assign pop = llr_valid & llr_ready;
  assign push_pair = advance & llr_stage[1] & !discard;
  assign room = (count != COUNT_WIDTH'(DEPTH));
  assign push_erasure = (erasures != '0) & !push_pair & room;
  assign pushed_next = slot_start ? 11'd0 : pushed + 11'(push_pair);

  always_comb begin
    erasures_next = erasures - ERASURE_WIDTH'(push_erasure);
    if (overrun) begin
      erasures_next = erasures_next + ERASURE_WIDTH'(DATA_SYMBOLS - pushed_next);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_clear) begin
      discard <= 1'b0;
      pushed <= 11'd0;
      erasures <= '0;
    end else begin
      pushed <= pushed_next;
      erasures <= erasures_next;
      if (overrun) begin
        discard <= 1'b1;
      end else if (slot_start) begin
        discard <= 1'b0;
      end
    end
  end

  // OUTPUT FIFO
  // Entry 0 drives llr_data, so the port holds its pair until it is taken.
  logic [11:0]            entry [DEPTH];
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   push;
  logic [11:0]            push_value;

  assign push = push_pair | push_erasure;
  assign push_value = push_pair ? {llr_i, llr_q} : 12'd0;
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
      llr_valid <= 1'b0;
    end else begin
      count <= count_next;
      llr_valid <= (count_next != '0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && count == COUNT_WIDTH'(i + 1)) begin
          entry[i] <= push_value;
        end else if (i < DEPTH - 1) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end else if (push && count == COUNT_WIDTH'(i)) begin
        entry[i] <= push_value;
      end
    end
  end

  assign llr_data = entry[0];

  // ENGINE HOLD
  // Taken from registers and this cycle's engine push only, so that llr_ready does not reach the
  // sequencer. A pop in this cycle frees its entry one cycle later.
  assign hold = ((count + COUNT_WIDTH'(push_pair)) >= COUNT_WIDTH'(DEPTH)) | (erasures != '0);
  assign active = z_strobe | e_strobe | (|llr_stage) | (|power_stage) | noise_strobe | dividing;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push_pair && count == COUNT_WIDTH'(DEPTH) && !pop));
      assert (!(advance && llr_stage[1] && !reciprocal_ready));
    end
  end

endmodule
