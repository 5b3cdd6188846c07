// ============================================================================
// reset_xcheck_tb.sv  Control outputs known after both resets
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD    = 8.333;
  localparam real PCLK_PERIOD   = 20.0;
  localparam int  SETTLE_CYCLES = 16;
  localparam int  CHECK_CYCLES  = 1200;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic dmw_in_valid = 1'bx;
  logic apb_psel     = 1'bx;

  logic         evt_tvalid;
  logic [63:0]  evt_tdata;
  logic         evt_tlast;
  logic         dmw_out_valid;
  logic [127:0] dmw_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  always #(CLK_PERIOD / 2.0)  clk  = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Every input is unknown but the clocks, the resets and the two test
  // controls, which the functional mode holds low. The write bus valid and
  // the APB select go idle when the resets are released, because each
  // passes an unknown on to an output (dmw_out_valid, apb_pready).
  ddc_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .pix_valid       (1'bx),
    .pix_test        ('x),
    .pix_ref         ('x),
    .pix_line_start  (1'bx),
    .pix_swath_start (1'bx),
    .pix_swath_end   (1'bx),
    .evt_tvalid      (evt_tvalid),
    .evt_tready      (1'bx),
    .evt_tdata       (evt_tdata),
    .evt_tlast       (evt_tlast),
    .dmw_in_valid    (dmw_in_valid),
    .dmw_in_data     ('x),
    .dmw_out_valid   (dmw_out_valid),
    .dmw_out_data    (dmw_out_data),
    .apb_psel        (apb_psel),
    .apb_penable     (1'bx),
    .apb_pwrite      (1'bx),
    .apb_paddr       ('x),
    .apb_pwdata      ('x),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // Control outputs
  logic [12:0] control;
  assign control = {evt_tvalid, evt_tlast, dmw_out_valid, apb_pready, apb_pslverr, scan_out};

  int unknown_cycles = 0;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Both resets asserted from time zero, released apart and off the edges
    #(20 * PCLK_PERIOD + 1.3);
    dmw_in_valid = 1'b0;
    apb_psel     = 1'b0;
    rst_n        = 1'b1;
    #(3 * PCLK_PERIOD + 2.9);
    presetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge pclk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 10) begin
          $display("%t: evt_tvalid %b evt_tlast %b dmw_out_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                   $time, evt_tvalid, evt_tlast, dmw_out_valid, apb_pready, apb_pslverr, scan_out);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles == 0) begin
      $display("RESET XCHECK PASS: control outputs known for %0d clk cycles", CHECK_CYCLES);
    end else begin
      $display("RESET XCHECK FAIL: control outputs unknown in %0d of %0d clk cycles", unknown_cycles, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
