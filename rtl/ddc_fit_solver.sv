// ============================================================================
// ddc_fit_solver.sv  Window gain, offset and contrast class
// ============================================================================

module ddc_fit_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [17:0]  fit_min_count,
  input  logic [223:0] fit_class_threshold,

  input  logic         sums_valid,
  input  logic [2:0]   sums_window,
  input  logic [7:0]   sums_band_seq,
  input  logic         sums_copy,
  input  logic [8:0]   sum_n,
  input  logic [12:0]  sum_r,
  input  logic [12:0]  sum_t,
  input  logic [17:0]  sum_rr,
  input  logic [17:0]  sum_rt,

  output logic         fit_write,
  output logic [2:0]   fit_write_window,
  output logic [7:0]   fit_write_tag,
  output logic [11:0]  fit_gain,
  output logic [11:0]  fit_offset,
  output logic [2:0]   fit_class
);

  // The sums stay on the accumulator's held set for the whole run, because
  // the next window cannot end within 64 cycles.

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  localparam int StepMulNrr     = 0;
  localparam int StepMulRr      = 1;
  localparam int StepMulNrt     = 2;
  localparam int StepMulRt      = 3;
  localparam int StepMulNn      = 4;
  localparam int StepTakeNrr    = 3;
  localparam int StepTakeD      = 4;
  localparam int StepTakeNrt    = 5;
  localparam int StepTakeNm     = 6;
  localparam int StepTakeNn     = 7;
  localparam int StepLoadGain   = 7;
  localparam int StepTakeGain   = 15;
  localparam int StepLoadVar    = 16;
  localparam int StepTakeOn     = 19;
  localparam int StepTakeAbsOn  = 20;
  localparam int StepTakeVar    = 26;
  localparam int StepLoadOffset = 26;
  localparam int StepTakeClass  = 27;
  localparam int StepTakeOffset = 34;
  localparam int StepLast       = 34;

  // One flag per step, so that every step strobe comes straight from a flop
  logic              gated_clk;
  logic              busy;
  logic [StepLast:0] phase;

  assign busy = |phase;

  ddc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sums_valid | busy | fit_write),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[StepLast-1:0], sums_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Settings of the band's copy
  // --------------------------------------------------------------------------
  // Taken when the sums arrive, so that the degenerate test and the class
  // compare start from flops rather than from the select of the copy.
  logic        settings_clk;
  logic [8:0]  min_count;
  logic [15:0] threshold [7];

  ddc_clock_gate u_settings_clock_gate (
    .clk       (clk),
    .enable    (sums_valid),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_count <= '0;
      for (int i = 0; i < 7; i++) begin
        threshold[i] <= '0;
      end
    end else if (sums_copy) begin
      min_count <= fit_min_count[17:9];
      for (int i = 0; i < 7; i++) begin
        threshold[i] <= fit_class_threshold[112 + 16*i +: 16];
      end
    end else begin
      min_count <= fit_min_count[8:0];
      for (int i = 0; i < 7; i++) begin
        threshold[i] <= fit_class_threshold[16*i +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------
  // Operands are registered at the issue step, three partial products of
  // 13 x 6 bits one step later, and the product a step after that, so a
  // product issued at step s is read at step s+3.
  logic [12:0] mul_a;
  logic [17:0] mul_b;
  logic [12:0] operand_a;
  logic [17:0] operand_b;
  logic [18:0] partial [3];
  logic [25:0] product;
  logic [11:0] gain;

  always_comb begin
    if (phase[StepMulNrr]) begin
      mul_a = 13'(sum_n);
      mul_b = sum_rr;
    end else if (phase[StepMulRr]) begin
      mul_a = sum_r;
      mul_b = 18'(sum_r);
    end else if (phase[StepMulNrt]) begin
      mul_a = 13'(sum_n);
      mul_b = sum_rt;
    end else if (phase[StepMulRt]) begin
      mul_a = sum_r;
      mul_b = 18'(sum_t);
    end else if (phase[StepMulNn]) begin
      mul_a = 13'(sum_n);
      mul_b = 18'(sum_n);
    end else begin
      // gain x Sr at step 16
      mul_a = 13'(gain);
      mul_b = 18'(sum_r);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      for (int j = 0; j < 3; j++) begin
        partial[j] <= '0;
      end
      product <= '0;
    end else begin
      operand_a <= mul_a;
      operand_b <= mul_b;
      for (int j = 0; j < 3; j++) begin
        partial[j] <= 19'(operand_a) * 19'(operand_b[6*j +: 6]);
      end
      product <= 26'(partial[0])
               + (26'(partial[1]) << 6)
               + (26'(partial[2]) << 12);
    end
  end

  // --------------------------------------------------------------------------
  // Products and differences
  // --------------------------------------------------------------------------
  // A window of at most 256 counts keeps every product below 2^26 and
  // D and |Nm| below 2^24, so the differences are kept to those widths.
  logic [25:0] product_nrr;
  logic [25:0] product_nrt;
  logic [23:0] spread;
  logic [24:0] slope_sum;
  logic [17:0] count_square;
  logic        degenerate;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_nrr  <= '0;
      product_nrt  <= '0;
      spread       <= '0;
      slope_sum    <= '0;
      count_square <= '0;
      degenerate   <= 1'b0;
    end else begin
      if (phase[StepTakeNrr]) begin
        product_nrr <= product;
      end
      if (phase[StepTakeD]) begin
        spread <= 24'(product_nrr - product);
      end
      if (phase[StepTakeNrt]) begin
        product_nrt <= product;
      end
      if (phase[StepTakeNm]) begin
        slope_sum <= 25'(product_nrt - product);
        degenerate <= (sum_n < min_count) || (spread == '0);
      end
      if (phase[StepTakeNn]) begin
        count_square <= product[17:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Radix-4 divider
  // --------------------------------------------------------------------------
  // The partial remainder starts as the dividend shifted down by twice the
  // number of steps, and the low dividend bits shift in two at a time. The
  // step after a load forms 3 x divisor and flags a quotient that would not
  // fit (remainder >= divisor), so the load path holds only the multiplexer.
  logic        div_load;
  logic        div_prepare;
  logic [23:0] load_remainder;
  logic [23:0] load_divisor;
  logic [15:0] load_low;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] remainder;
  logic [15:0] dividend_low;
  logic [15:0] quotient;
  logic        overflow;
  logic [25:0] trial;
  logic [23:0] trial_minus_1;
  logic [23:0] trial_minus_2;
  logic [23:0] trial_minus_3;
  logic [1:0]  digit;
  logic [23:0] next_remainder;

  // On = St*1024 - gain*Sr, and |On| / 32 for the division by N
  logic [25:0] offset_sum;
  logic [20:0] offset_magnitude;
  logic        offset_negative;

  always_comb begin
    div_load       = 1'b0;
    load_remainder = '0;
    load_divisor   = '0;
    load_low       = '0;
    if (phase[StepLoadGain]) begin
      div_load       = 1'b1;
      load_remainder = 24'(slope_sum[23:2]);
      load_divisor   = spread;
      load_low       = {slope_sum[1:0], 14'd0};
    end else if (phase[StepLoadVar]) begin
      div_load       = 1'b1;
      load_remainder = 24'(spread[23:10]);
      load_divisor   = 24'(count_square);
      load_low       = {spread[9:0], 6'd0};
    end else if (phase[StepLoadOffset]) begin
      div_load       = 1'b1;
      load_remainder = 24'(offset_magnitude[20:12]);
      load_divisor   = 24'(sum_n);
      load_low       = {offset_magnitude[11:0], 4'd0};
    end
  end

  assign trial         = {remainder, dividend_low[15:14]};
  assign trial_minus_1 = 24'(trial - {2'b00, divisor});
  assign trial_minus_2 = 24'(trial - {1'b0, divisor, 1'b0});
  assign trial_minus_3 = 24'(trial - divisor_triple);

  always_comb begin
    if (trial >= divisor_triple) begin
      digit          = 2'd3;
      next_remainder = trial_minus_3;
    end else if (trial >= {1'b0, divisor, 1'b0}) begin
      digit          = 2'd2;
      next_remainder = trial_minus_2;
    end else if (trial >= {2'b00, divisor}) begin
      digit          = 2'd1;
      next_remainder = trial_minus_1;
    end else begin
      digit          = 2'd0;
      next_remainder = trial[23:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_prepare    <= 1'b0;
      divisor        <= '0;
      divisor_triple <= '0;
      remainder      <= '0;
      dividend_low   <= '0;
      quotient       <= '0;
      overflow       <= 1'b0;
    end else if (div_load) begin
      div_prepare  <= 1'b1;
      divisor      <= load_divisor;
      remainder    <= load_remainder;
      dividend_low <= load_low;
      quotient     <= '0;
    end else if (div_prepare) begin
      div_prepare    <= 1'b0;
      divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      overflow       <= remainder >= divisor;
    end else begin
      remainder    <= next_remainder;
      dividend_low <= dividend_low << 2;
      quotient     <= {quotient[13:0], digit};
    end
  end

  // --------------------------------------------------------------------------
  // Gain, variance and class
  // --------------------------------------------------------------------------
  logic [15:0] variance;
  logic [2:0]  class_count;
  logic        offset_zero;

  always_comb begin
    class_count = '0;
    for (int i = 0; i < 7; i++) begin
      class_count = class_count + 3'(variance >= threshold[i]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain      <= '0;
      variance  <= '0;
      fit_class <= '0;
    end else begin
      if (phase[StepTakeGain]) begin
        if (degenerate) begin
          gain <= 12'd1024;
        end else if (slope_sum[24]) begin
          gain <= '0;
        end else if (overflow) begin
          gain <= 12'd4095;
        end else begin
          gain <= quotient[11:0];
        end
      end
      if (phase[StepTakeVar]) begin
        if (degenerate) begin
          variance <= '0;
        end else if (overflow) begin
          variance <= 16'hFFFF;
        end else begin
          variance <= quotient;
        end
      end
      if (phase[StepTakeClass]) begin
        fit_class <= degenerate ? 3'd0 : class_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offset
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_sum       <= '0;
      offset_magnitude <= '0;
      offset_negative  <= 1'b0;
      offset_zero      <= 1'b0;
    end else begin
      if (phase[StepTakeOn]) begin
        offset_sum <= {3'd0, sum_t, 10'd0} - product;
      end
      if (phase[StepTakeAbsOn]) begin
        offset_negative  <= offset_sum[25];
        offset_magnitude <= 21'((offset_sum[25] ? -offset_sum : offset_sum) >> 5);
        offset_zero      <= (sum_n == '0);
      end
    end
  end

  // Truncation toward zero, then the clamp to [-2048, 2047]
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_write  <= 1'b0;
      fit_offset <= '0;
    end else begin
      fit_write <= phase[StepTakeOffset];
      if (phase[StepTakeOffset]) begin
        if (offset_zero) begin
          fit_offset <= '0;
        end else if (overflow || quotient[11]) begin
          fit_offset <= offset_negative ? 12'h800 : 12'h7FF;
        end else if (offset_negative) begin
          fit_offset <= -quotient[11:0];
        end else begin
          fit_offset <= quotient[11:0];
        end
      end
    end
  end

  assign fit_write_window = sums_window;
  assign fit_write_tag    = sums_band_seq;
  assign fit_gain         = gain;

endmodule
