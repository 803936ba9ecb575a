// Word path of the engine: word-0 register of the filter window and regressor delay line of the update lanes.
module fse_regressor #(
  parameter int L = 8,
  parameter int CYCLE_WIDTH = 5
) (
  input  logic                   clk,             // engine clock
  input  logic [CYCLE_WIDTH-1:0] cycle,           // window cycle at the lanes
  input  logic                   take_register,   // cycle 0 without a read: word 0 is word 1 of the last window
  input  logic                   load_register,   // cycle 1 of a symbol window
  input  logic [47:0]            read_data,
  output logic [47:0]            lane_word,       // word of this cycle for the filter lanes
  output logic [47:0]            regressor_word   // word of the pair at the update position
);

  localparam logic [CYCLE_WIDTH-1:0] FIRST_PAIR_CYCLE = CYCLE_WIDTH'(L);
  localparam logic [CYCLE_WIDTH-1:0] FIRST_LOAD_CYCLE = CYCLE_WIDTH'(L + 1);

  // WORD 0 OF THE NEXT WINDOW
  logic [47:0] word_register;

  always_ff @(posedge clk) begin
    if (load_register) begin
      word_register <= read_data;
    end
  end

  assign lane_word = take_register ? word_register : read_data;

  // DELAY LINE OF L+1 WORDS
  // Word j of window s is word j-1 of window s+1, which reaches the update lanes L+1 steps later.
  logic [47:0] delay [L + 1];

  always_ff @(posedge clk) begin
    delay[0] <= lane_word;
    for (int k = 1; k <= L; k++) begin
      delay[k] <= delay[k - 1];
    end
  end

  // WORD 0 FOR THE UPDATE LANES
  // Word 0 of window s leaves the delay line at cycle L+1 of window s and is needed at cycle L of
  // window s+1, so it is caught here for one window.
  logic [47:0] first_word;

  always_ff @(posedge clk) begin
    if (cycle == FIRST_LOAD_CYCLE) begin
      first_word <= delay[L];
    end
  end

  assign regressor_word = (cycle == FIRST_PAIR_CYCLE) ? first_word : delay[L];

endmodule
