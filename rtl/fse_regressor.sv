// Word path of the engine: window words for the filter lanes and the regressor delay line of the update lanes.
module fse_regressor #(
  parameter int L = 9,
  parameter int CYCLE_WIDTH = 5
) (
  input  logic                   clk,             // engine clock
  input  logic [CYCLE_WIDTH-1:0] cycle,           // window cycle of read_data
  input  logic                   take_register,   // cycle 0 without a read: word 0 is word 1 of the last window
  input  logic                   load_register,   // cycle 1 of a symbol window
  input  logic [47:0]            read_data,
  output logic [47:0]            filter_word,     // word of the last cycle, for the filter lanes
  output logic                   filter_first,    // filter_word is word 0 of its window
  output logic [47:0]            regressor_word   // word of the pair at the update position
);

  localparam logic [CYCLE_WIDTH-1:0] FIRST_PAIR_CYCLE = CYCLE_WIDTH'(L - 1);
  localparam logic [CYCLE_WIDTH-1:0] FIRST_LOAD_CYCLE = CYCLE_WIDTH'(L + 1);

  // WORD 0 OF THE NEXT WINDOW
  logic [47:0] word_register;
  logic [47:0] lane_word;

  always_ff @(posedge clk) begin
    if (load_register) begin
      word_register <= read_data;
    end
  end

  assign lane_word = take_register ? word_register : read_data;

  // FILTER WORD
  // The word is registered before the multipliers, and the lanes take the pair that has just left the
  // head of the bank.
  always_ff @(posedge clk) begin
    filter_word <= lane_word;
    filter_first <= (cycle == '0);
  end

  // DELAY LINE OF L+1 WORDS
  // Word j of window s is word j-1 of window s+1, which reaches the update lanes L+1 steps later.
  // The last stage loads word 0 of the last window in the cycle before pair 0 reaches the lanes.
  logic [47:0] delay [1:L];
  logic [47:0] first_word;

  always_ff @(posedge clk) begin
    delay[1] <= filter_word;
    for (int k = 2; k < L; k++) begin
      delay[k] <= delay[k - 1];
    end
    delay[L] <= (cycle == FIRST_PAIR_CYCLE) ? first_word : delay[L - 1];
  end

  // WORD 0 FOR THE UPDATE LANES
  // Word 0 of window s leaves the delay line at cycle L+1 of window s and is needed at cycle L of
  // window s+1, so it is caught here for one window.
  always_ff @(posedge clk) begin
    if (cycle == FIRST_LOAD_CYCLE) begin
      first_word <= delay[L];
    end
  end

  assign regressor_word = delay[L];

endmodule
