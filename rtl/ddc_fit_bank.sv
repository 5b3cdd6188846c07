// ============================================================================
// ddc_fit_bank.sv  Fit results, two banks of eight windows
// ============================================================================

module ddc_fit_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fit_write,
  input  logic [2:0]  fit_write_window,
  input  logic [7:0]  fit_write_tag,
  input  logic [11:0] fit_gain,
  input  logic [11:0] fit_offset,
  input  logic [2:0]  fit_class,

  input  logic        band_abandoned,
  input  logic [7:0]  band_tag,

  input  logic        fb_read_bank,
  input  logic [2:0]  fb_read_window,
  output logic [11:0] fb_gain,
  output logic [11:0] fb_offset,
  output logic [2:0]  fb_class,
  output logic [7:0]  fb_tag,
  output logic        fb_valid,

  output logic        fb_write,
  output logic [7:0]  fb_write_tag
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Entry index {bank, window}, where the bank is the band sequence bit 0.
  // Each entry has its own clock gate, so a write needs no hold multiplexer.
  // An abandoned band writes no fit, so the notice of its abandon clears the
  // valid bit of every entry that holds its tag, which the band would
  // otherwise match 256 sequence numbers later. Tag bit 0 is the bank, so no
  // entry of the other bank compares equal. A cleared entry also takes the
  // write data, which is never read while it is invalid.
  typedef struct packed {
    logic        valid;
    logic [7:0]  tag;
    logic [2:0]  class_number;
    logic [11:0] offset;
    logic [11:0] gain;
  } entry_t;

  entry_t     entry [16];
  entry_t     write_entry;
  logic [3:0] write_index;

  assign write_index = {fit_write_tag[0], fit_write_window};
  assign write_entry = {1'b1, fit_write_tag, fit_class, fit_offset, fit_gain};

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic   entry_clk;
    logic   write_here;
    logic   invalidate_here;
    entry_t stored;

    assign write_here      = fit_write && (write_index == 4'(e));
    assign invalidate_here = band_abandoned && stored.valid && (stored.tag == band_tag);

    ddc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_here || invalidate_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored       <= write_entry;
        stored.valid <= write_here;
      end
    end

    assign entry[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // The entry is registered beside the bank, so the wires back to the
  // correction have a cycle of their own. An entry written at an edge is
  // seen by a read address launched at that edge or later.
  entry_t read_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
    end else begin
      read_entry <= entry[{fb_read_bank, fb_read_window}];
    end
  end

  assign fb_gain   = read_entry.gain;
  assign fb_offset = read_entry.offset;
  assign fb_class  = read_entry.class_number;
  assign fb_tag    = read_entry.tag;
  assign fb_valid  = read_entry.valid;

  // --------------------------------------------------------------------------
  // Write notice
  // --------------------------------------------------------------------------
  logic notice_clk;

  ddc_clock_gate u_notice_clock_gate (
    .clk       (clk),
    .enable    (fit_write | fb_write),
    .scan_en   (scan_en),
    .gated_clk (notice_clk)
  );

  always_ff @(posedge notice_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_write     <= 1'b0;
      fb_write_tag <= '0;
    end else begin
      fb_write     <= fit_write;
      fb_write_tag <= fit_write_tag;
    end
  end

endmodule
