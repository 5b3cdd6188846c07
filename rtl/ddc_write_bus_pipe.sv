// ============================================================================
// ddc_write_bus_pipe.sv  Die-memory write bus, two register stages
// ============================================================================

module ddc_write_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dmw_in_valid,
  input  logic [127:0] dmw_in_data,
  output logic         dmw_out_valid,
  output logic [127:0] dmw_out_data
);

  logic         south_valid;
  logic [127:0] south_data;
  logic         south_clk;
  logic         north_clk;

  // --------------------------------------------------------------------------
  // South stage, beside the input pins
  // --------------------------------------------------------------------------
  ddc_clock_gate u_south_gate (
    .clk       (clk),
    .enable    (dmw_in_valid),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= dmw_in_valid;
    end
  end

  always_ff @(posedge south_clk or negedge rst_n) begin
    if (!rst_n) begin
      south_data <= '0;
    end else begin
      south_data <= dmw_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // North stage, beside the output pins
  // --------------------------------------------------------------------------
  ddc_clock_gate u_north_gate (
    .clk       (clk),
    .enable    (south_valid),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmw_out_valid <= 1'b0;
    end else begin
      dmw_out_valid <= south_valid;
    end
  end

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      dmw_out_data <= '0;
    end else begin
      dmw_out_data <= south_data;
    end
  end

endmodule
