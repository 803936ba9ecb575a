// Ring register file with the configuration holding set and the status copy.
module fse_ring_regs (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         scan_en,
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [6:0]   reg_address,
  input  logic [7:0]   reg_write_data,
  output logic [7:0]   reg_read_data,
  output logic         reg_refused,
  output logic [165:0] holding_config,
  output logic         commit_request,
  input  logic         commit_ack,       // synchronized core acknowledge
  input  logic [72:0]  status_data,
  input  logic         status_load
);

  // ADDRESSES
  localparam logic [6:0] CONTROL        = 7'h00;
  localparam logic [6:0] MU             = 7'h01;
  localparam logic [6:0] LEAK           = 7'h02;
  localparam logic [6:0] KP             = 7'h03;
  localparam logic [6:0] KI             = 7'h04;
  localparam logic [6:0] LLR_SHIFT      = 7'h05;
  localparam logic [6:0] THRESHOLD_LOW  = 7'h06;
  localparam logic [6:0] THRESHOLD_HIGH = 7'h07;
  localparam logic [6:0] PILOT          = 7'h10;
  localparam logic [6:0] COMMIT         = 7'h20;
  localparam logic [6:0] FLAGS          = 7'h21;
  localparam logic [6:0] STATUS         = 7'h30;

  logic         enable;
  logic [3:0]   mu;
  logic [3:0]   leak;
  logic [3:0]   kp;
  logic [3:0]   ki;
  logic [4:0]   llr_shift;
  logic [15:0]  threshold;
  logic [127:0] pilot;
  logic [72:0]  status_copy;
  logic [72:0]  status_view;
  logic         busy;
  logic         commit_write;
  logic         commit_accept;
  logic         holding_clk;
  logic         status_enable;
  logic         status_clk;

  assign busy          = commit_request || commit_ack;
  assign commit_write  = reg_write && reg_address == COMMIT;
  assign commit_accept = commit_write && !busy;
  assign reg_refused   = commit_write && busy;

  // RING REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      enable    <= 1'b0;
      mu        <= 4'h6;
      leak      <= 4'hc;
      kp        <= 4'h1;
      ki        <= 4'h6;
      llr_shift <= 5'h12;
      threshold <= 16'h4000;
      pilot     <= 128'h0;
    end else if (reg_write) begin
      case (reg_address)
        CONTROL:        enable          <= reg_write_data[0];
        MU:             mu              <= reg_write_data[3:0];
        LEAK:           leak            <= reg_write_data[3:0];
        KP:             kp              <= reg_write_data[3:0];
        KI:             ki              <= reg_write_data[3:0];
        LLR_SHIFT:      llr_shift       <= reg_write_data[4:0];
        THRESHOLD_LOW:  threshold[7:0]  <= reg_write_data;
        THRESHOLD_HIGH: threshold[15:8] <= reg_write_data;
        default: begin
          for (int index = 0; index < 16; index++) begin
            if (reg_address == PILOT + 7'(index)) begin
              pilot[8 * index +: 8] <= reg_write_data;
            end
          end
        end
      endcase
    end
  end

  // HOLDING SET
  // Kept through a ring reset, so an open transfer carries either the whole set
  // or nothing to the core. The gate is the load enable.
  fse_clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_config <= {pilot, threshold, llr_shift, ki, kp, leak, mu, enable};
  end

  // COMMIT REQUEST
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
    end else if (commit_accept) begin
      commit_request <= 1'b1;
    end else if (commit_ack) begin
      commit_request <= 1'b0;
    end
  end

  // STATUS COPY
  assign status_enable = status_load || ring_reset;

  fse_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_reset) begin
      status_copy <= 73'h0;
    end else begin
      status_copy <= status_data;
    end
  end

  // A snapshot arriving in the cycle of a read is returned by that read.
  assign status_view = status_load ? status_data : status_copy;

  // READ DATA
  always_comb begin
    reg_read_data = 8'h00;
    if (reg_read) begin
      case (reg_address)
        CONTROL:        reg_read_data = {7'h0, enable};
        MU:             reg_read_data = {4'h0, mu};
        LEAK:           reg_read_data = {4'h0, leak};
        KP:             reg_read_data = {4'h0, kp};
        KI:             reg_read_data = {4'h0, ki};
        LLR_SHIFT:      reg_read_data = {3'h0, llr_shift};
        THRESHOLD_LOW:  reg_read_data = threshold[7:0];
        THRESHOLD_HIGH: reg_read_data = threshold[15:8];
        COMMIT:         reg_read_data = {7'h0, busy};
        FLAGS:          reg_read_data = {6'h0, status_view[72], busy};
        default: begin
          // Constant byte indices, because Yosys reads a part-select at 8 * address as byte 0 or 1.
          for (int index = 0; index < 16; index++) begin
            if (reg_address == PILOT + 7'(index)) begin
              reg_read_data = pilot[8 * index +: 8];
            end
          end
          for (int index = 0; index < 9; index++) begin
            if (reg_address == STATUS + 7'(index)) begin
              reg_read_data = status_view[8 * index +: 8];
            end
          end
        end
      endcase
    end
  end

endmodule
