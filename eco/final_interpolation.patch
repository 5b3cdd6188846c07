--- a/rtl/ddc_channel.sv
+++ b/rtl/ddc_channel.sv
@@ -154,11 +154,16 @@
   // Fit bank read port
   logic         fb_read_bank;
   logic [2:0]   fb_read_window;
+  logic [2:0]   fb_neighbour_window;
   logic [11:0]  fb_gain;
   logic [11:0]  fb_offset;
   logic [2:0]   fb_class;
   logic [7:0]   fb_tag;
   logic         fb_valid;
+  logic [11:0]  fb_neighbour_gain;
+  logic [11:0]  fb_neighbour_offset;
+  logic [7:0]   fb_neighbour_tag;
+  logic         fb_neighbour_valid;
   logic         fb_write;
   logic [7:0]   fb_write_tag;
 
@@ -417,12 +422,17 @@
     .band_abandoned   (band_abandoned),
     .band_tag         (band_tag),
     .fb_read_bank     (fb_read_bank),
-    .fb_read_window   (fb_read_window),
-    .fb_gain          (fb_gain),
-    .fb_offset        (fb_offset),
-    .fb_class         (fb_class),
-    .fb_tag           (fb_tag),
-    .fb_valid         (fb_valid),
+    .fb_read_window      (fb_read_window),
+    .fb_neighbour_window (fb_neighbour_window),
+    .fb_gain             (fb_gain),
+    .fb_offset           (fb_offset),
+    .fb_class            (fb_class),
+    .fb_tag              (fb_tag),
+    .fb_valid            (fb_valid),
+    .fb_neighbour_gain   (fb_neighbour_gain),
+    .fb_neighbour_offset (fb_neighbour_offset),
+    .fb_neighbour_tag    (fb_neighbour_tag),
+    .fb_neighbour_valid  (fb_neighbour_valid),
     .fb_write         (fb_write),
     .fb_write_tag     (fb_write_tag)
   );
@@ -430,7 +440,12 @@
   // ==========================================================================
   // Delay line, correction and event queue
   // ==========================================================================
-  ddc_delay_line u_delay_line (
+  // The ring is four cycles short of its default 3,077, which the four
+  // interpolation stages of the correction take up.
+  ddc_delay_line #(
+    .RING_WORDS (767),
+    .READ_PHASE (1)
+  ) u_delay_line (
     .clk               (clk),
     .rst_n             (clk_rst_n),
     .ring_test         (ring_test),
@@ -464,47 +479,52 @@
   );
 
   ddc_correction u_correction (
-    .clk             (clk),
-    .rst_n           (clk_rst_n),
-    .pair_valid      (pair_valid),
-    .pair_x          (pair_x),
-    .pair_line       (pair_line),
-    .pair_swath      (pair_swath),
-    .pair_band_seq   (pair_band_seq),
-    .pair_test       (pair_test),
-    .pair_ref        (pair_ref),
-    .pair_first_line (pair_first_line),
-    .pair_end     (pair_end),
-    .pair_abandon    (pair_abandon),
-    .delay_busy      (delay_busy),
-    .fb_read_bank    (fb_read_bank),
-    .fb_read_window  (fb_read_window),
-    .fb_gain         (fb_gain),
-    .fb_offset       (fb_offset),
-    .fb_class        (fb_class),
-    .fb_tag          (fb_tag),
-    .fb_valid        (fb_valid),
-    .fb_write        (fb_write),
-    .fb_write_tag    (fb_write_tag),
-    .noise_enable    (noise_enable),
-    .noise_write     (noise_write),
-    .noise_addr      (noise_addr),
-    .noise_wdata     (noise_wdata),
-    .noise_rdata     (noise_rdata),
-    .table_request   (table_request),
-    .table_write     (table_write),
-    .table_index     (table_index),
-    .table_wdata     (table_wdata),
-    .table_done      (table_done),
-    .table_rdata     (table_rdata),
-    .record_offer    (record_offer),
-    .record_data     (record_data),
-    .event_offer     (event_offer),
-    .event_data      (event_data),
-    .event_admitted  (event_admitted),
-    .event_dropped   (event_dropped),
-    .late_fit        (late_fit),
-    .ring_busy       (ring_busy)
+    .clk                 (clk),
+    .rst_n               (clk_rst_n),
+    .pair_valid          (pair_valid),
+    .pair_x              (pair_x),
+    .pair_line           (pair_line),
+    .pair_swath          (pair_swath),
+    .pair_band_seq       (pair_band_seq),
+    .pair_test           (pair_test),
+    .pair_ref            (pair_ref),
+    .pair_first_line     (pair_first_line),
+    .pair_end            (pair_end),
+    .pair_abandon        (pair_abandon),
+    .delay_busy          (delay_busy),
+    .fb_read_bank        (fb_read_bank),
+    .fb_read_window      (fb_read_window),
+    .fb_neighbour_window (fb_neighbour_window),
+    .fb_gain             (fb_gain),
+    .fb_offset           (fb_offset),
+    .fb_class            (fb_class),
+    .fb_tag              (fb_tag),
+    .fb_valid            (fb_valid),
+    .fb_neighbour_gain   (fb_neighbour_gain),
+    .fb_neighbour_offset (fb_neighbour_offset),
+    .fb_neighbour_tag    (fb_neighbour_tag),
+    .fb_neighbour_valid  (fb_neighbour_valid),
+    .fb_write            (fb_write),
+    .fb_write_tag        (fb_write_tag),
+    .noise_enable        (noise_enable),
+    .noise_write         (noise_write),
+    .noise_addr          (noise_addr),
+    .noise_wdata         (noise_wdata),
+    .noise_rdata         (noise_rdata),
+    .table_request       (table_request),
+    .table_write         (table_write),
+    .table_index         (table_index),
+    .table_wdata         (table_wdata),
+    .table_done          (table_done),
+    .table_rdata         (table_rdata),
+    .record_offer        (record_offer),
+    .record_data         (record_data),
+    .event_offer         (event_offer),
+    .event_data          (event_data),
+    .event_admitted      (event_admitted),
+    .event_dropped       (event_dropped),
+    .late_fit            (late_fit),
+    .ring_busy           (ring_busy)
   );
 
   ddc_event_queue #(
--- a/rtl/ddc_correction.sv
+++ b/rtl/ddc_correction.sv
@@ -22,11 +22,16 @@
   // Fit bank
   output logic        fb_read_bank,
   output logic [2:0]  fb_read_window,
+  output logic [2:0]  fb_neighbour_window,
   input  logic [11:0] fb_gain,
   input  logic [11:0] fb_offset,
   input  logic [2:0]  fb_class,
   input  logic [7:0]  fb_tag,
   input  logic        fb_valid,
+  input  logic [11:0] fb_neighbour_gain,
+  input  logic [11:0] fb_neighbour_offset,
+  input  logic [7:0]  fb_neighbour_tag,
+  input  logic        fb_neighbour_valid,
   input  logic        fb_write,
   input  logic [7:0]  fb_write_tag,
 
@@ -58,14 +63,14 @@
   output logic        ring_busy
 );
 
-  localparam int STAGES = 9;
+  localparam int STAGES = 13;
 
   // --------------------------------------------------------------------------
   // Slot context
   // --------------------------------------------------------------------------
   // Markers and position travel beside the datapath, one entry per stage.
   // live marks a valid pixel whose window fit carries the band's tag, and
-  // becomes the event offer itself in stage 9.
+  // becomes the event offer itself in stage 13.
   logic [STAGES-1:2] live_pipe;
   logic [STAGES:1]   line_done_pipe;
   logic [STAGES:1]   first_line_pipe;
@@ -99,7 +104,7 @@
     end
   end
 
-  // Stage 9 fields of the offers
+  // Stage 13 fields of the offers
   logic [7:0]  offer_swath;
   logic [11:0] offer_line;
   logic [7:0]  offer_x;
@@ -109,13 +114,22 @@
   // --------------------------------------------------------------------------
   // Stage 1: fit-bank read
   // --------------------------------------------------------------------------
-  // The bank registers the entry at its own output in this stage, and the
-  // pair waits here beside it.
+  // The bank registers both entries at its own output in this stage, and the
+  // pair waits here beside them.
   logic [7:0] read_test;
   logic [7:0] read_ref;
-
-  assign fb_read_bank   = pair_band_seq[0];
-  assign fb_read_window = pair_x[7:5];
+  logic [4:0] read_weight;
+  logic       pair_outer;
+  logic [4:0] pair_weight;
+
+  assign fb_read_bank        = pair_band_seq[0];
+  assign fb_read_window      = pair_x[7:5];
+  assign fb_neighbour_window = pair_x[4] ? pair_x[7:5] + 3'd1 : pair_x[7:5] - 3'd1;
+
+  // Neighbour weight in 64ths, odd from 31 at the window edges down to 1 at
+  // the centre, and 0 in the outer halves of windows 0 and 7
+  assign pair_outer  = pair_x[4] ? (pair_x[7:5] == 3'd7) : (pair_x[7:5] == 3'd0);
+  assign pair_weight = pair_outer ? 5'd0 : {pair_x[4] ? pair_x[3:0] : ~pair_x[3:0], 1'b1};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -123,50 +137,222 @@
       read_band_seq <= '0;
       read_test     <= '0;
       read_ref      <= '0;
+      read_weight   <= '0;
     end else begin
       read_valid    <= pair_valid;
       read_band_seq <= pair_band_seq;
       read_test     <= pair_test;
       read_ref      <= pair_ref;
+      read_weight   <= pair_weight;
     end
   end
 
   // --------------------------------------------------------------------------
   // Stage 2: fit look-up
   // --------------------------------------------------------------------------
+  // A neighbour whose entry lacks the band's tag takes no part.
   logic [7:0]  fit_test;
   logic [7:0]  fit_ref;
   logic [11:0] fit_gain;
   logic [11:0] fit_offset;
   logic [2:0]  fit_class;
+  logic [11:0] fit_neighbour_gain;
+  logic [11:0] fit_neighbour_offset;
+  logic [4:0]  fit_weight;
+  logic        neighbour_match;
 
-  assign fit_match = fb_valid && (fb_tag == read_band_seq);
+  assign fit_match       = fb_valid && (fb_tag == read_band_seq);
+  assign neighbour_match = fb_neighbour_valid && (fb_neighbour_tag == read_band_seq);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fit_test   <= '0;
-      fit_ref    <= '0;
-      fit_gain   <= '0;
-      fit_offset <= '0;
-      fit_class  <= '0;
-    end else begin
-      fit_test   <= read_test;
-      fit_ref    <= read_ref;
-      fit_gain   <= fb_gain;
-      fit_offset <= fb_offset;
-      fit_class  <= fb_class;
+      fit_test             <= '0;
+      fit_ref              <= '0;
+      fit_gain             <= '0;
+      fit_offset           <= '0;
+      fit_class            <= '0;
+      fit_neighbour_gain   <= '0;
+      fit_neighbour_offset <= '0;
+      fit_weight           <= '0;
+    end else begin
+      fit_test             <= read_test;
+      fit_ref              <= read_ref;
+      fit_gain             <= fb_gain;
+      fit_offset           <= fb_offset;
+      fit_class            <= fb_class;
+      fit_neighbour_gain   <= fb_neighbour_gain;
+      fit_neighbour_offset <= fb_neighbour_offset;
+      fit_weight           <= neighbour_match ? read_weight : 5'd0;
     end
   end
 
   // --------------------------------------------------------------------------
-  // Stage 3: partial products
+  // Stage 3: neighbour differences
+  // --------------------------------------------------------------------------
+  logic signed [12:0] delta_gain;
+  logic signed [12:0] delta_offset;
+  logic [11:0]        delta_own_gain;
+  logic [11:0]        delta_own_offset;
+  logic [4:0]         delta_weight;
+  logic [7:0]         delta_test;
+  logic [7:0]         delta_ref;
+  logic [2:0]         delta_class;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      delta_gain       <= '0;
+      delta_offset     <= '0;
+      delta_own_gain   <= '0;
+      delta_own_offset <= '0;
+      delta_weight     <= '0;
+      delta_test       <= '0;
+      delta_ref        <= '0;
+      delta_class      <= '0;
+    end else begin
+      delta_gain       <= $signed({1'b0, fit_neighbour_gain}) - $signed({1'b0, fit_gain});
+      delta_offset     <= $signed({fit_neighbour_offset[11], fit_neighbour_offset})
+                          - $signed({fit_offset[11], fit_offset});
+      delta_own_gain   <= fit_gain;
+      delta_own_offset <= fit_offset;
+      delta_weight     <= fit_weight;
+      delta_test       <= fit_test;
+      delta_ref        <= fit_ref;
+      delta_class      <= fit_class;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Stage 4: weighted differences in carry-save form
+  // --------------------------------------------------------------------------
+  // 64 g + a (gn - g) is reduced from six rows to a sum and a carry word by
+  // three levels of 3:2 compressors, and the carry-propagate add follows in
+  // stages 5 and 6. The whole product and its add in one stage missed setup
+  // after routing. Every word is taken modulo 2^18, which G and O fit.
+  typedef struct packed {
+    logic [17:0] sum;
+    logic [17:0] carry;
+  } redundant_t;
+
+  function automatic redundant_t compress(input logic [17:0] x, input logic [17:0] y,
+                                          input logic [17:0] z);
+    logic [16:0] majority;
+    majority       = (x[16:0] & y[16:0]) | (x[16:0] & z[16:0]) | (y[16:0] & z[16:0]);
+    compress.sum   = x ^ y ^ z;
+    compress.carry = {majority, 1'b0};
+  endfunction
+
+  function automatic redundant_t weigh(input logic [11:0] own, input logic signed [12:0] delta,
+                                       input logic [4:0] weight);
+    logic [17:0] rows [0:4];
+    redundant_t  first;
+    redundant_t  second;
+    redundant_t  third;
+    for (int bit_index = 0; bit_index < 5; bit_index++) begin
+      rows[bit_index] = weight[bit_index] ? 18'(18'(delta) << bit_index) : 18'd0;
+    end
+    first  = compress({own, 6'd0}, rows[0], rows[1]);
+    second = compress(rows[2], rows[3], rows[4]);
+    third  = compress(first.sum, first.carry, second.sum);
+    weigh  = compress(third.sum, third.carry, second.carry);
+  endfunction
+
+  redundant_t share_gain;
+  redundant_t share_offset;
+  logic [7:0] share_test;
+  logic [7:0] share_ref;
+  logic [2:0] share_class;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      share_gain   <= '0;
+      share_offset <= '0;
+      share_test   <= '0;
+      share_ref    <= '0;
+      share_class  <= '0;
+    end else begin
+      share_gain   <= weigh(delta_own_gain, delta_gain, delta_weight);
+      share_offset <= weigh(delta_own_offset, delta_offset, delta_weight);
+      share_test   <= delta_test;
+      share_ref    <= delta_ref;
+      share_class  <= delta_class;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Stage 5: lower half of the interpolated gain and offset
+  // --------------------------------------------------------------------------
+  logic [9:0]  half_gain_low;
+  logic [9:0]  half_offset_low;
+  logic [17:9] half_gain_sum;
+  logic [17:9] half_gain_carry;
+  logic [17:9] half_offset_sum;
+  logic [17:9] half_offset_carry;
+  logic [7:0]  half_test;
+  logic [7:0]  half_ref;
+  logic [2:0]  half_class;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      half_gain_low     <= '0;
+      half_offset_low   <= '0;
+      half_gain_sum     <= '0;
+      half_gain_carry   <= '0;
+      half_offset_sum   <= '0;
+      half_offset_carry <= '0;
+      half_test         <= '0;
+      half_ref          <= '0;
+      half_class        <= '0;
+    end else begin
+      half_gain_low     <= 10'(share_gain.sum[8:0]) + 10'(share_gain.carry[8:0]);
+      half_offset_low   <= 10'(share_offset.sum[8:0]) + 10'(share_offset.carry[8:0]);
+      half_gain_sum     <= share_gain.sum[17:9];
+      half_gain_carry   <= share_gain.carry[17:9];
+      half_offset_sum   <= share_offset.sum[17:9];
+      half_offset_carry <= share_offset.carry[17:9];
+      half_test         <= share_test;
+      half_ref          <= share_ref;
+      half_class        <= share_class;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Stage 6: interpolated gain and offset
+  // --------------------------------------------------------------------------
+  // Both keep six fraction bits. The gain lies in 0 to 262,080 and the offset
+  // in -131,072 to 131,008, so neither wraps in 18 bits.
+  logic [17:0]        blend_gain;
+  logic signed [17:0] blend_offset;
+  logic [7:0]         blend_test;
+  logic [7:0]         blend_ref;
+  logic [2:0]         blend_class;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blend_gain   <= '0;
+      blend_offset <= '0;
+      blend_test   <= '0;
+      blend_ref    <= '0;
+      blend_class  <= '0;
+    end else begin
+      blend_gain[8:0]    <= half_gain_low[8:0];
+      blend_gain[17:9]   <= half_gain_sum + half_gain_carry + 9'(half_gain_low[9]);
+      blend_offset[8:0]  <= half_offset_low[8:0];
+      blend_offset[17:9] <= half_offset_sum + half_offset_carry + 9'(half_offset_low[9]);
+      blend_test         <= half_test;
+      blend_ref          <= half_ref;
+      blend_class        <= half_class;
+    end
+  end
+
   // --------------------------------------------------------------------------
-  // gain x R is split on the nibbles of R, each a 12 x 4 product.
-  logic [15:0] product_low;
-  logic [15:0] product_high;
-  logic [7:0]  product_test;
-  logic [11:0] product_offset;
-  logic [2:0]  product_class;
+  // Stage 7: partial products
+  // --------------------------------------------------------------------------
+  // gain x R is split on the nibbles of R, each an 18 x 4 product.
+  logic [21:0]        product_low;
+  logic [21:0]        product_high;
+  logic [7:0]         product_test;
+  logic signed [17:0] product_offset;
+  logic [2:0]         product_class;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -176,29 +362,29 @@
       product_offset <= '0;
       product_class  <= '0;
     end else begin
-      product_low    <= fit_gain * 16'(fit_ref[3:0]);
-      product_high   <= fit_gain * 16'(fit_ref[7:4]);
-      product_test   <= fit_test;
-      product_offset <= fit_offset;
-      product_class  <= fit_class;
+      product_low    <= 22'(blend_gain) * 22'(blend_ref[3:0]);
+      product_high   <= 22'(blend_gain) * 22'(blend_ref[7:4]);
+      product_test   <= blend_test;
+      product_offset <= blend_offset;
+      product_class  <= blend_class;
     end
   end
 
   // --------------------------------------------------------------------------
-  // Stage 4: corrected reference sum
+  // Stage 8: corrected reference sum
   // --------------------------------------------------------------------------
-  // (gain*R*4 + offset*1024 + 2048) >> 12 equals (gain*R + offset*256 + 512)
-  // >> 10, which keeps the sum to 22 bits. Only its upper 12 bits are kept.
-  logic signed [21:0] sum_product_low;
-  logic signed [21:0] sum_product_high;
-  logic signed [21:0] sum_offset;
+  // (G*R*4 + O*1024 + 131072) >> 18 equals (G*R + O*256 + 32768) >> 16, which
+  // keeps the sum to 28 bits. Only its upper 12 bits are kept.
+  logic signed [27:0] sum_product_low;
+  logic signed [27:0] sum_product_high;
+  logic signed [27:0] sum_offset;
   logic signed [11:0] sum_value;
   logic [7:0]         sum_test;
   logic [2:0]         sum_class;
 
   assign sum_product_low  = $signed({6'd0, product_low});
   assign sum_product_high = $signed({2'd0, product_high, 4'd0});
-  assign sum_offset       = $signed({{2{product_offset[11]}}, product_offset, 8'd0});
+  assign sum_offset       = $signed({{2{product_offset[17]}}, product_offset, 8'd0});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -206,14 +392,14 @@
       sum_test  <= '0;
       sum_class <= '0;
     end else begin
-      sum_value <= 12'((sum_product_low + sum_product_high + sum_offset + 22'sd512) >>> 10);
+      sum_value <= 12'((sum_product_low + sum_product_high + sum_offset + 28'sd32768) >>> 16);
       sum_test  <= product_test;
       sum_class <= product_class;
     end
   end
 
   // --------------------------------------------------------------------------
-  // Stage 5: clamp and noise-model address
+  // Stage 9: clamp and noise-model address
   // --------------------------------------------------------------------------
   logic [7:0] clamp_next;
   logic [7:0] clamp_value;
@@ -231,7 +417,7 @@
     end
   end
 
-  assign lookup = live_pipe[4];
+  assign lookup = live_pipe[8];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -307,7 +493,7 @@
   assign table_rdata = noise_rdata;
 
   // --------------------------------------------------------------------------
-  // Stage 6: residual
+  // Stage 10: residual
   // --------------------------------------------------------------------------
   logic signed [8:0] residual_value;
   logic [7:0]        residual_gray;
@@ -326,7 +512,7 @@
   end
 
   // --------------------------------------------------------------------------
-  // Stage 7: noise-model read
+  // Stage 11: noise-model read
   // --------------------------------------------------------------------------
   logic signed [8:0] limit_residual;
   logic [7:0]        limit_gray;
@@ -345,7 +531,7 @@
   end
 
   // --------------------------------------------------------------------------
-  // Stage 8: limit compare
+  // Stage 12: limit compare
   // --------------------------------------------------------------------------
   logic signed [9:0] limit_extended;
   logic signed [9:0] upper_limit;
@@ -377,7 +563,7 @@
   end
 
   // --------------------------------------------------------------------------
-  // Stage 9: event offer
+  // Stage 13: event offer
   // --------------------------------------------------------------------------
   logic signed [8:0] event_residual;
   logic [7:0]        event_gray;
--- a/rtl/ddc_fit_bank.sv
+++ b/rtl/ddc_fit_bank.sv
@@ -19,11 +19,16 @@
 
   input  logic        fb_read_bank,
   input  logic [2:0]  fb_read_window,
+  input  logic [2:0]  fb_neighbour_window,
   output logic [11:0] fb_gain,
   output logic [11:0] fb_offset,
   output logic [2:0]  fb_class,
   output logic [7:0]  fb_tag,
   output logic        fb_valid,
+  output logic [11:0] fb_neighbour_gain,
+  output logic [11:0] fb_neighbour_offset,
+  output logic [7:0]  fb_neighbour_tag,
+  output logic        fb_neighbour_valid,
 
   output logic        fb_write,
   output logic [7:0]  fb_write_tag
@@ -83,18 +88,30 @@
   end
 
   // --------------------------------------------------------------------------
-  // Read port
+  // Read ports
   // --------------------------------------------------------------------------
-  // The entry is registered beside the bank, so the wires back to the
+  // The entries are registered beside the bank, so the wires back to the
   // correction have a cycle of their own. An entry written at an edge is
-  // seen by a read address launched at that edge or later.
-  entry_t read_entry;
+  // seen by a read address launched at that edge or later. The neighbour
+  // port reads the same bank and leaves out the class.
+  entry_t     read_entry;
+  logic [3:0] neighbour_index;
+
+  assign neighbour_index = {fb_read_bank, fb_neighbour_window};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_entry <= '0;
+      read_entry          <= '0;
+      fb_neighbour_gain   <= '0;
+      fb_neighbour_offset <= '0;
+      fb_neighbour_tag    <= '0;
+      fb_neighbour_valid  <= 1'b0;
     end else begin
-      read_entry <= entry[{fb_read_bank, fb_read_window}];
+      read_entry          <= entry[{fb_read_bank, fb_read_window}];
+      fb_neighbour_gain   <= entry[neighbour_index].gain;
+      fb_neighbour_offset <= entry[neighbour_index].offset;
+      fb_neighbour_tag    <= entry[neighbour_index].tag;
+      fb_neighbour_valid  <= entry[neighbour_index].valid;
     end
   end
 
