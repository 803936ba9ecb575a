// Scan shift of a random pattern through all eight chains of the fse netlist at once.
module fse_scan_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;   // chains 0 to 6 on clk, chain 7 on ring_clk
  localparam int MARGIN = 64;       // shift cycles beyond the longest chain
  localparam time HALF_PERIOD = 20ns;
  localparam time RING_OFFSET = 7ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // CLOCKS
  // Both shift at 40 ns. ring_clk runs offset from clk, as the two are asynchronous.
  always #HALF_PERIOD clk = !clk;

  initial begin
    #RING_OFFSET;
    forever #HALF_PERIOD ring_clk = !ring_clk;
  end

  // DESIGN
  fse u_fse (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .smp_valid       (1'b0),
    .smp_data        (24'd0),
    .llr_valid       (),
    .llr_ready       (1'b0),
    .llr_data        (),
    .tbus_in_valid   (1'b0),
    .tbus_in_data    (128'd0),
    .tbus_out_valid  (),
    .tbus_out_data   (),
    .ring_in_strobe  (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_strobe (),
    .ring_out_data   (),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles += MARGIN;
  end

  // SHIFT
  // Each chain takes a new bit at every falling edge of its clock and is sampled there, so
  // sent[t] is shifted in at rising edge t and received[t] is scan_out after it.
  bit sent [CHAINS][$];
  bit received [CHAINS][$];
  int done [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = chain < CORE_CHAINS ? clk : ring_clk;
    logic [31:0] state = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);

    initial begin
      done[chain] = 0;
      scan_in[chain] = state[0];
      sent[chain].push_back(state[0]);
      for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
        @(negedge chain_clock);
        received[chain].push_back(scan_out[chain]);
        state = next_state(state);
        scan_in[chain] = state[0];
        sent[chain].push_back(state[0]);
      end
      done[chain] = 1;
    end
  end

  // COMPARE
  // After rising edge t, a chain of L flops shows the bit sent at edge t - L + 1.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int t = delay - 1; t < cycles; t++) begin
      if (received[chain][t] != sent[chain][t - delay + 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int passed = 0;
    int failed = 0;
    #1ns;
    wait (done.sum() == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      int wrong;
      clock_name = chain < CORE_CHAINS ? "clk" : "ring_clk";
      if (length[chain] < 1) begin
        $display("chain %0d %s: FAIL, no length given", chain, clock_name);
        failed++;
        continue;
      end
      wrong = mismatches(chain, length[chain]);
      if (wrong == 0) begin
        $display("chain %0d %s length %0d: PASS, %0d bits", chain, clock_name, length[chain],
                 cycles - length[chain] + 1);
        passed++;
      end else begin
        int seen = 0;
        for (int delay = 1; delay <= cycles - MARGIN / 2 && seen == 0; delay++) begin
          if (mismatches(chain, delay) == 0) begin
            seen = delay;
          end
        end
        $display("chain %0d %s length %0d: FAIL, %0d of %0d bits wrong, %s", chain, clock_name,
                 length[chain], wrong, cycles - length[chain] + 1,
                 seen > 0 ? $sformatf("shifts as a chain of %0d", seen) : "no chain length fits");
        failed++;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
