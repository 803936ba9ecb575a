`timescale 1ns/1ps

module fse_tb;

  localparam int SLOT_SAMPLES = 2048;
  localparam int SLOT_PAIRS = 960;
  localparam int SLOT_CYCLES_GOAL = 22700;
  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] MU = 7'h01;
  localparam logic [6:0] LEAK = 7'h02;
  localparam logic [6:0] KP = 7'h03;
  localparam logic [6:0] KI = 7'h04;
  localparam logic [6:0] LLR_SHIFT = 7'h05;
  localparam logic [6:0] COMMIT = 7'h20;
  localparam logic [6:0] FLAGS = 7'h21;
  localparam logic [6:0] SLOT_COUNT = 7'h30;
  localparam int RING_WAIT = 16;              // ring edges before a frame must be back
  localparam int RING_DELAY = 4;              // node delay, sampled at n, sampled downstream at n+4

  typedef struct packed {
    int enabled;
    int slot_count;
    int overrun_count;
    int mismatch_count;
    int noise;
    int frequency;
  } status_t;

  typedef struct {
    int slot;
    logic [6:0] address;
    logic [7:0] data;
  } config_write_t;

  typedef struct {
    int length;
    logic [7:0] bytes [8];
  } ring_frame_t;

  // PLUSARGS
  string test_name = "";
  int seed = 1;
  real clk_period = 7.14;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Started off the core grid by a fraction of no simple ratio, so the phase keeps moving.
  initial begin
    #13.7291;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [23:0]  smp_data = '0;
  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic [11:0]  llr_data;
  logic         tbus_in_valid;
  logic [127:0] tbus_in_data;
  logic         tbus_out_valid;
  logic [127:0] tbus_out_data;
  logic         ring_in_strobe = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_strobe;
  logic [7:0]   ring_out_data;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_out;

  // Only make bench-long-stall defines FSE_TB_TAPS. The sign-off bench is built without it,
  // because the netlists have no parameter.
`ifdef FSE_TB_TAPS
  localparam int TAPS_OVERRIDE = `FSE_TB_TAPS;

  fse #(.TAPS(`FSE_TB_TAPS)) dut (
`else
  localparam int TAPS_OVERRIDE = 0;         // the RTL's own, which the vectors are made for

  fse dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .tbus_in_valid   (tbus_in_valid),
    .tbus_in_data    (tbus_in_data),
    .tbus_out_valid  (tbus_out_valid),
    .tbus_out_data   (tbus_out_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_in_data    (ring_in_data),
    .ring_out_strobe (ring_out_strobe),
    .ring_out_data   (ring_out_data),
    .scan_mode       (scan_mode),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // RESULT BOOKKEEPING
  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (reported < 40) begin
      reported = reported + 1;
      $display("ERROR at %0.1f ns, cycle %0d, ring edge %0d: %s", $realtime, cycle, ring_edge, message);
    end
  endtask

  task automatic finish_bench();
    if (bus_mismatches != 0)
      fail($sformatf("%0d terrestrial bus mismatches", bus_mismatches));
    if (bus_checked < 100)
      fail($sformatf("only %0d terrestrial bus words checked", bus_checked));
    $display("summary: %0d LLR pairs compared, %0d ring bytes checked, %0d bus words checked, %0d errors",
             pairs_compared, ring_bytes_checked, bus_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CORE RESET TRACKING
  // The domain is cleared at an edge when the pin was sampled low two edges before, or at that
  // edge in scan mode, which bypasses the synchronizers. The soft output monitor keeps this
  // state in its own block, so both see the same edge.
  int   cycle = 0;
  logic rst_sample_1 = 1'b1;
  logic rst_sample_2 = 1'b1;
  logic core_in_reset = 1'b0;
  logic core_seen_reset = 1'b0;
  logic monitor_armed = 1'b0;               // no output is judged before the first clearing edge

  // TERRESTRIAL BUS
  logic bus_dense = 1'b0;
  int   bus_checked;
  int   bus_checked_in_reset;
  int   bus_mismatches;

  fse_tb_bus u_bus (
    .clk              (clk),
    .core_in_reset    (core_in_reset),
    .dense            (bus_dense),
    .tbus_in_valid    (tbus_in_valid),
    .tbus_in_data     (tbus_in_data),
    .tbus_out_valid   (tbus_out_valid),
    .tbus_out_data    (tbus_out_data),
    .checked          (bus_checked),
    .checked_in_reset (bus_checked_in_reset),
    .mismatches       (bus_mismatches)
  );

  // VECTORS
  string         case_name = "";
  logic [23:0]   samples [$];
  logic [11:0]   expected_llr [$];
  logic [1:0]    sent_bits [$];
  status_t       expected_status [$];
  config_write_t config_writes [$];
  int            case_slots = 0;
  int            case_taps = 0;
  int            error_limit = 0;

  task automatic read_hex_file(input string path, input int digits, ref logic [79:0] values [$]);
    int file;
    int code;
    string line;
    logic [79:0] value;

    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (code <= 0)
        break;
      if (line.len() < digits)
        continue;
      code = $sscanf(line, "%h", value);
      if (code == 1)
        values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [79:0] values [$];
    int counts [$];

    case_name = name;
    folder = {"tests/cases/", name, "/"};

    read_hex_file({folder, "counts.hex"}, 8, values);
    foreach (values[i])
      counts.push_back(int'(values[i]));
    if (counts.size() != 6) begin
      fail($sformatf("%scounts.hex holds %0d values, not 6", folder, counts.size()));
      finish_bench();
    end
    case_slots = counts[0];
    case_taps = counts[4];
    error_limit = counts[5];

    read_hex_file({folder, "samples.hex"}, 6, values);
    samples.delete();
    foreach (values[i])
      samples.push_back(values[i][23:0]);

    read_hex_file({folder, "llr.hex"}, 3, values);
    expected_llr.delete();
    foreach (values[i])
      expected_llr.push_back(values[i][11:0]);

    read_hex_file({folder, "bits.hex"}, 1, values);
    sent_bits.delete();
    foreach (values[i])
      sent_bits.push_back(values[i][1:0]);

    read_hex_file({folder, "status.hex"}, 20, values);
    expected_status.delete();
    foreach (values[i]) begin
      status_t status;
      status.enabled = int'(values[i][79:72]);
      status.slot_count = int'(values[i][71:56]);
      status.overrun_count = int'(values[i][55:48]);
      status.mismatch_count = int'(values[i][47:40]);
      status.noise = int'(values[i][39:24]);
      status.frequency = int'(values[i][23:0]);
      expected_status.push_back(status);
    end

    read_hex_file({folder, "config.hex"}, 6, values);
    config_writes.delete();
    foreach (values[i]) begin
      config_write_t write;
      write.slot = int'(values[i][23:16]);
      write.address = values[i][14:8];
      write.data = values[i][7:0];
      config_writes.push_back(write);
    end

    if (samples.size() != counts[1] || samples.size() < case_slots * SLOT_SAMPLES)
      fail($sformatf("%s: %0d samples, counts say %0d", name, samples.size(), counts[1]));
    if (expected_llr.size() != counts[2] || expected_llr.size() != case_slots * SLOT_PAIRS)
      fail($sformatf("%s: %0d LLR pairs, counts say %0d", name, expected_llr.size(), counts[2]));
    if (sent_bits.size() != case_slots * SLOT_PAIRS)
      fail($sformatf("%s: %0d bit pairs for %0d slots", name, sent_bits.size(), case_slots));
    if (expected_status.size() != case_slots)
      fail($sformatf("%s: %0d status lines for %0d slots", name, expected_status.size(), case_slots));
    if (config_writes.size() != counts[3] || config_writes.size() == 0)
      fail($sformatf("%s: %0d configuration writes, counts say %0d", name, config_writes.size(), counts[3]));
    if (errors != 0)
      finish_bench();
    $display("case %s: %0d slots, %0d samples, %0d pairs, %0d configuration writes, TAPS %0d",
             name, case_slots, samples.size(), expected_llr.size(), config_writes.size(), case_taps);
  endtask

  // SAMPLE DRIVER
  // One sample every 12, 12 and 11 cycles, 11.67 on average. Data between samples is random.
  int  sample_edge [$];
  int  samples_sent = 0;
  bit  stream_stop = 1'b0;
  bit  stream_running = 1'b0;

  task automatic drive_samples(input int first, input int count);
    int gaps [3] = '{12, 12, 11};
    int gap = 0;

    stream_running = 1'b1;
    for (int i = first; i < first + count && !stream_stop; i++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = samples[i];
      sample_edge[i] = cycle + 1;
      samples_sent = i + 1;
      for (int k = 1; k < gaps[gap]; k++) begin
        @(negedge clk);
        smp_valid = 1'b0;
        smp_data = 24'($urandom);
      end
      gap = (gap + 1) % 3;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    stream_running = 1'b0;
  endtask

  task automatic start_stream(input int count);
    stream_stop = 1'b0;
    samples_sent = 0;
    sample_edge.delete();
    for (int i = 0; i < samples.size(); i++)
      sample_edge.push_back(0);
    fork
      drive_samples(0, count);
    join_none
    wait (stream_running);
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    wait (!stream_running);
  endtask

  // The case's slots repeat in turn, one sample every 4 cycles while fast_samples is set and at the
  // nominal spacing after it, up to stream_end, which may move while the stream runs.
  bit fast_samples = 1'b0;
  int stream_end = 0;
  int slot_start_edge [$];

  task automatic drive_repeated_case();
    int gaps [3] = '{12, 12, 11};
    int gap = 0;
    int spacing;
    int length = case_slots * SLOT_SAMPLES;

    stream_running = 1'b1;
    for (int i = 0; i < stream_end && !stream_stop; i++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = samples[i % length];
      if (i % SLOT_SAMPLES == 0)
        slot_start_edge.push_back(cycle + 1);
      samples_sent = i + 1;
      spacing = fast_samples ? 4 : gaps[gap];
      for (int k = 1; k < spacing; k++) begin
        @(negedge clk);
        smp_valid = 1'b0;
        smp_data = 24'($urandom);
      end
      if (!fast_samples)
        gap = (gap + 1) % 3;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    stream_running = 1'b0;
  endtask

  // Slots that the writer had started at an edge
  function automatic int slots_started_at(input int edge_index);
    int count = 0;

    foreach (slot_start_edge[i])
      if (slot_start_edge[i] <= edge_index)
        count = count + 1;
    return count;
  endfunction

  // SOFT OUTPUT MONITOR
  // Values read at an edge are those set at the edge before.
  localparam int CHECK_NONE = 0;             // no pair may be transferred
  localparam int CHECK_EXACT = 1;            // every pair against the model
  localparam int CHECK_RECORD = 2;           // kept for a later check

  int          llr_mode = CHECK_NONE;
  int          pairs_received = 0;
  int          pairs_compared = 0;
  int          pairs_expected = 0;
  int          pair_errors = 0;
  logic [11:0] received [$];
  int          pair_edge [$];
  int          slots_received = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [11:0] last_data = '0;
  logic        last_in_reset = 1'b1;
  int          valid_in_reset = 0;
  int          held_cycles = 0;            // llr_valid high, llr_ready low

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_in_reset = scan_mode ? !rst_n : !rst_sample_2;
    if (core_in_reset)
      core_seen_reset = 1'b1;
    rst_sample_2 = rst_sample_1;
    rst_sample_1 = rst_n;

    if (monitor_armed) begin
      if (last_in_reset && llr_valid !== 1'b0) begin
        valid_in_reset = valid_in_reset + 1;
        fail($sformatf("llr_valid is %b at edge %0d, after an edge at which the core was in reset",
                       llr_valid, cycle));
      end else if (last_valid === 1'b1 && last_ready !== 1'b1
                   && (llr_valid !== 1'b1 || llr_data !== last_data)) begin
        fail($sformatf("pair %h withdrawn or changed to %b/%h at edge %0d before its transfer",
                       last_data, llr_valid, llr_data, cycle));
      end
      if (llr_valid === 1'b1 && llr_ready === 1'b1)
        take_pair();
      else if (llr_valid === 1'b1)
        held_cycles = held_cycles + 1;
    end
    last_valid = llr_valid;
    last_ready = llr_ready;
    last_data = llr_data;
    last_in_reset = core_in_reset;
    monitor_armed = core_seen_reset;
  end

  task automatic take_pair();
    int index = pairs_received;
    int slot = index / SLOT_PAIRS;
    int pair = index % SLOT_PAIRS;

    if (llr_mode == CHECK_NONE) begin
      fail($sformatf("pair %h transferred at cycle %0d with no stream running", llr_data, cycle));
    end else if (index >= pairs_expected) begin
      fail($sformatf("pair %h transferred at cycle %0d beyond the %0d pairs expected",
                     llr_data, cycle, pairs_expected));
    end else if (llr_mode == CHECK_EXACT) begin
      pairs_compared = pairs_compared + 1;
      if (llr_data !== expected_llr[index]) begin
        pair_errors = pair_errors + 1;
        fail($sformatf("slot %0d pair %0d: expected %h (I %0d Q %0d), got %h (I %0d Q %0d)",
                       slot, pair, expected_llr[index], $signed(expected_llr[index][11:6]),
                       $signed(expected_llr[index][5:0]), llr_data, $signed(llr_data[11:6]),
                       $signed(llr_data[5:0])));
      end
    end
    received.push_back(llr_data);
    pair_edge.push_back(cycle);
    pairs_received = index + 1;
    if (pair == SLOT_PAIRS - 1)
      slots_received = slot + 1;
  endtask

  task automatic expect_pairs(input int mode, input int count);
    received.delete();
    pair_edge.delete();
    pairs_received = 0;
    slots_received = 0;
    pairs_expected = count;
    llr_mode = mode;
  endtask

  task automatic wait_pairs(input int count, input int timeout_cycles);
    int start = cycle;
    while (pairs_received < count && cycle - start < timeout_cycles)
      @(posedge clk);
    if (pairs_received < count)
      fail($sformatf("%0d of %0d pairs received after %0d cycles", pairs_received, count, timeout_cycles));
  endtask

  // LLR_READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode = READY_HIGH;
  int ready_low_cycles = 0;
  int ready_long_stalls = 0;
  int ready_trickles = 0;

  task automatic ready_for(input logic value, input int length);
    for (int i = 0; i < length && ready_mode == READY_RANDOM; i++) begin
      @(negedge clk);
      llr_ready = value;
      if (!value)
        ready_low_cycles = ready_low_cycles + 1;
    end
  endtask

  // The slow patterns, long stalls and trickles in turn, draw on a budget of one cycle in ten,
  // at most 2,500 at a time, so the engine loses well under the 6,000 cycles of slack in a slot
  // and never overruns. Short random patterns fill the time between them.
  task automatic ready_random_pattern();
    int budget = 0;
    int last = cycle;
    bit trickle_next = 1'b0;
    int length = 300 + $urandom % 1800;
    int period = 17 + $urandom % 24;
    int cost = length;

    while (ready_mode == READY_RANDOM) begin
      budget = budget + (cycle - last) / 10;
      last = cycle;
      if (budget > 2500)
        budget = 2500;
      if (budget >= cost) begin
        budget = budget - cost;
        if (trickle_next) begin
          ready_trickles = ready_trickles + 1;
          for (int i = 0; i < length / period && ready_mode == READY_RANDOM; i++) begin
            ready_for(1'b1, 1);
            ready_for(1'b0, period - 1);
          end
        end else begin
          ready_long_stalls = ready_long_stalls + 1;
          ready_for(1'b0, length);
        end
        trickle_next = !trickle_next;
        length = trickle_next ? 200 + $urandom % 1800 : 300 + $urandom % 1800;
        period = 17 + $urandom % 24;
        cost = trickle_next ? length * (period - 16) / period : length;
      end else if ($urandom % 2 == 0) begin
        ready_for(1'($urandom), 1 + $urandom % 6);
      end else begin
        ready_for(1'b1, 1 + $urandom % 300);
      end
    end
  endtask

  always @(negedge clk) begin
    if (ready_mode == READY_HIGH)
      llr_ready = 1'b1;
    else if (ready_mode == READY_LOW)
      llr_ready = 1'b0;
  end

  task automatic set_ready(input int mode);
    ready_mode = mode;
    if (mode == READY_RANDOM)
      fork
        ready_random_pattern();
      join_none
  endtask

  // RING RESET TRACKING
  int   ring_edge = 0;
  logic ring_sample_1 = 1'b1;
  logic ring_sample_2 = 1'b1;
  logic ring_in_reset = 1'b0;
  int   ring_check_from = 1 << 30;

  // RING OUTPUT CHECKER
  // Each byte taken at edge b is on ring_out from edge b+3 to b+4, for the next node to sample at
  // b+4, unless the node is cleared in between. The checker rebuilds the frames from what the node
  // took and predicts every output byte.
  localparam int HISTORY = 16;

  logic        taken_history [HISTORY];
  logic [7:0]  byte_history [HISTORY];
  logic        clear_history [HISTORY];
  logic        expect_strobe [HISTORY];
  logic [7:0]  expect_data [HISTORY];
  logic [7:0]  expect_mask [HISTORY];
  logic        expect_known [HISTORY];
  int          cycle_history [HISTORY];     // core edges passed at each ring edge
  int          ring_bytes_checked = 0;
  int          ring_frames_executed = 0;
  logic        out_in_frame = 1'b0;
  int          out_start = 0;
  ring_frame_t out_frame;
  ring_frame_t returned [int];

  function automatic int slot_of(input int edge_index);
    return ((edge_index % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic logic taken_at(input int edge_index);
    return taken_history[slot_of(edge_index)];
  endfunction

  // Expected ring_out after edge m, from the byte taken at m-3.
  task automatic predict_ring(input int m);
    int b = m - (RING_DELAY - 1);
    int start;
    int position;
    logic three;
    logic [7:0] hop;
    logic [7:0] address;
    logic [7:0] value;
    logic [7:0] mask;
    logic lost = 1'b0;

    for (int k = b; k <= m; k++)
      if (clear_history[slot_of(k)])
        lost = 1'b1;
    expect_known[slot_of(m)] = (m >= ring_check_from);
    expect_strobe[slot_of(m)] = !lost && taken_at(b);
    expect_mask[slot_of(m)] = 8'hFF;
    expect_data[slot_of(m)] = byte_history[slot_of(b)];
    if (lost || !taken_at(b))
      return;

    start = b;
    while (start > b - 3 && taken_at(start - 1))
      start = start - 1;
    position = b - start;
    three = !taken_at(start - 1) && taken_at(start) && taken_at(start + 1) && taken_at(start + 2)
            && !taken_at(start + 3);
    if (!three)
      return;

    hop = byte_history[slot_of(start)];
    address = byte_history[slot_of(start + 1)];
    value = byte_history[slot_of(start + 2)];
    mask = 8'hFF;
    if (hop[7])
      return;
    if (hop[5:0] != 0) begin
      if (position == 0)
        expect_data[slot_of(m)] = {hop[7:6], hop[5:0] - 6'd1};
      return;
    end
    if (position == 0) begin
      expect_data[slot_of(m)] = 8'h80;
      if (address[7] && address[6:0] == COMMIT)
        expect_mask[slot_of(m)] = 8'hBF;
      ring_frames_executed = ring_frames_executed + 1;
    end else if (position == 2 && !address[7]) begin
      expect_mask[slot_of(m)] = 8'h00;
    end
  endtask

  always @(posedge ring_clk) begin
    int m;
    int last;

    ring_edge = ring_edge + 1;
    m = ring_edge;
    last = slot_of(m - 1);
    cycle_history[slot_of(m)] = cycle;

    if (expect_known[last]) begin
      if (ring_out_strobe !== expect_strobe[last]) begin
        fail($sformatf("ring_out_strobe %b after ring edge %0d, expected %b", ring_out_strobe, m - 1,
                       expect_strobe[last]));
      end else if (expect_strobe[last]) begin
        ring_bytes_checked = ring_bytes_checked + 1;
        if ((ring_out_data & expect_mask[last]) !== (expect_data[last] & expect_mask[last]))
          fail($sformatf("ring_out_data %h after ring edge %0d, expected %h (mask %h)", ring_out_data,
                         m - 1, expect_data[last], expect_mask[last]));
      end
    end

    if (ring_out_strobe === 1'b1) begin
      if (!out_in_frame) begin
        out_in_frame = 1'b1;
        out_start = m - 1;
        out_frame.length = 0;
      end
      if (out_frame.length < 8)
        out_frame.bytes[out_frame.length] = ring_out_data;
      out_frame.length = out_frame.length + 1;
    end else if (out_in_frame) begin
      out_in_frame = 1'b0;
      returned[out_start] = out_frame;
    end

    ring_in_reset = scan_mode ? !ring_rst_n : !ring_sample_2;
    if (ring_in_reset && ring_check_from == (1 << 30))
      ring_check_from = m + 8;
    ring_sample_2 = ring_sample_1;
    ring_sample_1 = ring_rst_n;
    clear_history[slot_of(m)] = ring_in_reset;
    taken_history[slot_of(m)] = (ring_in_strobe === 1'b1) && !ring_in_reset;
    byte_history[slot_of(m)] = ring_in_data;
    predict_ring(m);
  end

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      taken_history[i] = 1'b0;
      clear_history[i] = 1'b1;
      expect_known[i] = 1'b0;
      expect_strobe[i] = 1'b0;
      byte_history[i] = '0;
      expect_data[i] = '0;
      expect_mask[i] = '0;
    end
  end

  // RING MASTER
  bit ring_lock = 1'b0;

  task automatic ring_acquire();
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Bytes go out on consecutive strobes from the next falling edge, followed by one idle cycle.
  // first_edge is the ring edge that samples the first byte.
  task automatic ring_send(input logic [7:0] frame_bytes [$], output int first_edge);
    foreach (frame_bytes[i]) begin
      @(negedge ring_clk);
      if (i == 0)
        first_edge = ring_edge + 1;
      ring_in_strobe = 1'b1;
      ring_in_data = frame_bytes[i];
    end
    @(negedge ring_clk);
    ring_in_strobe = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_collect(input int first_edge, output ring_frame_t frame);
    int key = first_edge + RING_DELAY - 1;
    int start = ring_edge;

    while (!returned.exists(key) && ring_edge - start < RING_WAIT)
      @(negedge ring_clk);
    if (!returned.exists(key)) begin
      fail($sformatf("no frame returned after ring edge %0d", key));
      frame.length = 0;
      return;
    end
    frame = returned[key];
    returned.delete(key);
  endtask

  task automatic ring_transaction(input logic [7:0] hop, input logic [7:0] address,
                                  input logic [7:0] data, output ring_frame_t frame);
    logic [7:0] frame_bytes [$];
    int first_edge;

    frame_bytes = '{hop, address, data};
    ring_acquire();
    ring_send(frame_bytes, first_edge);
    ring_release();
    ring_collect(first_edge, frame);
    if (frame.length != 3)
      fail($sformatf("frame %h %h %h came back with %0d bytes", hop, address, data, frame.length));
  endtask

  // Frames back to back, one idle cycle apart, each {hop, address, data}.
  task automatic ring_burst(input logic [23:0] frames [$], output ring_frame_t back [$]);
    logic [7:0] frame_bytes [$];
    int first_edge [$];
    int edge_index;
    ring_frame_t frame;

    ring_acquire();
    foreach (frames[i]) begin
      frame_bytes = '{frames[i][23:16], frames[i][15:8], frames[i][7:0]};
      ring_send(frame_bytes, edge_index);
      first_edge.push_back(edge_index);
    end
    ring_release();
    back.delete();
    foreach (first_edge[i]) begin
      ring_collect(first_edge[i], frame);
      back.push_back(frame);
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
    ring_frame_t frame;

    ring_transaction(8'h00, {1'b0, address}, 8'($urandom), frame);
    value = frame.bytes[2];
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] value);
    ring_frame_t frame;

    ring_transaction(8'h00, {1'b1, address}, value, frame);
  endtask

  task automatic ring_commit(output logic refused);
    ring_frame_t frame;

    ring_transaction(8'h00, {1'b1, COMMIT}, 8'h01, frame);
    refused = frame.bytes[0][6];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] value, input string what);
    logic [7:0] actual;

    ring_read(address, actual);
    if (actual !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, actual, value));
  endtask

  task automatic ring_idle(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

  // STATUS
  task automatic read_status_once(output status_t status);
    logic [7:0] value [10];

    ring_read(FLAGS, value[0]);
    for (int i = 0; i < 9; i++)
      ring_read(SLOT_COUNT + 7'(i), value[i + 1]);
    status.enabled = int'(value[0][1]);
    status.slot_count = int'({value[2], value[1]});
    status.overrun_count = int'(value[3]);
    status.mismatch_count = int'(value[4]);
    status.noise = int'({value[6], value[5]});
    status.frequency = int'({value[9], value[8], value[7]});
  endtask

  // A multi-byte field read in several frames can straddle two snapshots, so we read until
  // two passes agree.
  task automatic read_status(output status_t status);
    status_t again;

    read_status_once(status);
    for (int tries = 0; tries < 4; tries++) begin
      read_status_once(again);
      if (again == status)
        return;
      status = again;
    end
    fail("status did not settle over five reads");
  endtask

  function automatic string status_text(input status_t status);
    return $sformatf("enabled %0d slots %0d overruns %0d mismatches %0d noise %0d frequency %0d",
                     status.enabled, status.slot_count, status.overrun_count, status.mismatch_count,
                     status.noise, $signed(24'(status.frequency)));
  endfunction

  // Waits for the snapshot of the given slot count, then compares every field.
  task automatic check_status(input int slot, input status_t expected, input string what);
    status_t actual;
    logic [7:0] low;
    int start = ring_edge;

    do begin
      ring_read(SLOT_COUNT, low);
    end while (low != 8'(expected.slot_count) && ring_edge - start < 400);
    read_status(actual);
    $display("status after slot %0d: %s", slot, status_text(actual));
    if (actual != expected)
      fail($sformatf("%s, slot %0d: status %s, expected %s", what, slot, status_text(actual),
                     status_text(expected)));
  endtask

  int statuses_checked = 0;
  bit status_follow = 1'b0;

  // Status after every slot of the stream, while the stream runs.
  task automatic follow_status(input int slots, input int first_checked);
    status_follow = 1'b1;
    for (int slot = 0; slot < slots && status_follow; slot++) begin
      while (slots_received <= slot && status_follow)
        @(posedge clk);
      if (!status_follow)
        break;
      if (slot >= first_checked) begin
        check_status(slot, expected_status[slot], case_name);
        statuses_checked = statuses_checked + 1;
      end
    end
    status_follow = 1'b0;
  endtask

  // CONFIGURATION
  task automatic wait_not_busy(input string what);
    logic [7:0] flags;
    int start = ring_edge;

    do begin
      ring_read(FLAGS, flags);
    end while (flags[0] && ring_edge - start < 300);
    if (flags[0])
      fail($sformatf("%s: FLAGS.busy still set after 300 ring cycles", what));
  endtask

  task automatic wait_enabled(input logic value, input string what);
    logic [7:0] flags;
    int start = ring_edge;

    do begin
      ring_read(FLAGS, flags);
    end while (flags[1] != value && ring_edge - start < 300);
    if (flags[1] != value)
      fail($sformatf("%s: FLAGS.enabled does not read %b after 300 ring cycles", what, value));
  endtask

  task automatic write_config(input int slot, input bit with_commit);
    logic refused;

    foreach (config_writes[i]) begin
      if (config_writes[i].slot != slot)
        continue;
      if (config_writes[i].address == COMMIT) begin
        if (with_commit) begin
          ring_commit(refused);
          if (refused)
            fail($sformatf("commit of the slot %0d configuration refused", slot));
        end
      end else begin
        ring_write(config_writes[i].address, config_writes[i].data);
      end
    end
  endtask

  task automatic enable_case(input string what);
    write_config(0, 1'b1);
    wait_not_busy(what);
    wait_enabled(1'b1, what);
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // Pin low at the falling edge before the edge that samples it, for a number of edges.
  task automatic pulse_core_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // WATCHDOG
  int watchdog_cycles = 200000;

  initial begin
    @(posedge clk);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

  // STREAM CHECK
  // Runs a whole case from the enable, every pair against the model and status after each slot.
  task automatic run_case_exact(input int slots, input string what);
    int count = slots * SLOT_PAIRS;

    expect_pairs(CHECK_EXACT, count);
    start_stream(slots * SLOT_SAMPLES + (samples.size() - case_slots * SLOT_SAMPLES));
    fork
      follow_status(slots, 0);
    join_none
    wait_pairs(count, (slots + 1) * 24000);
    while (status_follow)
      @(posedge clk);
    stop_stream();
    if (pairs_compared < count)
      fail($sformatf("%s: %0d pairs compared, %0d expected", what, pairs_compared, count));
  endtask

  function automatic int slot_cycles(input int slot);
    return pair_edge[slot * SLOT_PAIRS + SLOT_PAIRS - 1] - sample_edge[slot * SLOT_SAMPLES + SLOT_SAMPLES - 1];
  endfunction

  function automatic logic [1:0] decision(input logic [11:0] pair);
    logic [1:0] bits;

    bits[1] = pair[11];
    bits[0] = pair[5];
    return bits;
  endfunction

  // TESTS
  task automatic test_workload();
    int largest = 0;

    load_case("workload");
    reset_both();
    enable_case("workload");
    run_case_exact(case_slots, "workload");
    for (int slot = 0; slot < case_slots; slot++) begin
      int figure = slot_cycles(slot);

      $display("slot %0d: last sample at cycle %0d, last pair at cycle %0d, %0d cycles", slot,
               sample_edge[slot * SLOT_SAMPLES + SLOT_SAMPLES - 1], pair_edge[slot * SLOT_PAIRS + SLOT_PAIRS - 1],
               figure);
      if (figure > largest)
        largest = figure;
    end
    $display("FIGURE slot_cycles %0d", largest);
    $display("FIGURE stream_start_ns %0d", int'(real'(sample_edge[0]) * clk_period));
    $display("FIGURE stream_end_ns %0d", int'(real'(pair_edge[pair_edge.size() - 1]) * clk_period));
    if (statuses_checked != case_slots)
      fail($sformatf("%0d of %0d status snapshots checked", statuses_checked, case_slots));
  endtask

  task automatic test_stall();
    load_case("workload");
    reset_both();
    enable_case("stall");
    set_ready(READY_RANDOM);
    run_case_exact(case_slots, "stall");
    set_ready(READY_HIGH);
    $display("llr_ready low for %0d cycles, %0d long stalls, %0d trickles, a pair held for %0d cycles",
             ready_low_cycles, ready_long_stalls, ready_trickles, held_cycles);
    if (ready_long_stalls < 2 || ready_trickles < 2 || held_cycles < 3000)
      fail("the random pattern gave too little backpressure");
    if (statuses_checked != case_slots)
      fail($sformatf("%0d of %0d status snapshots checked", statuses_checked, case_slots));
  endtask

  task automatic test_passthrough();
    bus_dense = 1'b1;
    reset_both();
    repeat (300) @(negedge clk);
    for (int i = 0; i < 40; i++) begin
      repeat (50 + $urandom % 400) @(negedge clk);
      pulse_core_reset(1 + $urandom % 16);
    end
    repeat (300) @(negedge clk);
    $display("%0d bus words checked, %0d of them around a core reset", bus_checked, bus_checked_in_reset);
    if (bus_checked_in_reset < 20)
      fail($sformatf("only %0d bus words checked through a core reset", bus_checked_in_reset));
    test_scan_mode_ring();
  endtask

  // In scan mode with scan_en low the ring runs as in function, with its reset taken straight
  // from the pin: cleared at the first edge that samples it low, running from the first that
  // samples it high.
  task automatic test_scan_mode_ring();
    ring_frame_t frame;
    int now;

    @(negedge ring_clk);
    scan_mode = 1'b1;
    ring_idle(4);
    ring_write(MU, 8'h03);
    expect_register(MU, 8'h03, "scan mode");
    ring_acquire();
    now = ring_edge + 4;
    ring_reset_pulse(now, now + 1);
    frame_at(now + 2, '{8'h00, {1'b0, MU}, 8'h00});
    ring_release();
    collect_at(now + 2, 3, "scan mode, first edge after a ring reset", frame);
    if (frame.bytes[0] !== 8'h80 || frame.bytes[2] !== default_value(MU))
      fail($sformatf("scan mode: read of MU right after a ring reset returned %h %h %h", frame.bytes[0],
                     frame.bytes[1], frame.bytes[2]));
    check_defaults("scan mode, after a ring reset");
    @(negedge ring_clk);
    scan_mode = 1'b0;
    ring_idle(4);
  endtask

  task automatic check_defaults(input string what);
    logic [6:0] unlisted [10] = '{7'h08, 7'h0F, 7'h22, 7'h2F, 7'h39, 7'h3F, 7'h40, 7'h55, 7'h6A, 7'h7F};

    for (int i = 0; i < 32; i++)
      if (i < 8 || i >= 16)
        expect_register(7'(i), default_value(7'(i)), what);
    foreach (unlisted[i])
      expect_register(unlisted[i], 8'h00, what);
  endtask

  function automatic logic [7:0] default_value(input logic [6:0] address);
    case (address)
      MU:        return 8'h06;
      LEAK:      return 8'h0C;
      KP:        return 8'h01;
      KI:        return 8'h06;
      LLR_SHIFT: return 8'h12;
      7'h07:     return 8'h40;
      default:   return 8'h00;
    endcase
  endfunction

  // Values that stay inside each field. The bench does not write the bits outside a field.
  function automatic logic [7:0] field_mask(input logic [6:0] address);
    case (address)
      CONTROL:   return 8'h01;
      MU, LEAK, KP, KI: return 8'h0F;
      LLR_SHIFT: return 8'h1F;
      default:   return 8'hFF;
    endcase
  endfunction

  task automatic check_status_registers(input status_t expected, input string what);
    status_t actual;

    read_status(actual);
    if (actual != expected)
      fail($sformatf("%s: status %s, expected %s", what, status_text(actual), status_text(expected)));
  endtask

  task automatic send_raw(input logic [7:0] frame_bytes [$], output ring_frame_t frame);
    int first_edge;

    ring_acquire();
    ring_send(frame_bytes, first_edge);
    ring_release();
    ring_collect(first_edge, frame);
    if (frame.length != frame_bytes.size())
      fail($sformatf("a frame of %0d bytes came back with %0d", frame_bytes.size(), frame.length));
  endtask

  task automatic test_ring_registers();
    logic [7:0] pattern [32];
    logic [6:0] read_only [10] = '{7'h20, FLAGS, 7'h30, 7'h31, 7'h32, 7'h33, 7'h34, 7'h35, 7'h36, 7'h37};
    logic [7:0] value;
    ring_frame_t frame;
    ring_frame_t back [$];
    status_t zero = '0;
    int now;

    // DEFAULTS
    check_defaults("default");
    expect_register(COMMIT, 8'h00, "default");
    expect_register(FLAGS, 8'h00, "default");
    check_status_registers(zero, "default");

    // WRITES AND READS
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 32; i++)
        if (i < 8 || i >= 16) begin
          pattern[i] = 8'($urandom) & field_mask(7'(i));
          if (pass == 1 && i == 0)
            pattern[i] = 8'h00;
          ring_write(7'(i), pattern[i]);
        end
      for (int i = 0; i < 32; i++)
        if (i < 8 || i >= 16)
          expect_register(7'(i), pattern[i], "written");
    end

    // Unlisted addresses with bit 6 set read 0 while the register below them holds a value.
    for (int i = 0; i < 32; i++)
      if ((i < 8 || i >= 16) && pattern[i] != 8'h00)
        expect_register(7'h40 | 7'(i), 8'h00, "unlisted above a written register");

    // READ-ONLY AND UNLISTED
    foreach (read_only[i])
      if (read_only[i] != COMMIT)
        ring_write(read_only[i], 8'hFF);
    ring_write(7'h38, 8'hFF);
    for (int i = 8; i < 16; i++)
      ring_write(7'(i), 8'hA5);
    ring_write(7'h7F, 8'h5A);
    expect_register(FLAGS, 8'h00, "read-only");
    check_status_registers(zero, "read-only");
    for (int i = 8; i < 16; i++)
      expect_register(7'(i), 8'h00, "unlisted");
    expect_register(7'h7F, 8'h00, "unlisted");

    // HOP COUNTS
    // A frame for a later node comes back one hop nearer and leaves the registers alone.
    ring_transaction(8'h01, {1'b1, MU}, ~pattern[MU] & 8'h0F, frame);
    ring_transaction(8'h02, {1'b1, LEAK}, ~pattern[LEAK] & 8'h0F, frame);
    ring_transaction(8'h11, {1'b0, KP}, 8'h3C, frame);
    ring_transaction(8'h3F, {1'b1, KI}, ~pattern[KI] & 8'h0F, frame);
    ring_transaction(8'h05, {1'b1, COMMIT}, 8'h01, frame);
    expect_register(MU, pattern[MU], "hop count not 0");
    expect_register(LEAK, pattern[LEAK], "hop count not 0");
    expect_register(KI, pattern[KI], "hop count not 0");
    expect_register(FLAGS, 8'h00, "commit with hop count not 0");

    // DONE FRAMES
    ring_transaction(8'h80, {1'b1, MU}, ~pattern[MU] & 8'h0F, frame);
    ring_transaction(8'hC0, {1'b1, LEAK}, ~pattern[LEAK] & 8'h0F, frame);
    ring_transaction(8'h83, {1'b1, KI}, ~pattern[KI] & 8'h0F, frame);
    ring_transaction(8'h80, {1'b0, KP}, 8'h77, frame);
    ring_transaction(8'h80, {1'b1, COMMIT}, 8'h01, frame);
    expect_register(MU, pattern[MU], "done frame");
    expect_register(LEAK, pattern[LEAK], "done frame");
    expect_register(KI, pattern[KI], "done frame");
    expect_register(FLAGS, 8'h00, "done commit frame");

    // SHORT AND LONG FRAMES
    send_raw('{8'h00}, frame);
    send_raw('{8'h00, {1'b1, MU}}, frame);
    send_raw('{8'h00, {1'b1, MU}, 8'h0F, 8'h00}, frame);
    send_raw('{8'h00, {1'b1, LEAK}, 8'h0F, 8'h00, {1'b1, LEAK}, 8'h0F}, frame);
    send_raw('{8'h00, {1'b1, COMMIT}, 8'h01, 8'h00}, frame);
    send_raw('{8'h00, {1'b1, COMMIT}}, frame);
    send_raw('{8'h00, {1'b0, KP}, 8'h00, 8'h00, {1'b0, KP}}, frame);
    expect_register(MU, pattern[MU], "short or long frame");
    expect_register(LEAK, pattern[LEAK], "short or long frame");
    expect_register(FLAGS, 8'h00, "short or long commit frame");

    // Back to the defaults for the stream that follows.
    for (int i = 0; i < 32; i++)
      if (i < 8 || i >= 16)
        ring_write(7'(i), default_value(7'(i)));
    check_defaults("rewritten");

    // BUSY FLAG
    // Each side of the transfer synchronizes the other's edges, so it is still open four ring
    // cycles after the commit.
    ring_burst('{{8'h00, 1'b1, COMMIT, 8'h01}, {8'h00, 1'b0, FLAGS, 8'h00}}, back);
    if (back[0].bytes[0] !== 8'h80 || back[1].bytes[2][0] !== 1'b1)
      fail($sformatf("commit returned hop byte %h, FLAGS after it %h, busy expected", back[0].bytes[0],
                     back[1].bytes[2]));
    wait_not_busy("commit of the defaults");
    ring_burst('{{8'h00, 1'b1, COMMIT, 8'h01}, {8'h00, 1'b0, COMMIT, 8'h00}}, back);
    if (back[0].bytes[0] !== 8'h80 || back[1].bytes[2] !== 8'h01)
      fail($sformatf("commit returned hop byte %h, COMMIT after it %h, busy expected", back[0].bytes[0],
                     back[1].bytes[2]));
    wait_not_busy("commit of the defaults");
    ring_burst('{{8'h00, 1'b1, COMMIT, 8'h01}, {8'h00, 1'b1, COMMIT, 8'h01}}, back);
    if (back[0].bytes[0] !== 8'h80 || back[1].bytes[0] !== 8'hC0)
      fail($sformatf("commits returned hop bytes %h and %h, the second refused expected", back[0].bytes[0],
                     back[1].bytes[0]));
    wait_not_busy("commit of the defaults");
    expect_register(FLAGS, 8'h00, "after the commits of the defaults");

    // Busy clears five to seven ring cycles after the commit executes, so a read executed eight
    // cycles after it sees busy low and a commit twelve cycles after it is accepted.
    ring_acquire();
    now = ring_edge + 4;
    frame_at(now, '{8'h00, {1'b1, COMMIT}, 8'h01});
    frame_at(now + 4, '{8'h00, {1'b0, FLAGS}, 8'h00});
    frame_at(now + 8, '{8'h00, {1'b0, FLAGS}, 8'h00});
    frame_at(now + 12, '{8'h00, {1'b1, COMMIT}, 8'h01});
    ring_release();
    back.delete();
    for (int i = 0; i < 4; i++) begin
      collect_at(now + 4 * i, 3, "busy timing", frame);
      back.push_back(frame);
    end
    if (back[1].bytes[2][0] !== 1'b1)
      fail($sformatf("FLAGS %h four ring cycles after a commit, busy expected", back[1].bytes[2]));
    if (back[2].bytes[2][0] !== 1'b0)
      fail($sformatf("FLAGS %h eight ring cycles after a commit, busy should have cleared", back[2].bytes[2]));
    if (back[0].bytes[0] !== 8'h80 || back[3].bytes[0] !== 8'h80)
      fail($sformatf("commits twelve ring cycles apart returned hop bytes %h and %h, both accepted expected",
                     back[0].bytes[0], back[3].bytes[0]));
    wait_not_busy("commit of the defaults");
  endtask

  // Writes a later slot's set byte by byte in traffic, while the slot before it runs, then
  // commits it and tries a second commit while the first is still in transfer.
  int refused_commits = 0;
  int later_sets = 0;

  task automatic write_later_sets();
    int last_slot = 0;

    // Forked ahead of the stream, so it must not read a stopped stream as a finished one.
    wait (stream_running);
    foreach (config_writes[i])
      if (config_writes[i].slot > last_slot)
        last_slot = config_writes[i].slot;
    for (int slot = 1; slot <= last_slot; slot++) begin
      ring_frame_t back [$];

      while (pairs_received <= (slot - 1) * SLOT_PAIRS && stream_running)
        @(posedge clk);
      write_config(slot, 1'b0);
      ring_burst('{{8'h00, 1'b1, COMMIT, 8'h01}, {8'h00, 1'b1, COMMIT, 8'h01}}, back);
      if (back[0].bytes[0] !== 8'h80)
        fail($sformatf("commit of the slot %0d set returned hop byte %h", slot, back[0].bytes[0]));
      if (back[1].bytes[0] !== 8'hC0)
        fail($sformatf("commit while the slot %0d set was in transfer returned hop byte %h, refused expected",
                       slot, back[1].bytes[0]));
      else
        refused_commits = refused_commits + 1;
      wait_not_busy("later set");
      foreach (config_writes[i])
        if (config_writes[i].slot == slot && config_writes[i].address != COMMIT)
          expect_register(config_writes[i].address, config_writes[i].data, "later set");
      later_sets = later_sets + 1;
      if (samples_sent >= (slot + 1) * SLOT_SAMPLES)
        fail($sformatf("the slot %0d set was committed late, at sample %0d", slot, samples_sent));
    end
  endtask

  task automatic test_ring();
    reset_both();
    test_ring_registers();
    load_case("pilot_rewrite");
    enable_case("pilot_rewrite");
    fork
      write_later_sets();
    join_none
    run_case_exact(case_slots, "pilot_rewrite");
    if (later_sets == 0 || refused_commits == 0)
      fail("no later set written or no refused commit");
    if (statuses_checked != case_slots)
      fail($sformatf("%0d of %0d status snapshots checked", statuses_checked, case_slots));
    $display("%0d frames executed by the node, %0d ring bytes checked", ring_frames_executed,
             ring_bytes_checked);
  endtask

  task automatic test_case(input string name, input int slots);
    load_case(name);
    reset_both();
    enable_case(name);
    run_case_exact(slots, name);
    if (statuses_checked != slots)
      fail($sformatf("%0d of %0d status snapshots checked", statuses_checked, slots));
  endtask

  task automatic test_misaligned();
    test_case("misaligned", 4);
    foreach (expected_status[i])
      if (expected_status[i].mismatch_count != i + 1)
        fail($sformatf("misaligned vectors: mismatch count %0d after slot %0d", expected_status[i].mismatch_count, i));
  endtask

  task automatic test_cfo();
    int largest = 0;

    test_case("cfo", 5);
    for (int slot = 0; slot < 5; slot++)
      if (expected_status[slot].noise > largest)
        largest = expected_status[slot].noise;
    $display("cfo: largest noise estimate %0d (2^-16 units), checked against the model in every slot", largest);
  endtask

  // OVERDRIVE
  // Slot 0 runs with NOISE 1, and from slot 1 a diverging set drives the datapath into every
  // saturation, so the RTL's clamps are compared with the model's bit for bit.
  task automatic test_overdrive();
    bit frequency_bound = 1'b0;

    load_case("overdrive");
    reset_both();
    enable_case("overdrive");
    fork
      write_later_sets();
    join_none
    run_case_exact(case_slots, "overdrive");
    if (later_sets == 0)
      fail("overdrive: the diverging set was not written");
    if (statuses_checked != case_slots)
      fail($sformatf("%0d of %0d status snapshots checked", statuses_checked, case_slots));

    // The vectors must still overdrive, or this run compares nothing at the bounds.
    for (int slot = 1; slot < case_slots; slot++)
      if (expected_status[slot].frequency == 24'h7FFFFF || expected_status[slot].frequency == 24'h800000)
        frequency_bound = 1'b1;
    if (expected_status[0].noise != 1 || expected_status[case_slots - 1].noise != 65535 || !frequency_bound)
      fail($sformatf("overdrive vectors: NOISE %0d and %0d, no frequency at a bound %b, not an overdrive",
                     expected_status[0].noise, expected_status[case_slots - 1].noise, !frequency_bound));
  endtask

  // CONFIGURATION AWAY FROM THE DEFAULTS
  // Two slots bit for bit, the enable cleared in the data pass of the third, then set again for
  // a fresh slot.
  task automatic test_config_alt();
    status_t actual;
    status_t expected;
    logic [7:0] low;
    logic refused;
    int now;
    int at_commit;
    int counted;

    load_case("config_alt");
    watchdog_cycles = 600000;
    reset_both();
    enable_case("config_alt");
    expect_pairs(CHECK_EXACT, 3 * SLOT_PAIRS);
    start_stream(3 * SLOT_SAMPLES + 36);
    fork
      follow_status(2, 0);
    join_none
    wait_pairs(2 * SLOT_PAIRS + 300, 4 * 24000);
    while (status_follow)
      @(posedge clk);
    if (statuses_checked != 2)
      fail($sformatf("%0d of 2 status snapshots checked", statuses_checked));

    // Clearing the enable stops the slot at once, and only the FIFO's pairs still come out.
    ring_write(CONTROL, 8'h00);
    ring_acquire();
    now = ring_edge + 4;
    frame_at(now, '{8'h00, {1'b1, COMMIT}, 8'h01});
    while (ring_edge < now + 3)
      @(negedge ring_clk);
    at_commit = pairs_received;
    ring_release();
    wait_not_busy("enable cleared");
    wait_enabled(1'b0, "enable cleared");
    stop_stream();
    repeat (3000) @(posedge clk);
    $display("enable cleared: %0d pairs after the commit executed", pairs_received - at_commit);
    if (pairs_received - at_commit > 5)
      fail($sformatf("%0d pairs after the commit that cleared the enable, the FIFO holds 4",
                     pairs_received - at_commit));
    read_status(actual);
    counted = actual.slot_count;

    // Setting it again starts from sample 0 with cleared taps, phase and frequency.
    ring_write(CONTROL, 8'h01);
    ring_commit(refused);
    if (refused)
      fail("commit that sets the enable refused");
    wait_not_busy("enable set");
    wait_enabled(1'b1, "enable set");
    expect_pairs(CHECK_EXACT, SLOT_PAIRS);
    start_stream(SLOT_SAMPLES + 36);
    wait_pairs(SLOT_PAIRS, 2 * 24000);
    stop_stream();
    expected = expected_status[0];
    expected.slot_count = counted + 1;
    check_status(0, expected, "config_alt after the enable was set again");

    clear_enable_at_every_phase();
  endtask

  // ENABLE CLEARED AT EVERY WINDOW PHASE
  // Clearing the enable stops the engine in whatever cycle of a window the set applies, with reads
  // of that window still on their way through the slot buffer. Each phase is followed by a fresh
  // slot whose first pairs must match the model, so nothing of the stopped window may leak into it.
  localparam int PHASE_PAIRS = 120;

  // Core edges that have passed at ring edge X, from the two clocks' start times and periods.
  function automatic int cycle_at_ring_edge(input int ring_index);
    return int'($floor((38.7291 + 50.0 * real'(ring_index - 1) - clk_period / 2.0) / clk_period)) + 1;
  endfunction

  task automatic fresh_partial_slot(input string what);
    logic refused;

    ring_write(CONTROL, 8'h01);
    ring_commit(refused);
    if (refused)
      fail($sformatf("%s: commit that sets the enable refused", what));
    wait_not_busy(what);
    wait_enabled(1'b1, what);
    expect_pairs(CHECK_EXACT, SLOT_PAIRS);
    start_stream(SLOT_SAMPLES + 36);
    wait_pairs(PHASE_PAIRS, 2 * 24000);
  endtask

  task automatic clear_enable_at_every_phase();
    int windows = case_taps / 2;
    bit seen [] = new[windows];
    int reference;
    int first_edge;
    int phase;
    int covered = 0;
    logic refused;

    ring_write(CONTROL, 8'h00);
    ring_commit(refused);
    wait_not_busy("enable cleared before the phase sweep");
    wait_enabled(1'b0, "enable cleared before the phase sweep");
    for (int target = 0; target < windows; target++) begin
      fresh_partial_slot($sformatf("before the clear at phase %0d", target));
      ring_write(CONTROL, 8'h00);
      ring_acquire();
      reference = pair_edge[pair_edge.size() - 1];
      first_edge = ring_edge + 2;
      while ((cycle_at_ring_edge(first_edge + 3) - reference) % windows != target)
        first_edge = first_edge + 1;
      frame_at(first_edge, '{8'h00, {1'b1, COMMIT}, 8'h01});
      while (ring_edge < first_edge + 3)
        @(negedge ring_clk);
      phase = (cycle_history[slot_of(first_edge + 3)] - reference) % windows;
      ring_release();
      $display("enable cleared at cycle %0d, window phase %0d, after %0d pairs", cycle_history[slot_of(first_edge + 3)],
               phase, pairs_received);
      if (!seen[phase])
        covered = covered + 1;
      seen[phase] = 1'b1;
      wait_not_busy($sformatf("enable cleared at phase %0d", phase));
      wait_enabled(1'b0, $sformatf("enable cleared at phase %0d", phase));
      stop_stream();
      repeat (300) @(posedge clk);
    end
    fresh_partial_slot("after the clear at the last phase");
    stop_stream();
    $display("enable cleared at %0d of %0d window phases, each followed by %0d pairs bit for bit", covered,
             windows, PHASE_PAIRS);
    if (covered != windows)
      fail($sformatf("the enable was cleared at only %0d of %0d window phases", covered, windows));
  endtask

  // OVERRUN
  // llr_ready is held low from the first pair of slot 1 until the writer has started slot 3, so
  // slot 1 overruns and no other slot does.
  task automatic test_overrun();
    int slots = 5;
    int prefix = 0;
    int tail_errors = 0;
    int base = SLOT_PAIRS;
    status_t actual;

    load_case("overrun");
    reset_both();
    enable_case("overrun");
    expect_pairs(CHECK_RECORD, slots * SLOT_PAIRS);
    start_stream(slots * SLOT_SAMPLES + 36);
    wait_pairs(SLOT_PAIRS, 3 * 24000);
    check_status(0, expected_status[0], "overrun");
    wait_pairs(SLOT_PAIRS + 1, 24000);
    ready_mode = READY_LOW;
    while (samples_sent < 3 * SLOT_SAMPLES + 60)
      @(posedge clk);
    ready_mode = READY_HIGH;
    wait_pairs(2 * SLOT_PAIRS, 4000);
    check_overrun_count(1, 2, "after the overrun slot");
    wait_pairs(slots * SLOT_PAIRS, slots * 24000);
    stop_stream();

    // Slot 0 against the model
    for (int i = 0; i < SLOT_PAIRS; i++) begin
      pairs_compared = pairs_compared + 1;
      if (received[i] !== expected_llr[i])
        fail($sformatf("overrun slot 0 pair %0d: expected %h, got %h", i, expected_llr[i], received[i]));
    end

    // Slot 1: the model's pairs up to the overrun, then erasures only
    while (prefix < SLOT_PAIRS && received[base + prefix] === expected_llr[base + prefix])
      prefix = prefix + 1;
    for (int i = prefix; i < SLOT_PAIRS; i++)
      if (received[base + i] !== 12'h000) begin
        tail_errors = tail_errors + 1;
        if (tail_errors < 8)
          fail($sformatf("overrun slot 1 pair %0d: expected an erasure after %0d model pairs, got %h", i,
                         prefix, received[base + i]));
      end
    pairs_compared = pairs_compared + prefix;
    $display("overrun: slot 1 delivered %0d model pairs, then %0d erasures", prefix, SLOT_PAIRS - prefix);
    if (prefix == 0)
      fail("overrun slot 1: no pair agrees with the model before the stall");
    if (prefix == SLOT_PAIRS)
      fail("overrun slot 1: no erasure, the stall did not overrun");

    // Later slots: hard decisions against the transmitted bits
    for (int slot = 2; slot < slots; slot++) begin
      int bit_errors = 0;

      for (int i = 0; i < SLOT_PAIRS; i++) begin
        logic [11:0] pair = received[slot * SLOT_PAIRS + i];
        logic [1:0] bits = sent_bits[slot * SLOT_PAIRS + i];

        if (pair[11:6] == 0 || pair[11] != bits[1])
          bit_errors = bit_errors + 1;
        if (pair[5:0] == 0 || pair[5] != bits[0])
          bit_errors = bit_errors + 1;
      end
      $display("overrun: slot %0d has %0d bit errors against the transmitted bits (limit %0d)", slot,
               bit_errors, error_limit);
      if (bit_errors > error_limit)
        fail($sformatf("overrun: slot %0d has %0d bit errors, limit %0d", slot, bit_errors, error_limit));
    end
    check_overrun_count(1, slots, "at the end");
  endtask

  task automatic check_overrun_count(input int overruns, input int slots, input string what);
    status_t actual;
    logic [7:0] low;
    int start = ring_edge;

    do begin
      ring_read(SLOT_COUNT, low);
    end while (low != 8'(slots) && ring_edge - start < 400);
    read_status(actual);
    $display("overrun: status %s %s", what, status_text(actual));
    if (actual.overrun_count != overruns || actual.slot_count != slots)
      fail($sformatf("overrun %s: %0d slots and %0d overruns, expected %0d and %0d", what,
                     actual.slot_count, actual.overrun_count, slots, overruns));
  endtask

  // LONG STALL
  // From the enable, samples come every 4 cycles and the case's slots repeat in turn. llr_ready
  // falls in slot 0's data pass and stays low for at least 71 slots, so that every slot of the
  // stall overruns and about 68,000 erasures are owed. It then rises for good, with samples at the
  // nominal spacing. The erasures must end at a slot boundary, and the slots after them must carry
  // the transmitted bits in order.
  localparam int STALL_FROM_SAMPLE = 2650;
  localparam int STALL_SLOTS = 71;
  localparam int REAL_SLOTS = 2;
  localparam int FIFO_DEPTH = 4;
  localparam int LONG_STALL_CYCLES = 800000;

  // The erasures drain at up to one pair a cycle for about three slot times, in which the writer
  // overtakes three more slots. A release 162 samples into a writer slot ends the drain early in
  // one, so that the slot after the erasures does not overrun even at 36 taps.
  localparam int RELEASE_OFFSET = 162;

  task automatic test_long_stall();
    bit exact;
    bit overran = 1'b0;
    bit erasure_seen = 1'b0;
    int pairs_before;
    int stall_sample;
    int release_sample;
    int release_edge;
    int started;
    int next;
    int first_real = -1;
    int prefix = 0;
    int erased_slots;
    int first_slot;
    int slots;
    int owed;
    int delivered;
    int overruns;
    int whole_slots = 0;

    load_case("workload");
    exact = (TAPS_OVERRIDE == 0 || TAPS_OVERRIDE == case_taps);
    watchdog_cycles = cycle + LONG_STALL_CYCLES;
    reset_both();
    enable_case("long stall");
    expect_pairs(CHECK_RECORD, (STALL_SLOTS + 16) * SLOT_PAIRS);
    stream_stop = 1'b0;
    samples_sent = 0;
    slot_start_edge.delete();
    fast_samples = 1'b1;
    stream_end = (STALL_SLOTS + 16) * SLOT_SAMPLES + 36;
    fork
      drive_repeated_case();
    join_none
    wait (stream_running);

    // Stall in slot 0's data pass
    while (samples_sent < STALL_FROM_SAMPLE || pairs_received == 0)
      @(posedge clk);
    ready_mode = READY_LOW;
    @(negedge clk);
    pairs_before = pairs_received;
    stall_sample = samples_sent;
    release_sample = stall_sample + STALL_SLOTS * SLOT_SAMPLES - RELEASE_OFFSET;
    release_sample = (release_sample + SLOT_SAMPLES - 1) / SLOT_SAMPLES * SLOT_SAMPLES + RELEASE_OFFSET;
    $display("long stall: llr_ready low from sample %0d, after %0d pairs of slot 0", stall_sample, pairs_before);

    // Every slot of the stall overruns
    while (samples_sent < release_sample - RELEASE_OFFSET - SLOT_SAMPLES + 64)
      @(posedge clk);
    started = slot_start_edge.size();
    check_overrun_count(started - 2 > 255 ? 255 : started - 2, started - 2,
                        $sformatf("in the long stall, with %0d slots started", started));
    if (slot_start_edge.size() != started)
      fail("long stall: the writer started a slot while the status was read");

    // Release at the nominal sample rate
    while (samples_sent < release_sample)
      @(posedge clk);
    fast_samples = 1'b0;
    ready_mode = READY_HIGH;
    release_edge = cycle;
    started = slot_start_edge.size();
    $display("long stall: llr_ready high from sample %0d, %0d samples of stall, %0d slots started, %0d overrun",
             release_sample, release_sample - stall_sample, started, started - 2);

    // The first pair after the erasures
    next = pairs_before;
    while (first_real < 0 && cycle - release_edge < 6 * 24000) begin
      @(posedge clk);
      while (next < pairs_received && first_real < 0) begin
        if (received[next] === 12'h000)
          erasure_seen = 1'b1;
        else if (erasure_seen)
          first_real = next;
        next = next + 1;
      end
    end
    if (first_real < 0) begin
      fail($sformatf("long stall: no pair other than an erasure in %0d cycles after the release, %0d pairs",
                     cycle - release_edge, pairs_received));
      stop_stream();
      return;
    end

    $display("long stall: first pair after the erasures is pair %0d, at cycle %0d, %0d cycles after the release",
             first_real, pair_edge[first_real], pair_edge[first_real] - release_edge);

    // Slot 0 up to the stall
    if (exact) begin
      while (prefix < first_real && received[prefix] === expected_llr[prefix])
        prefix = prefix + 1;
      pairs_compared = pairs_compared + prefix;
      $display("long stall: slot 0 delivered %0d pairs as the model, %0d of them after llr_ready fell", prefix,
               prefix - pairs_before);
    end else begin
      while (prefix < first_real && received[prefix] !== 12'h000)
        prefix = prefix + 1;
      $display("long stall: slot 0 delivered %0d pairs, %0d of them after llr_ready fell, not compared with the model, whose vectors are for TAPS %0d",
               prefix, prefix - pairs_before, case_taps);
    end
    if (prefix < pairs_before)
      fail($sformatf("long stall slot 0 pair %0d: expected %h, got %h", prefix, expected_llr[prefix],
                     received[prefix]));
    if (prefix > pairs_before + FIFO_DEPTH)
      fail($sformatf("long stall: %0d pairs of slot 0 after llr_ready fell, the FIFO holds %0d", prefix - pairs_before,
                     FIFO_DEPTH));

    // Erasures up to the slot boundary after every slot that the writer overtook before the
    // last erasure left
    for (int i = prefix; i < first_real; i++)
      if (received[i] !== 12'h000)
        fail($sformatf("long stall: pair %0d is %h, an erasure expected after %0d pairs of slot 0", i, received[i],
                       prefix));
    erased_slots = slots_started_at(pair_edge[first_real - 1]) - 2;
    owed = erased_slots * SLOT_PAIRS - prefix;
    delivered = first_real - prefix;
    pairs_compared = pairs_compared + delivered;
    $display("long stall: %0d erasures delivered; slots 0 to %0d overran, so %0d were owed (%0d + %0d x %0d)",
             delivered, erased_slots - 1, owed, SLOT_PAIRS - prefix, erased_slots - 1, SLOT_PAIRS);
    if (delivered != owed) begin
      if (delivered < owed)
        fail($sformatf("long stall: %0d owed erasures lost; %0d delivered of %0d, and real pairs began at pair %0d, %0d pairs into slot %0d",
                       owed - delivered, delivered, owed, first_real, first_real % SLOT_PAIRS, first_real / SLOT_PAIRS));
      else
        fail($sformatf("long stall: %0d erasures delivered, %0d more than the %0d owed", delivered, delivered - owed,
                       owed));
      stop_stream();
      return;
    end

    // The first slot after the erasures may overrun while the engine catches up, and the stream
    // then carries one slot more.
    first_slot = erased_slots;
    slots = first_slot + REAL_SLOTS + 1;
    stream_end = slots * SLOT_SAMPLES + 36;
    pairs_expected = slots * SLOT_PAIRS;
    wait_pairs((first_slot + 1) * SLOT_PAIRS, 2 * 24000);
    if (pairs_received < (first_slot + 1) * SLOT_PAIRS) begin
      stop_stream();
      return;
    end
    if (received[(first_slot + 1) * SLOT_PAIRS - 1] !== 12'h000) begin
      slots = slots - 1;
      stream_end = slots * SLOT_SAMPLES + 36;
      pairs_expected = slots * SLOT_PAIRS;
    end
    wait_pairs(slots * SLOT_PAIRS, (REAL_SLOTS + 1) * 24000);
    stop_stream();
    if (pairs_received < slots * SLOT_PAIRS)
      return;

    // Slots after the erasures against the transmitted bits
    for (int slot = first_slot; slot < slots; slot++) begin
      int base = slot * SLOT_PAIRS;
      int source = (slot % case_slots) * SLOT_PAIRS;
      int real_pairs = SLOT_PAIRS;
      int bit_errors = 0;

      while (real_pairs > 0 && received[base + real_pairs - 1] === 12'h000)
        real_pairs = real_pairs - 1;
      for (int i = 0; i < real_pairs; i++) begin
        logic [11:0] pair = received[base + i];
        logic [1:0] bits = sent_bits[source + i];

        if (pair[11:6] == 0 || pair[11] != bits[1])
          bit_errors = bit_errors + 1;
        if (pair[5:0] == 0 || pair[5] != bits[0])
          bit_errors = bit_errors + 1;
      end
      pairs_compared = pairs_compared + SLOT_PAIRS;
      $display("long stall: slot %0d (case slot %0d) has %0d pairs and %0d erasures, %0d bit errors (limit %0d)", slot,
               slot % case_slots, real_pairs, SLOT_PAIRS - real_pairs, bit_errors, error_limit);
      if (real_pairs == SLOT_PAIRS)
        whole_slots = whole_slots + 1;
      else if (slot == first_slot && real_pairs > 0)
        overran = 1'b1;
      else
        fail($sformatf("long stall: slot %0d has %0d pairs and %0d erasures after the drain", slot, real_pairs,
                       SLOT_PAIRS - real_pairs));
      if (bit_errors > error_limit)
        fail($sformatf("long stall: slot %0d has %0d bit errors against case slot %0d, limit %0d", slot, bit_errors,
                       slot % case_slots, error_limit));
    end
    if (whole_slots < REAL_SLOTS)
      fail($sformatf("long stall: %0d whole slots after the erasures, %0d expected", whole_slots, REAL_SLOTS));

    overruns = erased_slots + overran;
    check_overrun_count(overruns > 255 ? 255 : overruns, slots, "at the end of the long stall");
    $display("long stall: %0d slots, %0d overrun, %0d cycles from the release to the last pair", slots, overruns,
             pair_edge[slots * SLOT_PAIRS - 1] - release_edge);
  endtask

  // CORE RESET
  task automatic wait_core_clear();
    while (!core_in_reset)
      @(posedge clk);
  endtask

  // Pulses rst_n, checks the bus and llr_valid through it, and offers a sample, llr_ready and a bus
  // word at the first edge after it ends.
  task automatic core_reset_in_traffic(input int edges);
    int first_edge;

    @(negedge clk);
    rst_n = 1'b0;
    wait_core_clear();
    llr_mode = CHECK_NONE;
    stop_stream();
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    first_edge = cycle + 1;
    smp_valid = 1'b1;
    smp_data = 24'($urandom);
    @(negedge clk);
    smp_valid = 1'b0;
    if (core_in_reset)
      fail($sformatf("core still in reset at edge %0d, the third edge after rst_n rose", first_edge));
  endtask

  task automatic check_reset_snapshot(input string what, input bit wait_clear, output logic enabled);
    status_t actual;
    logic [7:0] flags;
    int start = ring_edge;

    if (wait_clear)
      do begin
        ring_read(FLAGS, flags);
      end while (flags[1] && ring_edge - start < 300);
    ring_idle(60);
    read_status(actual);
    $display("status %s: %s", what, status_text(actual));
    enabled = actual.enabled[0];
    actual.enabled = 0;
    if (actual != 0)
      fail($sformatf("%s: status %s, counters and estimates should be zero", what, status_text(actual)));
  endtask

  // Enables, runs one fresh slot bit for bit, and returns at the edge of its last pair.
  task automatic fresh_slot(input bit enable, input bit with_status, input string what);
    if (enable)
      enable_case(what);
    expect_pairs(CHECK_EXACT, SLOT_PAIRS);
    statuses_checked = 0;
    start_stream(SLOT_SAMPLES + 36);
    if (with_status)
      fork
        follow_status(1, 0);
      join_none
    wait_pairs(SLOT_PAIRS, 2 * 24000);
    if (with_status) begin
      while (status_follow)
        @(posedge clk);
      if (statuses_checked != 1)
        fail($sformatf("%s: status after the slot not checked", what));
    end
    stop_stream();
  endtask

  task automatic test_core_reset();
    logic enabled;
    logic refused;
    logic [7:0] low;
    int last_pair;
    int arrival;

    load_case("workload");
    bus_dense = 1'b1;
    watchdog_cycles = 280000;
    reset_both();

    // Slot 0 whole, with the arrival of its snapshot at the ring measured from its last pair
    enable_case("core reset");
    expect_pairs(CHECK_EXACT, 2 * SLOT_PAIRS);
    start_stream(2 * SLOT_SAMPLES + 36);
    wait_pairs(SLOT_PAIRS, 2 * 24000);
    last_pair = cycle;
    do begin
      ring_read(SLOT_COUNT, low);
    end while (low != 8'h01 && cycle - last_pair < 2000);
    arrival = cycle - last_pair;
    $display("slot-end snapshot read back %0d cycles after the last pair", arrival);
    check_status(0, expected_status[0], "core reset");

    // A reset in slot 1's data pass while slot 2 comes in
    wait_pairs(SLOT_PAIRS + 400, 24000);
    core_reset_in_traffic(6 + $urandom % 6);
    $display("core reset after %0d pairs, at sample %0d", pairs_received, samples_sent);
    check_reset_snapshot("after a reset in mid-traffic", 1'b1, enabled);
    if (enabled)
      fail("FLAGS.enabled reads 1 after a core reset");
    expect_register(FLAGS, 8'h00, "after a core reset");

    // Short resets just after a slot end, while its snapshot is in transfer, at three offsets
    for (int attempt = 0; attempt < 3; attempt++) begin
      int offset = 2 + 10 * attempt;

      fresh_slot(1'b1, 1'b0, "after a core reset");
      repeat (offset) @(negedge clk);
      pulse_core_reset(2);
      check_reset_snapshot($sformatf("after a short reset %0d cycles after a slot end", offset), 1'b1, enabled);
      if (enabled)
        fail($sformatf("FLAGS.enabled reads 1 after a short core reset %0d cycles after a slot end", offset));
    end

    // A commit executed while the core is in reset, so its request is high when the reset ends
    @(negedge clk);
    rst_n = 1'b0;
    wait_core_clear();
    ring_commit(refused);
    if (refused)
      fail("commit during a core reset refused");
    @(negedge clk);
    rst_n = 1'b1;
    wait_not_busy("commit open across a core reset");
    check_reset_snapshot("after a commit open across a core reset", 1'b0, enabled);
    if (!enabled)
      fail("the transfer open across the core reset was not applied (FLAGS.enabled 0)");

    // The set applied after the reset runs a slot bit for bit
    fresh_slot(1'b0, 1'b1, "after a commit open across a core reset");
    if (bus_checked_in_reset == 0)
      fail("no bus word checked through a core reset");

    reset_at_tracking_end();
  endtask

  // RESET AT THE END OF A TRACKING PASS
  // A 2-cycle reset just after the filter has summed the last tracking symbol of a slot cuts that
  // symbol off between the filter and the tracker. With THRESHOLD 0 every slot counts exactly one
  // pilot mismatch, so the fresh slot after the reset shows whether any of the cut symbol reached the
  // noise estimate. The cut is placed from the first pair of the slot before, whose distance to the
  // sample that starts its slot is the same in every slot, and swept over five cycles.
  localparam int TRACKING_END_TO_FIRST_PAIR = 47;   // from the filter's last tracking product to the first pair

  task automatic reset_at_tracking_end();
    int windows = case_taps / 2;
    int starting_sample = SLOT_SAMPLES + windows - 1;   // completes word N/2 - 1 of the next slot
    int lead;
    int cut;
    logic refused;
    status_t expected;

    watchdog_cycles = cycle + 320000;
    pulse_core_reset(4);
    ring_write(7'h06, 8'h00);
    ring_write(7'h07, 8'h00);
    expected = expected_status[0];
    expected.mismatch_count = 1;
    for (int offset = -3; offset <= 2; offset++) begin
      string what = (offset == -3) ? "threshold 0, after a plain reset"
                                   : $sformatf("threshold 0, after a reset %0d cycles before the first pair",
                                               TRACKING_END_TO_FIRST_PAIR - offset + 1);

      ring_write(CONTROL, 8'h01);
      ring_commit(refused);
      if (refused)
        fail($sformatf("%s: commit refused", what));
      wait_not_busy(what);
      wait_enabled(1'b1, what);
      expect_pairs(CHECK_EXACT, 2 * SLOT_PAIRS);
      statuses_checked = 0;
      start_stream(2 * SLOT_SAMPLES + 36);
      wait_pairs(1, 2 * 24000);
      lead = pair_edge[0] - sample_edge[starting_sample];
      wait_pairs(SLOT_PAIRS, 24000);
      check_status(0, expected, what);
      if (offset == 2)
        break;

      // Pin first sampled low at the cut edge, for two edges
      while (samples_sent <= SLOT_SAMPLES + starting_sample)
        @(posedge clk);
      cut = sample_edge[SLOT_SAMPLES + starting_sample] + lead - TRACKING_END_TO_FIRST_PAIR + offset;
      while (cycle < cut - 1)
        @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      $display("core reset sampled low at cycles %0d and %0d, %0d cycles before the expected first pair", cut,
               cut + 1, sample_edge[SLOT_SAMPLES + starting_sample] + lead - cut);
      llr_mode = CHECK_NONE;
      stop_stream();
      if (pairs_received != SLOT_PAIRS)
        fail($sformatf("%0d pairs before the reset at the tracking end, %0d expected", pairs_received, SLOT_PAIRS));
      repeat (100) @(negedge clk);
    end
    stop_stream();
  endtask

  // RING RESET
  // Pin low from the falling edge before edge first_low, so the node is cleared at first_low + 2.
  task automatic ring_reset_pulse(input int first_low, input int last_low);
    while (ring_edge + 1 < first_low)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    while (ring_edge + 1 <= last_low)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic frame_at(input int first_edge, input logic [7:0] frame_bytes [$]);
    while (ring_edge + 1 < first_edge)
      @(negedge ring_clk);
    foreach (frame_bytes[i]) begin
      if (i > 0)
        @(negedge ring_clk);
      ring_in_strobe = 1'b1;
      ring_in_data = frame_bytes[i];
    end
    @(negedge ring_clk);
    ring_in_strobe = 1'b0;
  endtask

  task automatic collect_at(input int first_edge, input int length, input string what,
                            output ring_frame_t frame);
    ring_collect(first_edge, frame);
    if (frame.length != length)
      fail($sformatf("%s: %0d bytes came back, expected %0d", what, frame.length, length));
  endtask

  task automatic test_ring_reset();
    ring_frame_t frame;
    logic [7:0] flags;
    logic [7:0] value;
    logic refused;
    int now;
    status_t zero = '0;
    int applied = 0;

    load_case("config_alt");
    reset_both();

    // Ring reset while the commit of a whole set is in transfer. The node is cleared at the
    // edge after the commit executes.
    write_config(0, 1'b0);
    ring_acquire();
    now = ring_edge + 4;
    fork
      frame_at(now, '{8'h00, {1'b1, COMMIT}, 8'h01});
      ring_reset_pulse(now + 2, now + 4);
    join
    ring_idle(4);
    ring_release();
    check_defaults("after a ring reset during a transfer");
    ring_read(FLAGS, flags);
    $display("FLAGS %h after the ring reset", flags);
    if (flags[0]) begin
      ring_commit(refused);
      if (!refused)
        fail("commit accepted while FLAGS.busy was still set after a ring reset");
    end
    wait_not_busy("after a ring reset during a transfer");

    // The stream shows whether the core took the set: pairs exact, or none at all.
    expect_pairs(CHECK_EXACT, 3 * SLOT_PAIRS);
    start_stream(3 * SLOT_SAMPLES + 36);
    while (pairs_received == 0 && samples_sent < SLOT_SAMPLES + 600)
      @(posedge clk);
    if (pairs_received == 0) begin
      $display("ring reset during the transfer: the set was not applied");
      stop_stream();
      expect_register(FLAGS, 8'h00, "set not applied");
      write_config(0, 1'b1);
      wait_not_busy("second commit");
      wait_enabled(1'b1, "second commit");
      expect_pairs(CHECK_EXACT, 3 * SLOT_PAIRS);
      start_stream(3 * SLOT_SAMPLES + 36);
    end else begin
      $display("ring reset during the transfer: the set was applied whole");
    end
    fork
      follow_status(3, 0);
    join_none
    wait_pairs(300, 2 * 24000);

    // A write cut by the reset, and a read in the first ring cycle after it
    ring_acquire();
    now = ring_edge + 4;
    fork
      frame_at(now, '{8'h00, {1'b1, MU}, 8'h0A});
      ring_reset_pulse(now, now + 3);
    join
    frame_at(now + 6, '{8'h00, {1'b0, KP}, 8'h55});
    ring_release();
    collect_at(now + 6, 3, "read in the first cycle after a ring reset", frame);
    if (frame.bytes[0] !== 8'h80 || frame.bytes[2] !== default_value(KP))
      fail($sformatf("read of KP in the first cycle after a ring reset returned %h %h %h", frame.bytes[0],
                     frame.bytes[1], frame.bytes[2]));
    ring_idle(4);
    check_defaults("after a ring reset in traffic");
    check_status_registers(zero, "status copy after a ring reset");

    // A write whose first byte falls in the reset, so the node sees two bytes
    ring_acquire();
    now = ring_edge + 4;
    ring_reset_pulse(now, now + 2);
    frame_at(now + 4, '{8'h00, {1'b1, LEAK}, 8'h03});
    ring_release();
    collect_at(now + 5, 2, "frame cut by the end of a ring reset", frame);
    ring_idle(4);
    expect_register(LEAK, default_value(LEAK), "frame cut by the end of a ring reset");

    wait_pairs(3 * SLOT_PAIRS, 3 * 24000);
    while (status_follow)
      @(posedge clk);
    stop_stream();
    if (statuses_checked != 3)
      fail($sformatf("%0d of 3 status snapshots checked", statuses_checked));
  endtask
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload":    test_workload();
      "stall":       test_stall();
      "passthrough": test_passthrough();
      "ring":        test_ring();
      "overrun":     test_overrun();
      "misaligned":  test_misaligned();
      "cfo":         test_cfo();
      "config_alt":  test_config_alt();
      "overdrive":   test_overdrive();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "long_stall":  test_long_stall();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if ($test$plusargs("long_stall"))
      test_long_stall();
    finish_bench();
  end

endmodule
