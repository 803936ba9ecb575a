// Register ring node that parses, executes and forwards three-byte frames.
module fse_ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_in_strobe,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_strobe,
  output logic [7:0] ring_out_data,
  output logic       reg_write,
  output logic       reg_read,
  output logic [6:0] reg_address,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data,
  input  logic       reg_refused
);

  localparam int STAGES = 4;

  logic       strobe  [STAGES];      // stage 0 holds the newest byte
  logic [7:0] data    [STAGES];
  logic       frame;
  logic       execute;
  logic [7:0] hop_out;
  logic [7:0] data_out;

  // FRAME DETECTION
  // With the data byte in stage 0, the address in stage 1 and the hop in stage 2,
  // the frame is exactly three bytes when stage 3 and the input carry no strobe.
  // The input strobe is used before its register, so that the frame executes at
  // the edge after its last byte.
  assign frame = strobe[0] && strobe[1] && strobe[2]
              && !strobe[3]
              && !ring_in_strobe
              && !data[2][7];
  assign execute = frame && data[2][5:0] == 6'd0 && !ring_reset;

  // REGISTER PORT
  assign reg_write      = execute && data[1][7];
  assign reg_read       = execute && !data[1][7];
  assign reg_address    = data[1][6:0];
  assign reg_write_data = data[0];

  // FRAME EDITS
  always_comb begin
    hop_out  = data[2];
    data_out = data[0];
    if (execute) begin
      hop_out = {1'b1, reg_refused, 6'd0};
      if (!data[1][7]) begin
        data_out = reg_read_data;
      end
    end else if (frame) begin
      hop_out = {data[2][7:6], data[2][5:0] - 6'd1};
    end
  end

  // STAGES
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      for (int i = 0; i < STAGES; i++) begin
        strobe[i]  <= 1'b0;
        data[i]    <= 8'h00;
      end
    end else begin
      strobe[0]  <= ring_in_strobe;
      data[0]    <= ring_in_data;
      strobe[1]  <= strobe[0];
      data[1]    <= data_out;
      strobe[2]  <= strobe[1];
      data[2]    <= data[1];
      strobe[3]  <= strobe[2];
      data[3]    <= hop_out;
    end
  end

  assign ring_out_strobe = strobe[3];
  assign ring_out_data   = data[3];

endmodule
