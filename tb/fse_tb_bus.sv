`timescale 1ns/1ps

module fse_tb_bus (
  input  logic         clk,
  input  logic         core_in_reset,  // core domain cleared at this edge
  input  logic         dense,          // long bursts of valid words
  output logic         tbus_in_valid,
  output logic [127:0] tbus_in_data,
  input  logic         tbus_out_valid,
  input  logic [127:0] tbus_out_data,
  output int           checked,
  output int           checked_in_reset,
  output int           mismatches
);

  localparam int DEPTH = 8;

  logic         valid_history [DEPTH];
  logic [127:0] data_history [DEPTH];
  logic         reset_history [DEPTH];
  logic [127:0] last_out_data;
  logic         out_data_known = 1'b0;
  int           edge_count = 0;
  int           burst_left = 0;
  logic         burst_valid = 1'b0;

  initial begin
    tbus_in_valid = 1'b0;
    tbus_in_data = '0;
    checked = 0;
    checked_in_reset = 0;
    mismatches = 0;
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // DRIVER
  always @(negedge clk) begin
    if (burst_left == 0) begin
      burst_valid = ~burst_valid;
      if (dense)
        burst_left = burst_valid ? 1 + ($urandom % 200) : 1 + ($urandom % 4);
      else
        burst_left = burst_valid ? 1 + ($urandom % 30) : 1 + ($urandom % 12);
    end
    burst_left = burst_left - 1;
    tbus_in_valid = burst_valid;
    tbus_in_data = random_word();
  end

  // CHECKER
  // The output sampled at edge m is the input sampled at edge m-2.
  always @(posedge clk) begin
    int source;

    edge_count = edge_count + 1;
    source = (edge_count - 2) % DEPTH;
    if (edge_count > 2) begin
      if (tbus_out_valid !== valid_history[source]) begin
        mismatches = mismatches + 1;
        $display("ERROR tbus: edge %0d samples tbus_out_valid %b, expected %b from edge %0d",
                 edge_count, tbus_out_valid, valid_history[source], edge_count - 2);
      end
      if (valid_history[source]) begin
        if (tbus_out_data !== data_history[source]) begin
          mismatches = mismatches + 1;
          $display("ERROR tbus: edge %0d samples tbus_out_data %h, expected %h", edge_count,
                   tbus_out_data, data_history[source]);
        end
        checked = checked + 1;
        if (reset_history[source] || core_in_reset)
          checked_in_reset = checked_in_reset + 1;
        out_data_known = 1'b1;
      end else if (out_data_known && tbus_out_data !== last_out_data) begin
        mismatches = mismatches + 1;
        $display("ERROR tbus: edge %0d samples tbus_out_data %h, changed without a valid word",
                 edge_count, tbus_out_data);
      end
    end
    last_out_data = tbus_out_data;

    valid_history[edge_count % DEPTH] = tbus_in_valid;
    data_history[edge_count % DEPTH] = tbus_in_data;
    reset_history[edge_count % DEPTH] = core_in_reset;
  end

endmodule
