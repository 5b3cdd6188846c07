// ============================================================================
// ddc_sram_2p_512x32.sv  Histogram two-port macro wrapper
// ============================================================================

module ddc_sram_2p_512x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] macro_rdata;
  logic [31:0] unused_port_b_rdata;

  // --------------------------------------------------------------------------
  // Macro, port A reads and port B writes
  // --------------------------------------------------------------------------
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // --------------------------------------------------------------------------
  // Read-data capture
  // --------------------------------------------------------------------------
  // The macro holds its output between reads, so the capture runs every cycle
  // and keeps the last read word.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
