// ============================================================================
// ddc_correction.sv  Reference correction, limit check and event format
// ============================================================================

module ddc_correction (
  input  logic        clk,
  input  logic        rst_n,

  // Ring output
  input  logic        pair_valid,
  input  logic [7:0]  pair_x,
  input  logic [11:0] pair_line,
  input  logic [7:0]  pair_swath,
  input  logic [7:0]  pair_band_seq,
  input  logic [7:0]  pair_test,
  input  logic [7:0]  pair_ref,
  input  logic        pair_first_line,
  input  logic        pair_end,
  input  logic        pair_abandon,
  input  logic        delay_busy,

  // Fit bank
  output logic        fb_read_bank,
  output logic [2:0]  fb_read_window,
  input  logic [11:0] fb_gain,
  input  logic [11:0] fb_offset,
  input  logic [2:0]  fb_class,
  input  logic [7:0]  fb_tag,
  input  logic        fb_valid,
  input  logic        fb_write,
  input  logic [7:0]  fb_write_tag,

  // Noise-model macro
  output logic        noise_enable,
  output logic        noise_write,
  output logic [7:0]  noise_addr,
  output logic [31:0] noise_wdata,
  input  logic [31:0] noise_rdata,

  // Table access
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  // Event queue
  output logic        record_offer,
  output logic [63:0] record_data,
  output logic        event_offer,
  output logic [63:0] event_data,
  input  logic        event_admitted,
  input  logic        event_dropped,

  // Status
  output logic        late_fit,
  output logic        ring_busy
);

  localparam int STAGES = 9;

  // --------------------------------------------------------------------------
  // Slot context
  // --------------------------------------------------------------------------
  // Markers and position travel beside the datapath, one entry per stage.
  // live marks a valid pixel whose window fit carries the band's tag, and
  // becomes the event offer itself in stage 9.
  logic [STAGES-1:2] live_pipe;
  logic [STAGES:1]   line_done_pipe;
  logic [STAGES:1]   first_line_pipe;
  logic [STAGES:1]   end_pipe;
  logic [STAGES:1]   abandon_pipe;
  logic [27:0]       position_pipe [1:STAGES];
  logic              read_valid;
  logic [7:0]        read_band_seq;
  logic              fit_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_pipe       <= '0;
      line_done_pipe  <= '0;
      first_line_pipe <= '0;
      end_pipe        <= '0;
      abandon_pipe    <= '0;
      for (int stage = 1; stage <= STAGES; stage++) begin
        position_pipe[stage] <= '0;
      end
    end else begin
      live_pipe        <= {live_pipe[STAGES-2:2], read_valid && fit_match};
      line_done_pipe   <= {line_done_pipe[STAGES-1:1], pair_valid && (pair_x == 8'd255)};
      first_line_pipe  <= {first_line_pipe[STAGES-1:1], pair_first_line};
      end_pipe         <= {end_pipe[STAGES-1:1], pair_end};
      abandon_pipe     <= {abandon_pipe[STAGES-1:1], pair_abandon};
      position_pipe[1] <= {pair_swath, pair_line, pair_x};
      for (int stage = 2; stage <= STAGES; stage++) begin
        position_pipe[stage] <= position_pipe[stage - 1];
      end
    end
  end

  // Stage 9 fields of the offers
  logic [7:0]  offer_swath;
  logic [11:0] offer_line;
  logic [7:0]  offer_x;

  assign {offer_swath, offer_line, offer_x} = position_pipe[STAGES];

  // --------------------------------------------------------------------------
  // Stage 1: fit-bank read
  // --------------------------------------------------------------------------
  // The bank registers the entry at its own output in this stage, and the
  // pair waits here beside it.
  logic [7:0] read_test;
  logic [7:0] read_ref;

  assign fb_read_bank   = pair_band_seq[0];
  assign fb_read_window = pair_x[7:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_band_seq <= '0;
      read_test     <= '0;
      read_ref      <= '0;
    end else begin
      read_valid    <= pair_valid;
      read_band_seq <= pair_band_seq;
      read_test     <= pair_test;
      read_ref      <= pair_ref;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: fit look-up
  // --------------------------------------------------------------------------
  logic [7:0]  fit_test;
  logic [7:0]  fit_ref;
  logic [11:0] fit_gain;
  logic [11:0] fit_offset;
  logic [2:0]  fit_class;

  assign fit_match = fb_valid && (fb_tag == read_band_seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_test   <= '0;
      fit_ref    <= '0;
      fit_gain   <= '0;
      fit_offset <= '0;
      fit_class  <= '0;
    end else begin
      fit_test   <= read_test;
      fit_ref    <= read_ref;
      fit_gain   <= fb_gain;
      fit_offset <= fb_offset;
      fit_class  <= fb_class;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial products
  // --------------------------------------------------------------------------
  // gain x R is split on the nibbles of R, each a 12 x 4 product.
  logic [15:0] product_low;
  logic [15:0] product_high;
  logic [7:0]  product_test;
  logic [11:0] product_offset;
  logic [2:0]  product_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low    <= '0;
      product_high   <= '0;
      product_test   <= '0;
      product_offset <= '0;
      product_class  <= '0;
    end else begin
      product_low    <= fit_gain * 16'(fit_ref[3:0]);
      product_high   <= fit_gain * 16'(fit_ref[7:4]);
      product_test   <= fit_test;
      product_offset <= fit_offset;
      product_class  <= fit_class;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: corrected reference sum
  // --------------------------------------------------------------------------
  // (gain*R*4 + offset*1024 + 2048) >> 12 equals (gain*R + offset*256 + 512)
  // >> 10, which keeps the sum to 22 bits. Only its upper 12 bits are kept.
  logic signed [21:0] sum_product_low;
  logic signed [21:0] sum_product_high;
  logic signed [21:0] sum_offset;
  logic signed [11:0] sum_value;
  logic [7:0]         sum_test;
  logic [2:0]         sum_class;

  assign sum_product_low  = $signed({6'd0, product_low});
  assign sum_product_high = $signed({2'd0, product_high, 4'd0});
  assign sum_offset       = $signed({{2{product_offset[11]}}, product_offset, 8'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_value <= '0;
      sum_test  <= '0;
      sum_class <= '0;
    end else begin
      sum_value <= 12'((sum_product_low + sum_product_high + sum_offset + 22'sd512) >>> 10);
      sum_test  <= product_test;
      sum_class <= product_class;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: clamp and noise-model address
  // --------------------------------------------------------------------------
  logic [7:0] clamp_next;
  logic [7:0] clamp_value;
  logic [7:0] clamp_test;
  logic [2:0] clamp_class;
  logic       lookup;

  always_comb begin
    if (sum_value[11]) begin
      clamp_next = 8'd0;
    end else if (sum_value[10:8] != 3'd0) begin
      clamp_next = 8'd255;
    end else begin
      clamp_next = sum_value[7:0];
    end
  end

  assign lookup = live_pipe[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_value <= '0;
      clamp_test  <= '0;
      clamp_class <= '0;
    end else begin
      clamp_value <= clamp_next;
      clamp_test  <= sum_test;
      clamp_class <= sum_class;
    end
  end

  // --------------------------------------------------------------------------
  // Noise-model port
  // --------------------------------------------------------------------------
  // The look-up has priority. A table access that meets one waits in
  // table_pending, although the handshake only asks while the ring is idle.
  logic       table_pending;
  logic       table_pending_write;
  logic [7:0] table_pending_index;
  logic       table_issue;
  logic [1:0] table_issued;

  assign table_issue = !lookup && (table_request || table_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending       <= 1'b0;
      table_pending_write <= 1'b0;
      table_pending_index <= '0;
      table_issued        <= '0;
      table_done          <= 1'b0;
    end else begin
      if (table_request) begin
        table_pending_write <= table_write;
        table_pending_index <= table_index;
      end
      table_pending <= (table_request || table_pending) && lookup;

      table_issued <= {table_issued[0], table_issue};
      table_done   <= table_issued[1];
    end
  end

  // The registers at the macro's pins have no reset. An asynchronous rst_n
  // would otherwise change the address or enable inside the macro's hold
  // window after a clock edge and could corrupt the stored table, which rst_n
  // keeps. In reset their inputs are idle, so the first edge disables the port.
  always_ff @(posedge clk) begin
    if (table_request) begin
      noise_wdata <= table_wdata;
    end

    if (lookup) begin
      noise_enable <= 1'b1;
      noise_write  <= 1'b0;
      noise_addr   <= {clamp_next[7:3], sum_class};
    end else if (table_request) begin
      noise_enable <= 1'b1;
      noise_write  <= table_write;
      noise_addr   <= table_index;
    end else if (table_pending) begin
      noise_enable <= 1'b1;
      noise_write  <= table_pending_write;
      noise_addr   <= table_pending_index;
    end else begin
      noise_enable <= 1'b0;
      noise_write  <= 1'b0;
    end
  end

  assign table_rdata = noise_rdata;

  // --------------------------------------------------------------------------
  // Stage 6: residual
  // --------------------------------------------------------------------------
  logic signed [8:0] residual_value;
  logic [7:0]        residual_gray;
  logic [2:0]        residual_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_value <= '0;
      residual_gray  <= '0;
      residual_class <= '0;
    end else begin
      residual_value <= $signed({1'b0, clamp_test}) - $signed({1'b0, clamp_value});
      residual_gray  <= clamp_value;
      residual_class <= clamp_class;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: noise-model read
  // --------------------------------------------------------------------------
  logic signed [8:0] limit_residual;
  logic [7:0]        limit_gray;
  logic [2:0]        limit_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_residual <= '0;
      limit_gray     <= '0;
      limit_class    <= '0;
    end else begin
      limit_residual <= residual_value;
      limit_gray     <= residual_gray;
      limit_class    <= residual_class;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: limit compare
  // --------------------------------------------------------------------------
  logic signed [9:0] limit_extended;
  logic signed [9:0] upper_limit;
  logic signed [9:0] lower_limit;
  logic              compare_above;
  logic              compare_below;
  logic signed [8:0] compare_residual;
  logic [7:0]        compare_gray;
  logic [2:0]        compare_class;

  assign limit_extended = $signed({limit_residual[8], limit_residual});
  assign upper_limit    = $signed({2'd0, noise_rdata[7:0]});
  assign lower_limit    = -$signed({2'd0, noise_rdata[15:8]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_above    <= 1'b0;
      compare_below    <= 1'b0;
      compare_residual <= '0;
      compare_gray     <= '0;
      compare_class    <= '0;
    end else begin
      compare_above    <= limit_extended > upper_limit;
      compare_below    <= limit_extended < lower_limit;
      compare_residual <= limit_residual;
      compare_gray     <= limit_gray;
      compare_class    <= limit_class;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: event offer
  // --------------------------------------------------------------------------
  logic signed [8:0] event_residual;
  logic [7:0]        event_gray;
  logic [2:0]        event_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_offer    <= 1'b0;
      event_residual <= '0;
      event_gray     <= '0;
      event_class    <= '0;
    end else begin
      event_offer    <= live_pipe[STAGES-1] && (compare_above || compare_below);
      event_residual <= compare_residual;
      event_gray     <= compare_gray;
      event_class    <= compare_class;
    end
  end

  assign event_data = {
    2'b01,
    offer_swath,
    offer_line,
    offer_x,
    event_residual,
    event_gray,
    event_class,
    14'd0
  };

  // --------------------------------------------------------------------------
  // Swath counts and record
  // --------------------------------------------------------------------------
  // The counts take the admission of the event offered in the same cycle, so
  // a record offered one cycle after the last event already includes it. They
  // restart behind every record, so a swath abandoned before any of its lines
  // reached the correction reports zero counts.
  logic [7:0]  swath_number;
  logic [11:0] swath_lines;
  logic [15:0] swath_events;
  logic [15:0] swath_drops;
  logic        slot_record;

  assign slot_record = end_pipe[STAGES] || abandon_pipe[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_number <= '0;
      swath_lines  <= '0;
      swath_events <= '0;
      swath_drops  <= '0;
    end else begin
      if (first_line_pipe[STAGES]) begin
        swath_number <= offer_swath;
      end
      if (first_line_pipe[STAGES] || slot_record) begin
        swath_lines  <= '0;
        swath_events <= 16'(event_admitted);
        swath_drops  <= 16'(event_dropped);
      end else begin
        swath_lines <= swath_lines + 12'(line_done_pipe[STAGES]);
        if (event_admitted && (swath_events != 16'hFFFF)) begin
          swath_events <= swath_events + 16'd1;
        end
        if (event_dropped && (swath_drops != 16'hFFFF)) begin
          swath_drops <= swath_drops + 16'd1;
        end
      end
    end
  end

  // A swath that fails on its first pixel right behind the end of another
  // swath puts two records into one slot, and the queue takes one record an
  // edge. Its record, which is always empty, is then offered one edge later.
  logic       deferred;
  logic [7:0] deferred_swath;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred       <= 1'b0;
      deferred_swath <= '0;
    end else begin
      deferred       <= (deferred && slot_record) || (end_pipe[STAGES] && abandon_pipe[STAGES]);
      deferred_swath <= offer_swath;
    end
  end

  assign record_offer = deferred || slot_record;

  always_comb begin
    if (deferred) begin
      record_data = {2'b10, deferred_swath, 12'd0, 16'd0, 16'd0, 1'b1, 9'd0};
    end else if (end_pipe[STAGES]) begin
      record_data = {2'b10, swath_number, swath_lines, swath_events, swath_drops, 1'b0, 9'd0};
    end else begin
      record_data = {2'b10, offer_swath, swath_lines, swath_events, swath_drops, 1'b1, 9'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Late fit
  // --------------------------------------------------------------------------
  // A fit entry is late when a pixel of its band has already been read.
  logic       band_read;
  logic [7:0] band_read_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_read     <= 1'b0;
      band_read_seq <= '0;
      late_fit      <= 1'b0;
    end else begin
      if (pair_valid) begin
        band_read     <= 1'b1;
        band_read_seq <= pair_band_seq;
      end else if (pair_end || pair_abandon) begin
        band_read <= 1'b0;
      end
      late_fit <= fb_write && band_read && (fb_write_tag == band_read_seq);
    end
  end

  // --------------------------------------------------------------------------
  // Ring activity
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
    end else begin
      ring_busy <= delay_busy || (end_pipe != '0) || (abandon_pipe != '0) || deferred;
    end
  end

endmodule
