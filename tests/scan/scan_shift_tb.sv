// ============================================================================
// scan_shift_tb.sv  Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 256;
  localparam real SHIFT_PERIOD = 40.0;

  // CHAIN_LENGTH[CHAINS], from the stitching report
  `include "scan_lengths.svh"

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = (CHAIN_LENGTH[chain] > result) ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  // Room to find a chain up to twice as long as the longest expected one
  localparam int CYCLES = 2 * longest() + PATTERN_BITS;

  logic       clk       = 1'b0;
  logic       pclk      = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk  = ~clk;
  always #(SHIFT_PERIOD / 2.0) pclk = ~pclk;

  // Shift mode, resets held inactive, functional inputs idle
  ddc_channel dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .pix_valid       (1'b0),
    .pix_test        (8'd0),
    .pix_ref         (8'd0),
    .pix_line_start  (1'b0),
    .pix_swath_start (1'b0),
    .pix_swath_end   (1'b0),
    .evt_tvalid      (),
    .evt_tready      (1'b0),
    .evt_tdata       (),
    .evt_tlast       (),
    .dmw_in_valid    (1'b0),
    .dmw_in_data     (128'd0),
    .dmw_out_valid   (),
    .dmw_out_data    (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Stimulus and capture
  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 + 32'h9e37_79b9 * chain;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[0];
      end
    end
  end

  // Inputs change and outputs are sampled on the falling edge, so the bit
  // sampled at cycle u left the chain's input at cycle u - length.
  initial begin
    int failures = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int mismatches;
      measured   = 0;
      mismatches = 0;

      // Shortest delay at which the pattern comes out
      for (int delay = 1; delay + PATTERN_BITS <= CYCLES && measured == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
          if (received[chain][delay + bit_index] != sent[chain][bit_index]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = delay;
        end
      end

      // Every bit after the expected length
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (received[chain][cycle] != sent[chain][cycle - CHAIN_LENGTH[chain]]) begin
          mismatches++;
        end
      end

      if (measured == CHAIN_LENGTH[chain] && mismatches == 0) begin
        $display("chain %0d  length %4d  expected %4d  bits checked %4d  pass",
                 chain, measured, CHAIN_LENGTH[chain], CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d  length %4s  expected %4d  mismatches %4d  FAIL",
                 chain, measured ? $sformatf("%0d", measured) : "none", CHAIN_LENGTH[chain], mismatches);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
