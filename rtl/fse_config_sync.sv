// Four-phase transfer of the configuration to the core and of status snapshots to the ring.
module fse_config_sync (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic [165:0] holding_config,
  input  logic         commit_request,
  output logic         commit_ack,
  output logic [165:0] staged_config,
  output logic         staged_valid,
  input  logic [72:0]  status_snapshot,
  input  logic         status_send,
  output logic [72:0]  status_data,
  output logic         status_load
);

  // Both directions move held data with a request and an acknowledge, and only
  // those two bits pass through synchronizers.

  // CONFIGURATION, CORE SIDE
  logic config_request_synced;
  logic config_ack;

  fse_sync u_config_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (config_request_synced)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_ack   <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      config_ack   <= config_request_synced;
      staged_valid <= config_request_synced && !config_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (config_request_synced && !config_ack) begin
      staged_config <= holding_config;
    end
  end

  // CONFIGURATION, RING SIDE
  fse_sync u_config_ack_sync (
    .clk      (ring_clk),
    .data_in  (config_ack),
    .data_out (commit_ack)
  );

  // STATUS, CORE SIDE
  // After a core reset the request stays low for 40 cycles and until the
  // acknowledge is seen low, so the ring sees the request fall before the reset
  // snapshot raises it again.
  localparam logic [5:0] RESET_HOLD = 6'd40;

  logic        status_request;
  logic        status_request_synced;
  logic        status_ack;
  logic        status_ack_synced;
  logic        status_pending;
  logic [72:0] status_due;
  logic [5:0]  hold_count;
  logic        status_start;

  fse_sync u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

  assign status_start = status_pending && !status_request && !status_ack_synced && hold_count == 6'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
      status_pending <= 1'b1;
      hold_count     <= RESET_HOLD;
    end else begin
      if (hold_count != 6'd0) begin
        hold_count <= hold_count - 6'd1;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_ack_synced) begin
        status_request <= 1'b0;
      end
      if (status_send) begin
        status_pending <= 1'b1;
      end else if (status_start) begin
        status_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_due <= 73'h0;
    end else if (status_send) begin
      status_due <= status_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_data <= status_due;
    end
  end

  // STATUS, RING SIDE
  fse_sync u_status_request_sync (
    .clk      (ring_clk),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_synced;
    end
  end

  assign status_load = status_request_synced && !status_ack && !ring_reset;

endmodule
