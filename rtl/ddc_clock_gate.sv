// ============================================================================
// ddc_clock_gate.sv  Latch-based clock gate with scan enable
// ============================================================================

module ddc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

  // Gated clock inside its source pulse. The check is deferred to the end of
  // the time step, where clk and gated_clk have both settled.
  gated_clk_in_pulse: assert final (clk || !gated_clk)
    else $error("gated_clk high outside a high phase of clk");

endmodule
