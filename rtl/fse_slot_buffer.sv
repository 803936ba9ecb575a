// Slot buffer of eight SRAM macros with port arbitration, read capture and holding queue.
module fse_slot_buffer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_mode,
  input  logic        wr_req,
  input  logic        wr_half,
  input  logic [9:0]  wr_word,
  input  logic [47:0] wr_data,
  output logic        wr_ack,
  input  logic        rd_en,
  input  logic        rd_half,
  input  logic [9:0]  rd_word,
  input  logic        rd_zero,      // deliver zero, read no macro
  input  logic        advance,
  output logic [47:0] rd_data
);

  localparam int MACROS = 8;

  logic              read_issue;    // a macro is read at the edge ending this cycle
  logic              zero_issue;
  logic [2:0]        read_macro;
  logic [2:0]        write_macro;
  logic              last_read;
  logic [2:0]        last_read_macro;
  logic              write_blocked;
  logic [MACROS-1:0] macro_select;
  logic [MACROS-1:0] macro_write;
  logic [7:0]        macro_address [MACROS];
  logic [47:0]       macro_data [MACROS];

  // ARBITRATION
  // The reader always has the port. The writer keeps off a macro in the cycle of
  // its read and in the cycle after, so the read word stays on the macro output
  // until its capture.
  assign read_issue  = rd_en && advance && !rd_zero;
  assign zero_issue  = rd_en && advance && rd_zero;
  assign read_macro  = {rd_half, rd_word[1:0]};
  assign write_macro = {wr_half, wr_word[1:0]};

  assign write_blocked = (read_issue && read_macro == write_macro)
                      || (last_read && last_read_macro == write_macro);
  assign wr_ack        = wr_req && !write_blocked && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_read       <= 1'b0;
      last_read_macro <= 3'd0;
    end else begin
      last_read       <= read_issue;
      last_read_macro <= read_macro;
    end
  end

  // MACROS
  for (genvar k = 0; k < MACROS; k++) begin : g_sram
    assign macro_select[k]  = (read_issue && read_macro == 3'(k)) || (wr_ack && write_macro == 3'(k));
    assign macro_write[k]   = !(read_issue && read_macro == 3'(k));
    assign macro_address[k] = (read_issue && read_macro == 3'(k)) ? rd_word[9:2] : wr_word[9:2];

    fse_sram u_sram (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .select     (macro_select[k]),
      .write      (macro_write[k]),
      .address    (macro_address[k]),
      .write_data (wr_data),
      .read_data  (macro_data[k])
    );
  end

  // READ PIPELINE
  // Cycle-timed: a read at the edge ending cycle t is captured at edge t+3,
  // whether or not the engine advances in between.
  logic        issued1;
  logic        zero1;
  logic [2:0]  macro1;
  logic        issued2;
  logic        zero2;
  logic [2:0]  macro2;
  logic [MACROS-1:0] select2;        // one-hot macro2 on a read, else zero, one register at each macro

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued1 <= 1'b0;
      issued2 <= 1'b0;
    end else begin
      issued1 <= read_issue || zero_issue;
      issued2 <= issued1;
    end
  end

  always_ff @(posedge clk) begin
    zero1  <= zero_issue;
    macro1 <= read_macro;
    zero2  <= zero1;
    macro2 <= macro1;
  end

  // READ SELECT
  // Each macro has its own select bit, next to its channel, since a binary select drove 384 mux
  // inputs spread over the column.
  always_ff @(posedge clk) begin
    select2 <= (issued1 && !zero1) ? MACROS'(1) << macro1 : '0;
  end

  // CAPTURE
  // Multicycle path of two cycles from the macro clock pins: the macro output is
  // stable from about 5.4 ns after the read edge until after the next edge but one.
  // Each pair captures its own word at its channel mouth, so no select path crosses the column.
  // The word goes across to the engine from these registers, picked by the pair register.
  logic [MACROS/2-1:0] capture_pair;             // one-hot pair of the captured word
  logic                capture_zero;
  logic [47:0]         capture_word;
  logic                capture_full;             // a captured word not yet delivered
  logic [47:0]         pair_word [MACROS/2];

  for (genvar p = 0; p < MACROS / 2; p++) begin : g_pair
    logic [47:0] capture;            // pair p holds macros p and p + 4

    always_ff @(posedge clk) begin
      if (select2[p] || select2[p + MACROS / 2]) begin
        capture <= select2[p] ? macro_data[p] : macro_data[p + MACROS / 2];
      end
    end

    assign pair_word[p] = {48{capture_pair[p]}} & capture;
  end

  always_ff @(posedge clk) begin
    if (issued2 && !zero2) begin
      capture_pair <= (MACROS / 2)'(1) << macro2[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (issued2) begin
      capture_zero <= zero2;
    end
  end

  assign capture_word = capture_zero ? 48'h0 : (pair_word[0] | pair_word[1]) | (pair_word[2] | pair_word[3]);

  // DELIVERY STEPS
  // Step-timed: a token moves only when the engine advances and is delivered in
  // the third step after its read.
  logic       token1;
  logic       token2;
  logic       token3;
  logic       deliver;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      token1 <= 1'b0;
      token2 <= 1'b0;
      token3 <= 1'b0;
    end else if (advance) begin
      token1 <= read_issue || zero_issue;
      token2 <= token1;
      token3 <= token2;
    end
  end

  assign deliver = advance && token3;

  // HOLDING QUEUE
  // A word captured ahead of its step, because the engine stalled after the read,
  // waits here. At most three words are pending: capture and two queue entries.
  logic [47:0] queue0;               // oldest
  logic [47:0] queue1;
  logic [1:0]  queue_count;
  logic        from_queue;
  logic        move;                 // capture must make room for a new word

  assign from_queue = queue_count != 2'd0;
  assign move       = capture_full && issued2 && !(deliver && !from_queue);
  assign rd_data    = from_queue ? queue0 : capture_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_full <= 1'b0;
      queue_count  <= 2'd0;
    end else begin
      if (issued2) begin
        capture_full <= 1'b1;
      end else if (deliver && !from_queue) begin
        capture_full <= 1'b0;
      end
      queue_count <= queue_count + 2'(move) - 2'(deliver && from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (deliver && from_queue) begin
      queue0 <= (move && queue_count == 2'd1) ? capture_word : queue1;
      if (move) begin
        queue1 <= capture_word;
      end
    end else if (move) begin
      if (queue_count == 2'd0) begin
        queue0 <= capture_word;
      end else begin
        queue1 <= capture_word;
      end
    end
  end

  // CHECKS
  // The word of each capture, for the check one cycle later
  logic        check_valid;
  logic [47:0] check_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issued2 && !zero2;
    end
  end

  always_ff @(posedge clk) begin
    check_word <= macro_data[macro2];
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(move && !(deliver && from_queue) && queue_count == 2'd2));
      assert (!(deliver && !from_queue && !capture_full));
      assert (!(read_issue && last_read && read_macro == last_read_macro));
      assert (select2 == ((issued2 && !zero2) ? MACROS'(1) << macro2 : '0));
      assert (!check_valid || capture_word == check_word);
    end
  end

endmodule
