// ============================================================================
// ddc_pixel_input.sv  Pixel input, framing check and swath positions
// ============================================================================

module ddc_pixel_input #(
  parameter int LATENCY = 3096
) (
  input  logic           clk,
  input  logic           rst_n,

  // Pixel port
  input  logic           pix_valid,
  input  logic [7:0]     pix_test,
  input  logic [7:0]     pix_ref,
  input  logic           pix_line_start,
  input  logic           pix_swath_start,
  input  logic           pix_swath_end,

  // Shadow settings
  input  logic           set_enable,
  input  logic [3:0]     set_dx,
  input  logic [3:0]     set_dy,
  input  logic [7:0]     set_count_floor,
  input  logic [8:0]     set_min_count,
  input  logic [111:0]   set_class_threshold,
  input  logic           pclk_in_reset,

  // Histogram state
  input  logic           hist_clearing,
  input  logic [1:0]     hist_reading,

  // Pixels to the registration stage
  output logic           px_valid,
  output logic [7:0]     px_test,
  output logic [7:0]     px_ref,
  output logic [7:0]     px_x,
  output logic           px_line_odd,
  output logic           px_first_line,
  output logic [3:0]     px_dx,
  output logic [3:0]     px_dy,

  // Marks beside the ring input
  output logic           mark_valid,
  output logic           mark_start,
  output logic           mark_end,
  output logic           mark_abandon,
  output logic           mark_first_line,
  output logic [11:0]    mark_line,
  output logic [7:0]     mark_swath,
  output logic [7:0]     mark_band_seq,

  // Histogram side band, aligned with the ring input
  output logic [2:0]     hist_window,
  output logic           hist_pair,
  output logic           hist_band_end,
  output logic           hist_abandon,

  // Early band notices
  output logic           band_closed,
  output logic           band_abandoned,
  output logic           band_pair,
  output logic [7:0]     band_tag,
  output logic           band_copy,

  // Fit working copies
  output logic [15:0]    fit_count_floor,
  output logic [17:0]    fit_min_count,
  output logic [223:0]   fit_class_threshold,

  // Status
  output logic           swath_active,
  output logic           swath_closing,
  output logic           start_accepted,
  output logic           start_ignored,
  output logic           framing_error
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic       in_valid;
  logic [7:0] in_test;
  logic [7:0] in_ref;
  logic       in_line_start;
  logic       in_swath_start;
  logic       in_swath_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_test        <= '0;
      in_ref         <= '0;
      in_line_start  <= 1'b0;
      in_swath_start <= 1'b0;
      in_swath_end   <= 1'b0;
    end else begin
      in_valid       <= pix_valid;
      in_test        <= pix_test;
      in_ref         <= pix_ref;
      in_line_start  <= pix_line_start;
      in_swath_start <= pix_swath_start;
      in_swath_end   <= pix_swath_end;
    end
  end

  // ==========================================================================
  // Swath state
  // ==========================================================================

  logic        active;
  logic        in_line;
  logic [7:0]  x_next;
  logic [4:0]  idle_count;
  logic [11:0] line;
  logic        first_line;
  logic        band_open;
  logic [7:0]  band_seq;
  logic [7:0]  band_next;
  logic [7:0]  swath;
  logic [7:0]  swath_next;
  logic        end_pending;
  logic        enable_sampled;
  logic        pclk_reset_sampled;
  logic        active_next;
  logic [11:0] hold_count;
  logic        error_hold;

  // ==========================================================================
  // Framing decode
  // ==========================================================================

  logic        start_request;
  logic        accept;
  logic        line_begin;
  logic        in_swath_pixel;
  logic [7:0]  slot_x;
  logic [11:0] slot_line;
  logic        slot_first_line;
  logic        band_begin;
  logic [7:0]  slot_band_seq;
  logic [7:0]  slot_swath;
  logic        last_of_band;
  logic        error_short;
  logic        error_restart;
  logic        error_stray;
  logic        error_idle;
  logic        error_start;
  logic        error_end;
  logic        error;
  logic        use_pixel;
  logic        close_band;
  logic        close_swath;

  // A start that also ends the swath is refused, not taken and abandoned
  assign start_request = in_valid && in_line_start && in_swath_start;
  assign accept        = start_request && !in_swath_end && !active && enable_sampled &&
                         !pclk_reset_sampled && !error_hold && !hist_clearing &&
                         !hist_reading[band_next[0]];

  // A line start between lines of the active swath opens the next line
  assign line_begin     = accept || (active && !in_line && in_valid && in_line_start && !in_swath_start);
  assign in_swath_pixel = line_begin || (active && in_line && in_valid && !in_line_start);

  assign slot_x          = line_begin ? 8'd0 : x_next;
  assign slot_line       = accept ? 12'd0 : (line_begin ? line + 12'd1 : line);
  assign slot_first_line = accept || (first_line && !line_begin);
  assign last_of_band    = !line_begin && (x_next == 8'd255) && (line[2:0] == 3'd7);

  // Framing errors, and a swath start inside an active swath
  assign error_short   = active && in_line && !in_valid;
  assign error_restart = active && in_line && in_valid && in_line_start;
  assign error_stray   = active && !in_line && in_valid && !in_line_start;
  assign error_idle    = active && !in_line && !in_valid && (idle_count == 5'd16);
  assign error_start   = active && !in_line && start_request;
  assign error_end     = in_swath_pixel && in_swath_end && !last_of_band;
  assign error         = error_short || error_restart || error_stray || error_idle ||
                         error_start || error_end;

  // A band begins only on a pixel that is used
  assign use_pixel     = in_swath_pixel && !error_end;
  assign band_begin    = use_pixel && line_begin && (slot_line[2:0] == 3'd0);
  assign slot_band_seq = band_begin ? band_next : band_seq;
  assign slot_swath    = accept ? swath_next : swath;
  assign close_band    = use_pixel && last_of_band;
  assign close_swath   = use_pixel && in_swath_end;
  assign active_next   = !error && (use_pixel ? !in_swath_end : active);

  // ==========================================================================
  // Positions and swath state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      in_line     <= 1'b0;
      x_next      <= '0;
      idle_count  <= '0;
      line        <= '0;
      first_line  <= 1'b0;
      band_open   <= 1'b0;
      band_seq    <= '0;
      band_next   <= '0;
      swath       <= '0;
      swath_next  <= '0;
      end_pending <= 1'b0;
    end else begin
      end_pending <= close_swath;
      active      <= active_next;

      if (accept) begin
        swath      <= swath_next;
        swath_next <= swath_next + 8'd1;
      end

      if (error) begin
        in_line   <= 1'b0;
        band_open <= 1'b0;
      end else if (use_pixel) begin
        in_line    <= (slot_x != 8'd255);
        x_next     <= slot_x + 8'd1;
        idle_count <= '0;
        line       <= slot_line;
        first_line <= slot_first_line;
        if (band_begin) begin
          band_open <= 1'b1;
          band_seq  <= band_next;
          band_next <= band_next + 8'd1;
        end else if (close_band) begin
          band_open <= 1'b0;
        end
      end else if (active && !in_line && !in_valid) begin
        idle_count <= idle_count + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Hold after a framing error
  // ==========================================================================

  // No start is taken until the abandon record has been offered, LATENCY - 1
  // edges after the error. A swath started sooner could overwrite the fit
  // bank entries and the fit settings that the last bands before the error
  // still need at the correction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (error) begin
      hold_count <= 12'(LATENCY - 1);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 12'd1;
    end
  end

  assign error_hold = (hold_count != '0);

  // ==========================================================================
  // Working copies of the settings
  // ==========================================================================

  logic [3:0]   work_dx;
  logic [3:0]   work_dy;
  logic [7:0]   staged_count_floor;
  logic [8:0]   staged_min_count;
  logic [111:0] staged_class_threshold;
  logic         staged_pending;

  // The copies follow the shadow at every edge while no swath is open, so a
  // start takes the shadow as it stood before the edge that sampled it. A
  // shadow write landing on that same edge is seen by the next swath only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_sampled         <= 1'b0;
      pclk_reset_sampled     <= 1'b1;
      work_dx                <= '0;
      work_dy                <= '0;
      staged_count_floor     <= '0;
      staged_min_count       <= '0;
      staged_class_threshold <= '0;
    end else begin
      enable_sampled     <= set_enable;
      pclk_reset_sampled <= pclk_in_reset;
      if (!active_next) begin
        work_dx                <= set_dx;
        work_dy                <= set_dy;
        staged_count_floor     <= set_count_floor;
        staged_min_count       <= set_min_count;
        staged_class_threshold <= set_class_threshold;
      end
    end
  end

  // The fit copies are written when the swath's first band closes. Until then
  // the copy of this index may still serve the last band of the swath before
  // the previous one, when the previous swath was abandoned early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_pending      <= 1'b0;
      fit_count_floor     <= '0;
      fit_min_count       <= '0;
      fit_class_threshold <= '0;
    end else begin
      if (error || close_band) begin
        staged_pending <= 1'b0;
      end else if (accept) begin
        staged_pending <= 1'b1;
      end
      if (close_band && staged_pending) begin
        if (swath[0]) begin
          fit_count_floor[15:8]        <= staged_count_floor;
          fit_min_count[17:9]          <= staged_min_count;
          fit_class_threshold[223:112] <= staged_class_threshold;
        end else begin
          fit_count_floor[7:0]       <= staged_count_floor;
          fit_min_count[8:0]         <= staged_min_count;
          fit_class_threshold[111:0] <= staged_class_threshold;
        end
      end
    end
  end

  // ==========================================================================
  // Stage 1 outputs
  // ==========================================================================

  logic        slot_mark_start;
  logic        slot_mark_end;
  logic        slot_mark_abandon;
  logic        slot_mark_first_line;
  logic        slot_band_end;
  logic        slot_abandon;
  logic        slot_pair;

  assign slot_mark_start      = use_pixel && line_begin;
  assign slot_mark_end        = end_pending;
  assign slot_mark_abandon    = error;
  assign slot_mark_first_line = slot_mark_start && slot_first_line;
  assign slot_band_end        = close_band;
  assign slot_abandon         = error && band_open;
  assign slot_pair            = slot_band_seq[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid       <= 1'b0;
      px_test        <= '0;
      px_ref         <= '0;
      px_x           <= '0;
      px_line_odd    <= 1'b0;
      px_first_line  <= 1'b0;
      px_dx          <= '0;
      px_dy          <= '0;
      band_closed    <= 1'b0;
      band_abandoned <= 1'b0;
      band_pair      <= 1'b0;
      band_tag       <= '0;
      band_copy      <= 1'b0;
    end else begin
      px_valid       <= use_pixel;
      px_test        <= in_test;
      px_ref         <= in_ref;
      px_x           <= slot_x;
      px_line_odd    <= slot_line[0];
      px_first_line  <= slot_first_line;
      px_dx          <= work_dx;
      px_dy          <= work_dy;
      band_closed    <= close_band;
      band_abandoned <= slot_abandon;
      band_pair      <= band_seq[0];
      band_tag       <= band_seq;
      band_copy      <= swath[0];
    end
  end

  // Status pulses
  // They leave unregistered because the handshake must count a start or an
  // error at the same edge at which active changes with it.
  assign start_accepted = accept;
  assign start_ignored  = start_request && !accept;
  assign framing_error  = error;

  // ==========================================================================
  // Delay of marks and side band to the ring input (stages 1 to 8)
  // ==========================================================================

  localparam int MARK_WIDTH = 38;
  localparam int MARK_DEPTH = 8;

  logic [MARK_WIDTH-1:0] mark_slot;
  logic [MARK_WIDTH-1:0] mark_delay [MARK_DEPTH];
  logic                  closing_in_flight;

  assign mark_slot = {slot_mark_start, slot_mark_end, slot_mark_abandon, slot_mark_first_line,
                      slot_line, slot_swath, slot_band_seq,
                      slot_x[7:5], slot_pair, slot_band_end, slot_abandon};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MARK_DEPTH; i++) begin
        mark_delay[i] <= '0;
      end
    end else begin
      mark_delay[0] <= mark_slot;
      for (int i = 1; i < MARK_DEPTH; i++) begin
        mark_delay[i] <= mark_delay[i-1];
      end
    end
  end

  assign {mark_start, mark_end, mark_abandon, mark_first_line,
          mark_line, mark_swath, mark_band_seq,
          hist_window, hist_pair, hist_band_end, hist_abandon} = mark_delay[MARK_DEPTH-1];
  assign mark_valid = mark_start || mark_end || mark_abandon;

  // Busy until the end or abandon mark has left this unit
  logic [MARK_DEPTH-1:0] closing_marks;

  for (genvar i = 0; i < MARK_DEPTH; i++) begin : g_closing
    assign closing_marks[i] = mark_delay[i][36] || mark_delay[i][35];
  end

  assign closing_in_flight = end_pending || (|closing_marks);

  assign swath_active  = active;
  assign swath_closing = active || closing_in_flight;

endmodule
