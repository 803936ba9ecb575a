// Engine sequencer: slot start, passes and windows, read issue, advance enable, overrun, configuration and status.
module fse_sequencer #(
  parameter int N = 16,
  parameter int READ_LEAD = 3          // engine steps from a read issue to its word on rd_data
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic [165:0]           staged_config,
  input  logic                   staged_valid,
  input  logic [15:0]            wr_slot,
  input  logic [10:0]            wr_count,
  input  logic                   output_hold,      // the FIFO could not take the next pair
  input  logic [15:0]            noise,
  input  logic                   mismatch,
  input  logic signed [23:0]     frequency,
  output logic                   advance,          // registered: the engine steps in this cycle
  output logic                   engine_clear,     // the enable has changed
  output logic                   rd_en,
  output logic                   rd_half,
  output logic [9:0]             rd_word,
  output logic                   rd_zero,
  output logic [$clog2(N)-1:0]   lane_cycle,       // window cycle at the filter lanes
  output logic                   lane_take_register,
  output logic                   lane_load_register,
  output logic                   lane_valid,       // window tags at the lanes
  output logic                   lane_pilot,
  output logic                   lane_tracking,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [1:0]             lane_reference,
  output logic                   slot_start,       // first step of a slot
  output logic                   overrun,          // pulse: the writer has started the slot after next
  output logic                   enable,           // active configuration
  output logic [3:0]             mu,
  output logic [3:0]             leak,
  output logic [3:0]             kp,
  output logic [3:0]             ki,
  output logic [4:0]             llr_shift,
  output logic [15:0]            threshold,
  output logic [72:0]            status_snapshot,
  output logic                   status_send
);

  localparam int HALF = N / 2;
  localparam int CYCLE_WIDTH = $clog2(N);
  localparam logic [CYCLE_WIDTH-1:0] LAST_CYCLE = CYCLE_WIDTH'(N - 1);
  localparam logic signed [11:0] FIRST_WORD = -12'(HALF);
  localparam logic signed [11:0] NEXT_WINDOW = 12'(N - 2);     // back from cycle N-1 to word 1
  localparam logic signed [11:0] SAME_WINDOW = 12'(N - 1);     // back from cycle N-1 to word 0

  localparam logic [1:0] MODE_IDLE = 2'd0;   // disabled
  localparam logic [1:0] MODE_WAIT = 2'd1;   // at a slot start, waiting for the writer
  localparam logic [1:0] MODE_RUN = 2'd2;

  localparam logic [2:0] KIND_TRAINING = 3'd0;
  localparam logic [2:0] KIND_TRAINING_FLUSH = 3'd1;
  localparam logic [2:0] KIND_TRACKING = 3'd2;
  localparam logic [2:0] KIND_TRACKING_FLUSH = 3'd3;
  localparam logic [2:0] KIND_RECIPROCAL = 3'd4;
  localparam logic [2:0] KIND_DATA = 3'd5;
  localparam logic [2:0] KIND_DATA_FLUSH = 3'd6;
  localparam logic [2:0] KIND_OVERRUN_FLUSH = 3'd7;

  localparam logic [9:0] LAST_PILOT = 10'd63;
  localparam logic [9:0] FIRST_DATA = 10'd64;
  localparam logic [9:0] LAST_DATA = 10'd1023;

  localparam logic [165:0] DEFAULT_CONFIG = {128'd0, 16'h4000, 5'd18, 4'd6, 4'd1, 4'd12, 4'd6, 1'b0};

  // ACTIVE CONFIGURATION
  logic [165:0] active;
  logic [127:0] pilot;

  assign enable = active[0];
  assign mu = active[4:1];
  assign leak = active[8:5];
  assign kp = active[12:9];
  assign ki = active[16:13];
  assign llr_shift = active[21:17];
  assign threshold = active[37:22];
  assign pilot = active[165:38];

  // POSITION
  // The position names the step that the engine executes in its next advancing cycle.
  logic [1:0]              mode;
  logic [2:0]              kind;
  logic [9:0]              symbol;
  logic [CYCLE_WIDTH-1:0]  cycle;
  logic signed [11:0]      word;            // word of this cycle, relative to the slot
  logic                    flush_reads;     // the flush follows a symbol window
  logic [15:0]             engine_slot;
  logic                    first_slot;      // first slot after the enable
  logic                    overrun_pending;

  logic symbol_window;
  logic flush_window;
  logic jump;
  logic reads;
  logic window_end;

  assign symbol_window = (kind == KIND_TRAINING) | (kind == KIND_TRACKING) | (kind == KIND_DATA);
  assign flush_window = (kind == KIND_TRAINING_FLUSH) | (kind == KIND_TRACKING_FLUSH) | (kind == KIND_DATA_FLUSH) | (kind == KIND_OVERRUN_FLUSH);
  assign jump = ((kind == KIND_TRAINING) | (kind == KIND_TRACKING)) & (symbol == 10'd0);
  assign window_end = (cycle == LAST_CYCLE);
  assign reads = symbol_window ? ((cycle != '0) | jump) : (flush_window & flush_reads & (cycle != '0) & !window_end);

  // SUCCESSOR
  logic [2:0]             step_kind;
  logic [9:0]             step_symbol;
  logic [CYCLE_WIDTH-1:0] step_cycle;
  logic signed [11:0]     step_word;
  logic                   step_flush_reads;
  logic                   slot_end;

  always_comb begin
    step_kind = kind;
    step_symbol = symbol;
    step_cycle = cycle + CYCLE_WIDTH'(1);
    step_word = word + 12'sd1;
    step_flush_reads = flush_reads;
    slot_end = 1'b0;
    if (window_end) begin
      step_cycle = '0;
      if (overrun_pending && symbol_window) begin
        step_kind = KIND_OVERRUN_FLUSH;
        step_word = word - NEXT_WINDOW;
        step_flush_reads = 1'b1;
      end else if (overrun_pending && kind != KIND_DATA_FLUSH && kind != KIND_OVERRUN_FLUSH) begin
        slot_end = 1'b1;
      end else begin
        case (kind)
          KIND_TRAINING: begin
            step_word = word - NEXT_WINDOW;
            if (symbol == LAST_PILOT) begin
              step_kind = KIND_TRAINING_FLUSH;
              step_flush_reads = 1'b1;
            end else begin
              step_symbol = symbol + 10'd1;
            end
          end
          KIND_TRAINING_FLUSH: begin
            step_kind = KIND_TRACKING;
            step_symbol = 10'd0;
            step_word = FIRST_WORD;
          end
          KIND_TRACKING: begin
            step_word = word - NEXT_WINDOW;
            if (symbol == LAST_PILOT) begin
              step_kind = KIND_TRACKING_FLUSH;
              step_flush_reads = 1'b1;
            end else begin
              step_symbol = symbol + 10'd1;
            end
          end
          KIND_TRACKING_FLUSH: begin
            step_kind = KIND_RECIPROCAL;
            step_word = word - SAME_WINDOW;
            step_flush_reads = 1'b0;
          end
          KIND_RECIPROCAL: begin
            step_kind = KIND_DATA;
            step_symbol = FIRST_DATA;
            step_word = word - SAME_WINDOW;
          end
          KIND_DATA: begin
            step_word = word - NEXT_WINDOW;
            if (symbol == LAST_DATA) begin
              step_kind = KIND_DATA_FLUSH;
              step_flush_reads = 1'b1;
            end else begin
              step_symbol = symbol + 10'd1;
            end
          end
          default: begin
            slot_end = 1'b1;
          end
        endcase
      end
      if (slot_end) begin
        step_kind = KIND_TRAINING;
        step_symbol = 10'd0;
        step_word = FIRST_WORD;
        step_flush_reads = 1'b0;
      end
    end
  end

  // SLOT START AND OVERRUN RULES
  logic [15:0] slot_difference;
  logic        writer_ready;
  logic        writer_ahead;

  assign slot_difference = wr_slot - engine_slot;
  assign writer_ready = ((slot_difference == 16'd1) & (wr_count >= 11'(HALF))) | writer_ahead;
  assign writer_ahead = (slot_difference[15:1] != 15'd0);

  assign slot_start = advance & (kind == KIND_TRAINING) & (symbol == 10'd0) & (cycle == '0);
  assign overrun = (mode == MODE_RUN) & writer_ahead & !overrun_pending;

  // CONFIGURATION APPLY
  // A staged set applies at once while the engine is idle or when it clears the enable, else at the
  // next slot start.
  logic staged_pending;
  logic set_pending;
  logic idle;
  logic apply;
  logic switch_on;
  logic switch_off;

  assign set_pending = staged_pending | staged_valid;
  assign idle = (mode == MODE_IDLE) | ((mode == MODE_WAIT) & first_slot);
  assign apply = set_pending & (idle | !staged_config[0] | slot_start);
  assign switch_on = apply & staged_config[0] & !active[0];
  assign switch_off = apply & !staged_config[0] & active[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= DEFAULT_CONFIG;
      staged_pending <= 1'b0;
    end else begin
      if (apply) begin
        active <= staged_config;
      end
      staged_pending <= set_pending & !apply;
    end
  end

  // NEXT STATE
  logic [1:0]             mode_next;
  logic [2:0]             kind_next;
  logic [9:0]             symbol_next;
  logic [CYCLE_WIDTH-1:0] cycle_next;
  logic signed [11:0]     word_next;
  logic                   flush_reads_next;
  logic [15:0]            engine_slot_next;
  logic                   first_slot_next;
  logic                   overrun_pending_next;
  logic                   advance_next;

  always_comb begin
    mode_next = mode;
    kind_next = kind;
    symbol_next = symbol;
    cycle_next = cycle;
    word_next = word;
    flush_reads_next = flush_reads;
    engine_slot_next = engine_slot;
    first_slot_next = first_slot;
    overrun_pending_next = overrun_pending | overrun;
    if (advance) begin
      kind_next = step_kind;
      symbol_next = step_symbol;
      cycle_next = step_cycle;
      word_next = step_word;
      flush_reads_next = step_flush_reads;
      if (slot_end) begin
        mode_next = MODE_WAIT;
        engine_slot_next = engine_slot + 16'd1;
        first_slot_next = 1'b0;
        overrun_pending_next = 1'b0;
      end
    end
    if (mode == MODE_WAIT && writer_ready) begin
      mode_next = MODE_RUN;
    end
    if (switch_off) begin
      mode_next = MODE_IDLE;
    end
    if (switch_on) begin
      mode_next = MODE_WAIT;
      kind_next = KIND_TRAINING;
      symbol_next = 10'd0;
      cycle_next = '0;
      word_next = FIRST_WORD;
      flush_reads_next = 1'b0;
      engine_slot_next = 16'd0;
      first_slot_next = 1'b1;
      overrun_pending_next = 1'b0;
    end
  end

  // The FIFO holds the engine only in the data pass, and never while an overrun winds the slot up.
  logic data_position_next;

  assign data_position_next = (kind_next == KIND_DATA) | (kind_next == KIND_DATA_FLUSH);
  assign advance_next = (mode_next == MODE_RUN) & !(output_hold & data_position_next & !overrun_pending_next);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode <= MODE_IDLE;
      kind <= KIND_TRAINING;
      symbol <= 10'd0;
      cycle <= '0;
      word <= FIRST_WORD;
      flush_reads <= 1'b0;
      engine_slot <= 16'd0;
      first_slot <= 1'b1;
      overrun_pending <= 1'b0;
      advance <= 1'b0;
    end else begin
      mode <= mode_next;
      kind <= kind_next;
      symbol <= symbol_next;
      cycle <= cycle_next;
      word <= word_next;
      flush_reads <= flush_reads_next;
      engine_slot <= engine_slot_next;
      first_slot <= first_slot_next;
      overrun_pending <= overrun_pending_next;
      advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_clear <= 1'b0;
    end else begin
      engine_clear <= switch_on | switch_off;
    end
  end

  // READ ISSUE
  // The read of the next position is registered, since the macro pins follow rd_* directly.
  logic symbol_window_next;
  logic flush_window_next;
  logic jump_next;
  logic reads_next;

  assign symbol_window_next = (kind_next == KIND_TRAINING) | (kind_next == KIND_TRACKING) | (kind_next == KIND_DATA);
  assign flush_window_next = (kind_next == KIND_TRAINING_FLUSH) | (kind_next == KIND_TRACKING_FLUSH) | (kind_next == KIND_DATA_FLUSH) | (kind_next == KIND_OVERRUN_FLUSH);
  assign jump_next = ((kind_next == KIND_TRAINING) | (kind_next == KIND_TRACKING)) & (symbol_next == 10'd0);
  assign reads_next = symbol_window_next ? ((cycle_next != '0) | jump_next) : (flush_window_next & flush_reads_next & (cycle_next != '0) & (cycle_next != LAST_CYCLE));

  // Reset gives the read of the reset position, the first word of slot 0, which lies before the slot.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rd_en <= 1'b1;
      rd_zero <= 1'b1;
      rd_half <= 1'b1;
      rd_word <= FIRST_WORD[9:0];
    end else begin
      rd_en <= reads_next;
      rd_zero <= first_slot_next & word_next[11];
      rd_half <= engine_slot_next[0] ^ (word_next[11] | word_next[10]);
      rd_word <= word_next[9:0];
    end
  end

  // WINDOW CONTROL TO THE LANES
  // The lanes see each position READ_LEAD steps after its read, together with the word.
  logic [CYCLE_WIDTH-1:0] control_cycle [READ_LEAD];
  logic                   control_take [READ_LEAD];
  logic                   control_load [READ_LEAD];
  logic                   control_valid [READ_LEAD];
  logic                   control_pilot [READ_LEAD];
  logic                   control_tracking [READ_LEAD];
  logic                   control_first [READ_LEAD];
  logic                   control_last [READ_LEAD];
  logic [1:0]             control_reference [READ_LEAD];

  logic       pilot_window;
  logic       first_symbol;
  logic       last_symbol;
  logic [1:0] reference;

  assign pilot_window = (kind == KIND_TRAINING) | (kind == KIND_TRACKING);
  assign first_symbol = pilot_window ? (symbol == 10'd0) : (symbol == FIRST_DATA);
  assign last_symbol = pilot_window ? (symbol == LAST_PILOT) : (symbol == LAST_DATA);
  assign reference = {pilot[{symbol[5:0], 1'b1}], pilot[{symbol[5:0], 1'b0}]};

  always_ff @(posedge clk) begin
    if (core_reset || engine_clear) begin
      for (int i = 0; i < READ_LEAD; i++) begin
        control_cycle[i] <= '0;
        control_take[i] <= 1'b0;
        control_load[i] <= 1'b0;
        control_valid[i] <= 1'b0;
      end
    end else if (advance) begin
      control_cycle[0] <= cycle;
      control_take[0] <= (cycle == '0) & !reads;
      control_load[0] <= symbol_window & (cycle == CYCLE_WIDTH'(1));
      control_valid[0] <= symbol_window;
      for (int i = 1; i < READ_LEAD; i++) begin
        control_cycle[i] <= control_cycle[i - 1];
        control_take[i] <= control_take[i - 1];
        control_load[i] <= control_load[i - 1];
        control_valid[i] <= control_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      control_pilot[0] <= pilot_window;
      control_tracking[0] <= (kind == KIND_TRACKING);
      control_first[0] <= first_symbol;
      control_last[0] <= last_symbol;
      control_reference[0] <= reference;
      for (int i = 1; i < READ_LEAD; i++) begin
        control_pilot[i] <= control_pilot[i - 1];
        control_tracking[i] <= control_tracking[i - 1];
        control_first[i] <= control_first[i - 1];
        control_last[i] <= control_last[i - 1];
        control_reference[i] <= control_reference[i - 1];
      end
    end
  end

  assign lane_cycle = control_cycle[READ_LEAD - 1];
  assign lane_take_register = control_take[READ_LEAD - 1];
  assign lane_load_register = control_load[READ_LEAD - 1];
  assign lane_valid = control_valid[READ_LEAD - 1];
  assign lane_pilot = control_pilot[READ_LEAD - 1];
  assign lane_tracking = control_tracking[READ_LEAD - 1];
  assign lane_first = control_first[READ_LEAD - 1];
  assign lane_last = control_last[READ_LEAD - 1];
  assign lane_reference = control_reference[READ_LEAD - 1];

  // STATUS
  logic [15:0] slot_count;
  logic [7:0]  overrun_count;
  logic [7:0]  mismatch_count;
  logic        slot_completed;

  assign slot_completed = advance & slot_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_count <= 16'd0;
      overrun_count <= 8'd0;
      mismatch_count <= 8'd0;
      status_send <= 1'b0;
    end else begin
      if (slot_completed) begin
        slot_count <= slot_count + 16'd1;
      end
      if (slot_completed && overrun_pending && overrun_count != 8'd255) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (mismatch && mismatch_count != 8'd255) begin
        mismatch_count <= mismatch_count + 8'd1;
      end
      status_send <= slot_completed | apply;
    end
  end

  assign status_snapshot = {enable, frequency, noise, mismatch_count, overrun_count, slot_count};

  // POSITION CHECKS
  // The registered read matches the position, and the word follows from symbol and cycle.
  logic signed [11:0] expected_word;

  assign expected_word = 12'(symbol) - 12'(HALF) + 12'(cycle) + (symbol_window ? 12'sd0 : 12'sd1);

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (word == expected_word);
      assert (rd_en == reads);
      assert (rd_word == word[9:0]);
      assert (rd_zero == (first_slot & word[11]));
      assert (rd_half == (engine_slot[0] ^ (word[11] | word[10])));
      assert (!pilot_window || symbol <= LAST_PILOT);
      assert (kind != KIND_DATA || symbol >= FIRST_DATA);
      assert (!(kind == KIND_TRAINING_FLUSH || kind == KIND_TRACKING_FLUSH || kind == KIND_RECIPROCAL) || symbol == LAST_PILOT);
      assert (kind != KIND_DATA_FLUSH || symbol == LAST_DATA);
      assert (!(mode == MODE_WAIT || mode == MODE_IDLE) || !advance);
      assert (mode != MODE_WAIT || (kind == KIND_TRAINING && symbol == 10'd0 && cycle == '0));
      assert (mode != 2'd3);
    end
  end

  // Cycle counts past N-1 exist only when N is not a power of two.
  if ((1 << CYCLE_WIDTH) != N) begin : g_cycle_check
    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (cycle <= LAST_CYCLE);
      end
    end
  end

  // READ SPACING RULE
  // No macro is read in two consecutive cycles, so every read word holds for its two-cycle capture.
  logic       read_issued;
  logic [2:0] read_macro;
  logic       previous_issued;
  logic [2:0] previous_macro;

  assign read_issued = advance & rd_en & !rd_zero;
  assign read_macro = {rd_half, rd_word[1:0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous_issued <= 1'b0;
    end else begin
      previous_issued <= read_issued;
    end
    previous_macro <= read_macro;
  end

  always_ff @(posedge clk) begin
    if (!core_reset && read_issued && previous_issued) begin
      assert (read_macro != previous_macro);
    end
  end

endmodule
