// ============================================================================
// ddc_fit_accumulate.sv  Count floor and least-squares sums per window
// ============================================================================

module ddc_fit_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] fit_count_floor,

  input  logic        rb_valid,
  input  logic [2:0]  rb_window,
  input  logic [3:0]  rb_tbin,
  input  logic [1:0]  rb_rbin_hi,
  input  logic [63:0] rb_count,
  input  logic [7:0]  rb_band_seq,
  input  logic        rb_copy,

  output logic        sums_valid,
  output logic [2:0]  sums_window,
  output logic [7:0]  sums_band_seq,
  output logic        sums_copy,
  output logic [8:0]  sum_n,
  output logic [12:0] sum_r,
  output logic [12:0] sum_t,
  output logic [17:0] sum_rr,
  output logic [17:0] sum_rt
);

  // A window holds 256 pixels, so a bin count fits 9 bits, N <= 256,
  // Sr and St <= 256 x 31 and Srr and Srt <= 256 x 961. Every sum below is
  // sized to those bounds.

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic pipe_busy;

  ddc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (rb_valid | pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: count floor
  // --------------------------------------------------------------------------
  logic [7:0]  floor_count;
  logic        valid_1;
  logic        first_1;
  logic        last_1;
  logic [2:0]  window_1;
  logic [7:0]  band_seq_1;
  logic        copy_1;
  logic [1:0]  rbin_hi_1;
  logic [3:0]  tbin_1;
  logic [8:0]  count_1 [4];

  assign floor_count = rb_copy ? fit_count_floor[15:8] : fit_count_floor[7:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      first_1    <= 1'b0;
      last_1     <= 1'b0;
      window_1   <= '0;
      band_seq_1 <= '0;
      copy_1     <= 1'b0;
      rbin_hi_1  <= '0;
      tbin_1     <= '0;
      for (int k = 0; k < 4; k++) begin
        count_1[k] <= '0;
      end
    end else begin
      valid_1    <= rb_valid;
      first_1    <= (rb_tbin == 4'd0) && (rb_rbin_hi == 2'd0);
      last_1     <= (rb_tbin == 4'd15) && (rb_rbin_hi == 2'd3);
      window_1   <= rb_window;
      band_seq_1 <= rb_band_seq;
      copy_1     <= rb_copy;
      rbin_hi_1  <= rb_rbin_hi;
      tbin_1     <= rb_tbin;
      for (int k = 0; k < 4; k++) begin
        if (rb_count[16*k +: 16] > {8'd0, floor_count}) begin
          count_1[k] <= rb_count[16*k +: 9];
        end else begin
          count_1[k] <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: lane sums
  // --------------------------------------------------------------------------
  // Lane k holds r = 8*rbin_hi + m with m = 2k+1, so the lanes are weighted
  // by the constants m and m*m here and rbin_hi enters in stage 3.
  logic        valid_2;
  logic        first_2;
  logic        last_2;
  logic [2:0]  window_2;
  logic [7:0]  band_seq_2;
  logic        copy_2;
  logic [1:0]  rbin_hi_2;
  logic [3:0]  tbin_2;
  logic [8:0]  lane_n_2;
  logic [10:0] lane_m_2;
  logic [13:0] lane_mm_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2    <= 1'b0;
      first_2    <= 1'b0;
      last_2     <= 1'b0;
      window_2   <= '0;
      band_seq_2 <= '0;
      copy_2     <= 1'b0;
      rbin_hi_2  <= '0;
      tbin_2     <= '0;
      lane_n_2   <= '0;
      lane_m_2   <= '0;
      lane_mm_2  <= '0;
    end else begin
      valid_2    <= valid_1;
      first_2    <= first_1;
      last_2     <= last_1;
      window_2   <= window_1;
      band_seq_2 <= band_seq_1;
      copy_2     <= copy_1;
      rbin_hi_2  <= rbin_hi_1;
      tbin_2     <= tbin_1;
      lane_n_2   <= count_1[0] + count_1[1] + count_1[2] + count_1[3];
      lane_m_2   <= 11'(count_1[0])
                  + 11'(count_1[1]) * 11'd3
                  + 11'(count_1[2]) * 11'd5
                  + 11'(count_1[3]) * 11'd7;
      lane_mm_2  <= 14'(count_1[0])
                  + 14'(count_1[1]) * 14'd9
                  + 14'(count_1[2]) * 14'd25
                  + 14'(count_1[3]) * 14'd49;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: word sums over r
  // --------------------------------------------------------------------------
  logic        valid_3;
  logic        first_3;
  logic        last_3;
  logic [2:0]  window_3;
  logic [7:0]  band_seq_3;
  logic        copy_3;
  logic [4:0]  t_3;
  logic [8:0]  word_n_3;
  logic [12:0] word_r_3;
  logic [17:0] word_rr_3;
  logic [12:0] rbin_base;
  logic [17:0] rbin_square;

  // r*r = 64*h*h + 16*h*m + m*m with h = rbin_hi
  assign rbin_base   = 13'(rbin_hi_2) * 13'(lane_n_2);
  assign rbin_square = 18'(rbin_hi_2) * 18'(rbin_hi_2) * 18'(lane_n_2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3    <= 1'b0;
      first_3    <= 1'b0;
      last_3     <= 1'b0;
      window_3   <= '0;
      band_seq_3 <= '0;
      copy_3     <= 1'b0;
      t_3        <= '0;
      word_n_3   <= '0;
      word_r_3   <= '0;
      word_rr_3  <= '0;
    end else begin
      valid_3    <= valid_2;
      first_3    <= first_2;
      last_3     <= last_2;
      window_3   <= window_2;
      band_seq_3 <= band_seq_2;
      copy_3     <= copy_2;
      t_3        <= {tbin_2, 1'b1};
      word_n_3   <= lane_n_2;
      word_r_3   <= (rbin_base << 3) + 13'(lane_m_2);
      word_rr_3  <= (rbin_square << 6)
                  + ((18'(rbin_hi_2) * 18'(lane_m_2)) << 4)
                  + 18'(lane_mm_2);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: products with t
  // --------------------------------------------------------------------------
  logic        valid_4;
  logic        first_4;
  logic        last_4;
  logic [2:0]  window_4;
  logic [7:0]  band_seq_4;
  logic        copy_4;
  logic [8:0]  word_n_4;
  logic [12:0] word_r_4;
  logic [12:0] word_t_4;
  logic [17:0] word_rr_4;
  logic [17:0] word_rt_4;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4    <= 1'b0;
      first_4    <= 1'b0;
      last_4     <= 1'b0;
      window_4   <= '0;
      band_seq_4 <= '0;
      copy_4     <= 1'b0;
      word_n_4   <= '0;
      word_r_4   <= '0;
      word_t_4   <= '0;
      word_rr_4  <= '0;
      word_rt_4  <= '0;
    end else begin
      valid_4    <= valid_3;
      first_4    <= first_3;
      last_4     <= last_3;
      window_4   <= window_3;
      band_seq_4 <= band_seq_3;
      copy_4     <= copy_3;
      word_n_4   <= word_n_3;
      word_r_4   <= word_r_3;
      word_t_4   <= 13'(t_3) * 13'(word_n_3);
      word_rr_4  <= word_rr_3;
      word_rt_4  <= 18'(t_3) * 18'(word_r_3);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: window sums and hand-over
  // --------------------------------------------------------------------------
  logic [8:0]  total_n;
  logic [12:0] total_r;
  logic [12:0] total_t;
  logic [17:0] total_rr;
  logic [17:0] total_rt;
  logic [8:0]  next_n;
  logic [12:0] next_r;
  logic [12:0] next_t;
  logic [17:0] next_rr;
  logic [17:0] next_rt;

  // The first word of a window restarts the sums, so a read-back that was
  // cut short leaves nothing behind.
  always_comb begin
    if (first_4) begin
      next_n  = word_n_4;
      next_r  = word_r_4;
      next_t  = word_t_4;
      next_rr = word_rr_4;
      next_rt = word_rt_4;
    end else begin
      next_n  = total_n + word_n_4;
      next_r  = total_r + word_r_4;
      next_t  = total_t + word_t_4;
      next_rr = total_rr + word_rr_4;
      next_rt = total_rt + word_rt_4;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_n  <= '0;
      total_r  <= '0;
      total_t  <= '0;
      total_rr <= '0;
      total_rt <= '0;
    end else if (valid_4) begin
      total_n  <= next_n;
      total_r  <= next_r;
      total_t  <= next_t;
      total_rr <= next_rr;
      total_rt <= next_rt;
    end
  end

  // Held set for the solver, loaded through its own clock gate
  logic window_end;
  logic held_clk;

  assign window_end = valid_4 & last_4;

  ddc_clock_gate u_held_clock_gate (
    .clk       (clk),
    .enable    (window_end),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_window   <= '0;
      sums_band_seq <= '0;
      sums_copy     <= 1'b0;
      sum_n         <= '0;
      sum_r         <= '0;
      sum_t         <= '0;
      sum_rr        <= '0;
      sum_rt        <= '0;
    end else begin
      sums_window   <= window_4;
      sums_band_seq <= band_seq_4;
      sums_copy     <= copy_4;
      sum_n         <= next_n;
      sum_r         <= next_r;
      sum_t         <= next_t;
      sum_rr        <= next_rr;
      sum_rt        <= next_rt;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= window_end;
    end
  end

  assign pipe_busy = valid_1 | valid_2 | valid_3 | valid_4 | sums_valid;

endmodule
