// Wrapper around one 256x48 single-port SRAM macro of the kit.
module fse_sram (
  input  logic        clk,
  input  logic        scan_mode,    // holds the macro disabled
  input  logic        select,       // access at the edge ending this cycle
  input  logic        write,        // 1 write, 0 read
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic memory_enable;

  assign memory_enable = select && !scan_mode;

  // MACRO
  // A_DLY is tied to 1 as the datasheet recommends. The BIST port is unused and
  // held inactive, and every write stores the whole word.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (48'h0),
    .A_BIST_BM   (48'h0)
  );

endmodule
