// ============================================================================
// ddc_registration.sv  Bilinear sub-pixel registration of the reference
// ============================================================================

module ddc_registration (
  input  logic        clk,
  input  logic        rst_n,

  // Pixels from the input stage
  input  logic        px_valid,
  input  logic [7:0]  px_test,
  input  logic [7:0]  px_ref,
  input  logic [7:0]  px_x,
  input  logic        px_line_odd,
  input  logic        px_first_line,
  input  logic [3:0]  px_dx,
  input  logic [3:0]  px_dy,

  // Registered pair to the ring and the histogram
  output logic        ring_valid,
  output logic [7:0]  ring_test,
  output logic [7:0]  ring_ref,

  // Line buffer u_line_ram
  output logic        line_ram_enable,
  output logic        line_ram_write,
  output logic [5:0]  line_ram_addr,
  output logic [63:0] line_ram_wdata,
  input  logic [63:0] line_ram_rdata
);

  // ==========================================================================
  // Line buffer access
  // ==========================================================================

  logic        read_request;
  logic        write_request;
  logic [55:0] gather;

  // The previous line is read at x mod 8 = 0 and the current line is written
  // at x mod 8 = 7, so the single port never gets two requests in one cycle.
  assign read_request  = px_valid && (px_x[2:0] == 3'd0) && !px_first_line;
  assign write_request = px_valid && (px_x[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather          <= '0;
      line_ram_enable <= 1'b0;
      line_ram_write  <= 1'b0;
      line_ram_addr   <= '0;
      line_ram_wdata  <= '0;
    end else begin
      if (px_valid) begin
        gather <= {px_ref, gather[55:8]};
      end
      line_ram_enable <= read_request || write_request;
      line_ram_write  <= write_request;
      line_ram_addr   <= {px_line_odd ^ read_request, px_x[7:3]};
      if (write_request) begin
        line_ram_wdata <= {px_ref, gather};
      end
    end
  end

  // ==========================================================================
  // Pixel pipeline to the buffer data (stages 2 to 5)
  // ==========================================================================

  localparam int WAIT_DEPTH = 4;

  logic       wait_valid [WAIT_DEPTH];
  logic [7:0] wait_test  [WAIT_DEPTH];
  logic [7:0] wait_ref   [WAIT_DEPTH];
  logic [2:0] wait_pixel [WAIT_DEPTH];
  logic       wait_left  [WAIT_DEPTH];
  logic       wait_first [WAIT_DEPTH];
  logic [3:0] wait_dx    [WAIT_DEPTH];
  logic [3:0] wait_dy    [WAIT_DEPTH];
  logic       wait_read  [WAIT_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WAIT_DEPTH; i++) begin
        wait_valid[i] <= 1'b0;
        wait_test[i]  <= '0;
        wait_ref[i]   <= '0;
        wait_pixel[i] <= '0;
        wait_left[i]  <= 1'b0;
        wait_first[i] <= 1'b0;
        wait_dx[i]    <= '0;
        wait_dy[i]    <= '0;
        wait_read[i]  <= 1'b0;
      end
    end else begin
      wait_valid[0] <= px_valid;
      wait_test[0]  <= px_test;
      wait_ref[0]   <= px_ref;
      wait_pixel[0] <= px_x[2:0];
      wait_left[0]  <= (px_x == 8'd0);
      wait_first[0] <= px_first_line;
      wait_dx[0]    <= px_dx;
      wait_dy[0]    <= px_dy;
      wait_read[0]  <= read_request;
      for (int i = 1; i < WAIT_DEPTH; i++) begin
        wait_valid[i] <= wait_valid[i-1];
        wait_test[i]  <= wait_test[i-1];
        wait_ref[i]   <= wait_ref[i-1];
        wait_pixel[i] <= wait_pixel[i-1];
        wait_left[i]  <= wait_left[i-1];
        wait_first[i] <= wait_first[i-1];
        wait_dx[i]    <= wait_dx[i-1];
        wait_dy[i]    <= wait_dy[i-1];
        wait_read[i]  <= wait_read[i-1];
      end
    end
  end

  // ==========================================================================
  // Previous line word
  // ==========================================================================

  logic [63:0] previous_word;

  // The wrapper holds read data for one cycle only, so the word read for
  // x mod 8 = 0 is kept here until x mod 8 = 7 has used it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
    end else if (wait_read[2]) begin
      previous_word <= line_ram_rdata;
    end
  end

  // ==========================================================================
  // Neighbours (stage 6)
  // ==========================================================================

  logic [7:0] previous_pixel;

  logic       near_valid;
  logic [7:0] near_test;
  logic [3:0] near_dx;
  logic [4:0] near_weight_x;
  logic [3:0] near_dy;
  logic [7:0] current;
  logic [7:0] current_left;
  logic [7:0] previous;
  logic [7:0] previous_left;

  // Line 0 of a swath uses the current line as its previous line, and x = 0
  // its own pixel as the left neighbour
  assign previous_pixel = wait_first[3] ? wait_ref[3] : previous_word[8*wait_pixel[3] +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid    <= 1'b0;
      near_test     <= '0;
      near_dx       <= '0;
      near_weight_x <= '0;
      near_dy       <= '0;
      current       <= '0;
      current_left  <= '0;
      previous      <= '0;
      previous_left <= '0;
    end else begin
      near_valid    <= wait_valid[3];
      near_test     <= wait_test[3];
      near_dx       <= wait_dx[3];
      near_weight_x <= 5'd16 - {1'b0, wait_dx[3]};
      near_dy       <= wait_dy[3];
      current       <= wait_ref[3];
      current_left  <= wait_left[3] ? wait_ref[3] : current;
      previous      <= previous_pixel;
      previous_left <= wait_left[3] ? previous_pixel : previous;
    end
  end

  // ==========================================================================
  // Horizontal interpolation (stage 7)
  // ==========================================================================

  logic        across_valid;
  logic [7:0]  across_test;
  logic [3:0]  across_dy;
  logic [11:0] across_current;
  logic [11:0] across_previous;
  logic [4:0]  across_weight_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      across_valid    <= 1'b0;
      across_test     <= '0;
      across_dy       <= '0;
      across_weight_y <= '0;
      across_current  <= '0;
      across_previous <= '0;
    end else begin
      across_valid    <= near_valid;
      across_test     <= near_test;
      across_dy       <= near_dy;
      across_weight_y <= 5'd16 - {1'b0, near_dy};
      across_current  <= 12'(near_weight_x * current + near_dx * current_left);
      across_previous <= 12'(near_weight_x * previous + near_dx * previous_left);
    end
  end

  // ==========================================================================
  // Vertical interpolation and rounding (stage 8)
  // ==========================================================================

  logic [15:0] sum;

  assign sum = 16'(across_weight_y * across_current + across_dy * across_previous + 16'd128);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
      ring_test  <= '0;
      ring_ref   <= '0;
    end else begin
      ring_valid <= across_valid;
      ring_test  <= across_test;
      ring_ref   <= 8'(sum >> 8);
    end
  end

endmodule
