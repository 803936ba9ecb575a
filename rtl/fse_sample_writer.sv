// Sample writer pairing input samples into slot buffer words.
module fse_sample_writer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        enable,        // engine enabled
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  output logic        wr_req,
  output logic        wr_half,
  output logic [9:0]  wr_word,
  output logic [47:0] wr_data,
  input  logic        wr_ack,
  output logic [15:0] wr_slot,       // slot of the last word written
  output logic [10:0] wr_count       // words of wr_slot written, 0 to 1024
);

  logic        take;
  logic        take_even;
  logic        take_odd;
  logic        sample_odd;           // next sample is the odd one of a word
  logic [9:0]  word_index;           // word being formed
  logic        word_half;            // half of the word being formed
  logic [23:0] even_sample;
  logic        even_enable;
  logic        even_clk;
  logic        word_enable;
  logic        word_clk;

  assign take      = smp_valid && enable;
  assign take_even = take && !sample_odd;
  assign take_odd  = take && sample_odd;

  // PAIRING
  // A cleared enable drops the held word and the counts, so the next enable
  // starts again at sample 0 of slot 0.
  always_ff @(posedge clk) begin
    if (core_reset || !enable) begin
      sample_odd <= 1'b0;
      word_index <= 10'd0;
      word_half  <= 1'b0;
      wr_req     <= 1'b0;
      wr_word    <= 10'd0;
      wr_half    <= 1'b0;
    end else begin
      if (take) begin
        sample_odd <= !sample_odd;
      end
      if (take_odd) begin
        word_index <= word_index + 10'd1;
        if (word_index == 10'd1023) begin
          word_half <= !word_half;
        end
        wr_req  <= 1'b1;
        wr_word <= word_index;
        wr_half <= word_half;
      end else if (wr_ack) begin
        wr_req <= 1'b0;
      end
    end
  end

  // WORD DATA
  // Each gate is the load enable of its register.
  assign even_enable = take_even || core_reset;
  assign word_enable = take_odd || core_reset;

  fse_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  fse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sample <= smp_data;
  end

  always_ff @(posedge word_clk) begin
    wr_data <= {even_sample, smp_data};
  end

  // WRITTEN COUNT
  always_ff @(posedge clk) begin
    if (core_reset || !enable) begin
      wr_slot  <= 16'd0;
      wr_count <= 11'd0;
    end else if (wr_ack) begin
      if (wr_count == 11'd1024) begin
        wr_slot  <= wr_slot + 16'd1;
        wr_count <= 11'd1;
      end else begin
        wr_count <= wr_count + 11'd1;
      end
    end
  end

  // CHECKS
  // Samples at least four cycles apart leave a word eight cycles to be written.
  always_ff @(posedge clk) begin
    if (!core_reset && enable) begin
      assert (!(take_odd && wr_req && !wr_ack));
    end
  end

endmodule
