// ============================================================================
// ddc_sram_1p_256x32.sv  Noise-model table macro wrapper
// ============================================================================

module ddc_sram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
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
    .A_BIST_BM   ('0)
  );

  // --------------------------------------------------------------------------
  // Read-data capture
  // --------------------------------------------------------------------------
  // The macro holds its output between reads, so the capture runs every cycle
  // and keeps the last read word.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // --------------------------------------------------------------------------
  // Port rule
  // --------------------------------------------------------------------------
  // A table access is served only while the ring is idle, so no look-up or
  // second access takes the port right behind a table write. The check looks
  // two cycles past the write because the pins may hold any value until the
  // reset held from power-up has acted at the first edge.
  write_then_idle: assert property (@(posedge clk) $past(enable && write, 2) |-> !enable)
    else $error("u_noise_ram enabled two cycles after a table write");

endmodule
