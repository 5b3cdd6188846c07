// ============================================================================
// clock_gate_model.v  Kit clock gate for simulation from Liberty
// ============================================================================

// Liberty gives sg13g2_slgcp_1 as a state table, which read_liberty leaves
// out. The latch is open while CLK is low (latch_posedge_precontrol).
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
