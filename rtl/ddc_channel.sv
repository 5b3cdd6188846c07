// ============================================================================
// ddc_channel.sv  Die-to-die defect comparator channel, top level
// ============================================================================

module ddc_channel #(
  parameter int EVENT_QUEUE_DEPTH = 21
) (
  // Pixels
  input  logic         pix_valid,
  input  logic [7:0]   pix_test,
  input  logic [7:0]   pix_ref,
  input  logic         pix_line_start,
  input  logic         pix_swath_start,
  input  logic         pix_swath_end,

  // Events
  output logic         evt_tvalid,
  input  logic         evt_tready,
  output logic [63:0]  evt_tdata,
  output logic         evt_tlast,

  // Die-memory write bus
  input  logic         dmw_in_valid,
  input  logic [127:0] dmw_in_data,
  output logic         dmw_out_valid,
  output logic [127:0] dmw_out_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan, chains stitched after synthesis
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // Clocks and resets
  input  logic         clk,
  // rst_n also reaches a pclk synchronizer as data, so that APB refusals
  // follow the pin.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         pclk,
  input  logic         presetn
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic clk_rst_n;
  logic pclk_rst_n;

  ddc_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_rst_n)
  );

  ddc_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_n)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Shadow settings and working copies
  logic         set_enable;
  logic [3:0]   set_dx;
  logic [3:0]   set_dy;
  logic [7:0]   set_count_floor;
  logic [8:0]   set_min_count;
  logic [111:0] set_class_threshold;
  logic         pclk_in_reset;
  logic [15:0]  fit_count_floor;
  logic [17:0]  fit_min_count;
  logic [223:0] fit_class_threshold;

  // Front status
  logic         swath_active;
  logic         swath_closing;
  logic         hist_ready;
  logic         hist_clearing;
  logic [1:0]   hist_reading;
  logic         start_accepted;
  logic         start_ignored;
  logic         framing_error;

  // Input stage to registration
  logic         px_valid;
  logic [7:0]   px_test;
  logic [7:0]   px_ref;
  logic [7:0]   px_x;
  logic         px_line_odd;
  logic         px_first_line;
  logic [3:0]   px_dx;
  logic [3:0]   px_dy;

  // Input stage to histogram
  logic [2:0]   hist_window;
  logic         hist_pair;
  logic         hist_band_end;
  logic         hist_abandon;
  logic         band_closed;
  logic         band_abandoned;
  logic         band_pair;
  logic [7:0]   band_tag;
  logic         band_copy;

  // Read-back stream
  logic         rb_valid;
  logic [2:0]   rb_window;
  logic [3:0]   rb_tbin;
  logic [1:0]   rb_rbin_hi;
  logic [63:0]  rb_count;
  logic [7:0]   rb_band_seq;
  logic         rb_copy;

  // Window sums
  logic         sums_valid;
  logic [2:0]   sums_window;
  logic [7:0]   sums_band_seq;
  logic         sums_copy;
  logic [8:0]   sum_n;
  logic [12:0]  sum_r;
  logic [12:0]  sum_t;
  logic [17:0]  sum_rr;
  logic [17:0]  sum_rt;

  // Solver results
  logic         fit_write;
  logic [2:0]   fit_write_window;
  logic [7:0]   fit_write_tag;
  logic [11:0]  fit_gain;
  logic [11:0]  fit_offset;
  logic [2:0]   fit_class;

  // Fit bank read port
  logic         fb_read_bank;
  logic [2:0]   fb_read_window;
  logic [11:0]  fb_gain;
  logic [11:0]  fb_offset;
  logic [2:0]   fb_class;
  logic [7:0]   fb_tag;
  logic         fb_valid;
  logic         fb_write;
  logic [7:0]   fb_write_tag;

  // Ring input
  logic         ring_valid;
  logic [7:0]   ring_test;
  logic [7:0]   ring_ref;
  logic         mark_valid;
  logic         mark_start;
  logic         mark_end;
  logic         mark_abandon;
  logic         mark_first_line;
  logic [11:0]  mark_line;
  logic [7:0]   mark_swath;
  logic [7:0]   mark_band_seq;

  // Ring output
  logic         pair_valid;
  logic [7:0]   pair_x;
  logic [11:0]  pair_line;
  logic [7:0]   pair_swath;
  logic [7:0]   pair_band_seq;
  logic [7:0]   pair_test;
  logic [7:0]   pair_ref;
  logic         pair_first_line;
  logic         pair_end;
  logic         pair_abandon;
  logic         delay_busy;

  // Queue offers and outcomes
  logic         record_offer;
  logic [63:0]  record_data;
  logic         event_offer;
  logic [63:0]  event_data;
  logic         event_admitted;
  logic         event_dropped;
  logic         record_lost;
  logic         late_fit;
  logic         ring_busy;

  // Noise-table side port
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_index;
  logic [31:0]  table_wdata;
  logic         table_done;
  logic [31:0]  table_rdata;

  // Register crossing
  logic         request;
  logic         request_write;
  logic [9:0]   request_addr;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  reply_rdata;
  logic         reply_error;
  logic         pclk_alive;
  logic         clk_alive;
  logic         clk_reset_seen;
  logic         pclk_reset_seen;

  // Memory ports
  logic         line_ram_enable;
  logic         line_ram_write;
  logic [5:0]   line_ram_addr;
  logic [63:0]  line_ram_wdata;
  logic [63:0]  line_ram_rdata;
  logic [3:0]   hist_read_enable;
  logic [35:0]  hist_read_addr;
  logic [127:0] hist_rdata;
  logic [3:0]   hist_write_enable;
  logic [35:0]  hist_write_addr;
  logic [127:0] hist_wdata;
  logic         delay_ram0_enable;
  logic         delay_ram1_enable;
  logic         delay_ram_write;
  logic [8:0]   delay_ram_addr;
  logic [63:0]  delay_ram_wdata;
  logic [63:0]  delay_ram0_rdata;
  logic [63:0]  delay_ram1_rdata;
  logic         noise_enable;
  logic         noise_write;
  logic [7:0]   noise_addr;
  logic [31:0]  noise_wdata;
  logic [31:0]  noise_rdata;

  // ==========================================================================
  // Pixel input, registration and histogram
  // ==========================================================================
  ddc_pixel_input u_pixel_input (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .pix_valid           (pix_valid),
    .pix_test            (pix_test),
    .pix_ref             (pix_ref),
    .pix_line_start      (pix_line_start),
    .pix_swath_start     (pix_swath_start),
    .pix_swath_end       (pix_swath_end),
    .set_enable          (set_enable),
    .set_dx              (set_dx),
    .set_dy              (set_dy),
    .set_count_floor     (set_count_floor),
    .set_min_count       (set_min_count),
    .set_class_threshold (set_class_threshold),
    .pclk_in_reset       (pclk_in_reset),
    .hist_clearing       (hist_clearing),
    .hist_reading        (hist_reading),
    .px_valid            (px_valid),
    .px_test             (px_test),
    .px_ref              (px_ref),
    .px_x                (px_x),
    .px_line_odd         (px_line_odd),
    .px_first_line       (px_first_line),
    .px_dx               (px_dx),
    .px_dy               (px_dy),
    .mark_valid          (mark_valid),
    .mark_start          (mark_start),
    .mark_end            (mark_end),
    .mark_abandon        (mark_abandon),
    .mark_first_line     (mark_first_line),
    .mark_line           (mark_line),
    .mark_swath          (mark_swath),
    .mark_band_seq       (mark_band_seq),
    .hist_window         (hist_window),
    .hist_pair           (hist_pair),
    .hist_band_end       (hist_band_end),
    .hist_abandon        (hist_abandon),
    .band_closed         (band_closed),
    .band_abandoned      (band_abandoned),
    .band_pair           (band_pair),
    .band_tag            (band_tag),
    .band_copy           (band_copy),
    .fit_count_floor     (fit_count_floor),
    .fit_min_count       (fit_min_count),
    .fit_class_threshold (fit_class_threshold),
    .swath_active        (swath_active),
    .swath_closing       (swath_closing),
    .start_accepted      (start_accepted),
    .start_ignored       (start_ignored),
    .framing_error       (framing_error)
  );

  ddc_registration u_registration (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .px_valid        (px_valid),
    .px_test         (px_test),
    .px_ref          (px_ref),
    .px_x            (px_x),
    .px_line_odd     (px_line_odd),
    .px_first_line   (px_first_line),
    .px_dx           (px_dx),
    .px_dy           (px_dy),
    .ring_valid      (ring_valid),
    .ring_test       (ring_test),
    .ring_ref        (ring_ref),
    .line_ram_enable (line_ram_enable),
    .line_ram_write  (line_ram_write),
    .line_ram_addr   (line_ram_addr),
    .line_ram_wdata  (line_ram_wdata),
    .line_ram_rdata  (line_ram_rdata)
  );

  ddc_histogram u_histogram (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .ring_valid        (ring_valid),
    .ring_test         (ring_test),
    .ring_ref          (ring_ref),
    .hist_window       (hist_window),
    .hist_pair         (hist_pair),
    .hist_band_end     (hist_band_end),
    .hist_abandon      (hist_abandon),
    .band_closed       (band_closed),
    .band_abandoned    (band_abandoned),
    .band_pair         (band_pair),
    .band_tag          (band_tag),
    .band_copy         (band_copy),
    .hist_ready        (hist_ready),
    .hist_clearing     (hist_clearing),
    .hist_reading      (hist_reading),
    .rb_valid          (rb_valid),
    .rb_window         (rb_window),
    .rb_tbin           (rb_tbin),
    .rb_rbin_hi        (rb_rbin_hi),
    .rb_count          (rb_count),
    .rb_band_seq       (rb_band_seq),
    .rb_copy           (rb_copy),
    .hist_read_enable  (hist_read_enable),
    .hist_read_addr    (hist_read_addr),
    .hist_rdata        (hist_rdata),
    .hist_write_enable (hist_write_enable),
    .hist_write_addr   (hist_write_addr),
    .hist_wdata        (hist_wdata)
  );

  // ==========================================================================
  // Fit
  // ==========================================================================
  ddc_fit_accumulate u_fit_accumulate (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .fit_count_floor (fit_count_floor),
    .rb_valid        (rb_valid),
    .rb_window       (rb_window),
    .rb_tbin         (rb_tbin),
    .rb_rbin_hi      (rb_rbin_hi),
    .rb_count        (rb_count),
    .rb_band_seq     (rb_band_seq),
    .rb_copy         (rb_copy),
    .sums_valid      (sums_valid),
    .sums_window     (sums_window),
    .sums_band_seq   (sums_band_seq),
    .sums_copy       (sums_copy),
    .sum_n           (sum_n),
    .sum_r           (sum_r),
    .sum_t           (sum_t),
    .sum_rr          (sum_rr),
    .sum_rt          (sum_rt)
  );

  ddc_fit_solver u_fit_solver (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .fit_min_count       (fit_min_count),
    .fit_class_threshold (fit_class_threshold),
    .sums_valid          (sums_valid),
    .sums_window         (sums_window),
    .sums_band_seq       (sums_band_seq),
    .sums_copy           (sums_copy),
    .sum_n               (sum_n),
    .sum_r               (sum_r),
    .sum_t               (sum_t),
    .sum_rr              (sum_rr),
    .sum_rt              (sum_rt),
    .fit_write           (fit_write),
    .fit_write_window    (fit_write_window),
    .fit_write_tag       (fit_write_tag),
    .fit_gain            (fit_gain),
    .fit_offset          (fit_offset),
    .fit_class           (fit_class)
  );

  ddc_fit_bank u_fit_bank (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .fit_write        (fit_write),
    .fit_write_window (fit_write_window),
    .fit_write_tag    (fit_write_tag),
    .fit_gain         (fit_gain),
    .fit_offset       (fit_offset),
    .fit_class        (fit_class),
    .band_abandoned   (band_abandoned),
    .band_tag         (band_tag),
    .fb_read_bank     (fb_read_bank),
    .fb_read_window   (fb_read_window),
    .fb_gain          (fb_gain),
    .fb_offset        (fb_offset),
    .fb_class         (fb_class),
    .fb_tag           (fb_tag),
    .fb_valid         (fb_valid),
    .fb_write         (fb_write),
    .fb_write_tag     (fb_write_tag)
  );

  // ==========================================================================
  // Delay line, correction and event queue
  // ==========================================================================
  ddc_delay_line u_delay_line (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .ring_test         (ring_test),
    .ring_ref          (ring_ref),
    .mark_valid        (mark_valid),
    .mark_start        (mark_start),
    .mark_end          (mark_end),
    .mark_abandon      (mark_abandon),
    .mark_first_line   (mark_first_line),
    .mark_line         (mark_line),
    .mark_swath        (mark_swath),
    .mark_band_seq     (mark_band_seq),
    .delay_ram0_enable (delay_ram0_enable),
    .delay_ram1_enable (delay_ram1_enable),
    .delay_ram_write   (delay_ram_write),
    .delay_ram_addr    (delay_ram_addr),
    .delay_ram_wdata   (delay_ram_wdata),
    .delay_ram0_rdata  (delay_ram0_rdata),
    .delay_ram1_rdata  (delay_ram1_rdata),
    .pair_valid        (pair_valid),
    .pair_x            (pair_x),
    .pair_line         (pair_line),
    .pair_swath        (pair_swath),
    .pair_band_seq     (pair_band_seq),
    .pair_test         (pair_test),
    .pair_ref          (pair_ref),
    .pair_first_line   (pair_first_line),
    .pair_end       (pair_end),
    .pair_abandon      (pair_abandon),
    .delay_busy        (delay_busy)
  );

  ddc_correction u_correction (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .pair_valid      (pair_valid),
    .pair_x          (pair_x),
    .pair_line       (pair_line),
    .pair_swath      (pair_swath),
    .pair_band_seq   (pair_band_seq),
    .pair_test       (pair_test),
    .pair_ref        (pair_ref),
    .pair_first_line (pair_first_line),
    .pair_end     (pair_end),
    .pair_abandon    (pair_abandon),
    .delay_busy      (delay_busy),
    .fb_read_bank    (fb_read_bank),
    .fb_read_window  (fb_read_window),
    .fb_gain         (fb_gain),
    .fb_offset       (fb_offset),
    .fb_class        (fb_class),
    .fb_tag          (fb_tag),
    .fb_valid        (fb_valid),
    .fb_write        (fb_write),
    .fb_write_tag    (fb_write_tag),
    .noise_enable    (noise_enable),
    .noise_write     (noise_write),
    .noise_addr      (noise_addr),
    .noise_wdata     (noise_wdata),
    .noise_rdata     (noise_rdata),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .record_offer    (record_offer),
    .record_data     (record_data),
    .event_offer     (event_offer),
    .event_data      (event_data),
    .event_admitted  (event_admitted),
    .event_dropped   (event_dropped),
    .late_fit        (late_fit),
    .ring_busy       (ring_busy)
  );

  ddc_event_queue #(
    .EVENT_QUEUE_DEPTH (EVENT_QUEUE_DEPTH)
  ) u_event_queue (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .record_offer   (record_offer),
    .record_data    (record_data),
    .event_offer    (event_offer),
    .event_data     (event_data),
    .event_admitted (event_admitted),
    .event_dropped  (event_dropped),
    .record_lost    (record_lost),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (evt_tready),
    .evt_tdata      (evt_tdata),
    .evt_tlast      (evt_tlast)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  ddc_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (pclk_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .reply_rdata     (reply_rdata),
    .reply_error     (reply_error),
    .clk_reset_n     (rst_n),
    .pclk_alive      (pclk_alive),
    .clk_alive       (clk_alive),
    .clk_reset_seen  (clk_reset_seen),
    .pclk_reset_seen (pclk_reset_seen)
  );

  ddc_handshake u_handshake (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .reply_rdata         (reply_rdata),
    .reply_error         (reply_error),
    .pclk_alive          (pclk_alive),
    .clk_alive           (clk_alive),
    .clk_reset_seen      (clk_reset_seen),
    .pclk_reset_seen     (pclk_reset_seen),
    .set_enable          (set_enable),
    .set_dx              (set_dx),
    .set_dy              (set_dy),
    .set_count_floor     (set_count_floor),
    .set_min_count       (set_min_count),
    .set_class_threshold (set_class_threshold),
    .pclk_in_reset       (pclk_in_reset),
    .start_accepted      (start_accepted),
    .start_ignored       (start_ignored),
    .framing_error       (framing_error),
    .swath_active        (swath_active),
    .swath_closing       (swath_closing),
    .hist_ready          (hist_ready),
    .event_admitted      (event_admitted),
    .event_dropped       (event_dropped),
    .record_lost         (record_lost),
    .late_fit            (late_fit),
    .ring_busy           (ring_busy),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_rdata         (table_rdata)
  );

  // ==========================================================================
  // Die-memory write bus
  // ==========================================================================
  ddc_write_bus_pipe u_write_bus_pipe (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .dmw_in_valid  (dmw_in_valid),
    .dmw_in_data   (dmw_in_data),
    .dmw_out_valid (dmw_out_valid),
    .dmw_out_data  (dmw_out_data)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  ddc_sram_1p_64x64 u_line_ram (
    .clk    (clk),
    .enable (line_ram_enable),
    .write  (line_ram_write),
    .addr   (line_ram_addr),
    .wdata  (line_ram_wdata),
    .rdata  (line_ram_rdata)
  );

  ddc_sram_2p_512x32 u_hist_ram0 (
    .clk          (clk),
    .read_enable  (hist_read_enable[0]),
    .read_addr    (hist_read_addr[8:0]),
    .rdata        (hist_rdata[31:0]),
    .write_enable (hist_write_enable[0]),
    .write_addr   (hist_write_addr[8:0]),
    .wdata        (hist_wdata[31:0])
  );

  ddc_sram_2p_512x32 u_hist_ram1 (
    .clk          (clk),
    .read_enable  (hist_read_enable[1]),
    .read_addr    (hist_read_addr[17:9]),
    .rdata        (hist_rdata[63:32]),
    .write_enable (hist_write_enable[1]),
    .write_addr   (hist_write_addr[17:9]),
    .wdata        (hist_wdata[63:32])
  );

  ddc_sram_2p_512x32 u_hist_ram2 (
    .clk          (clk),
    .read_enable  (hist_read_enable[2]),
    .read_addr    (hist_read_addr[26:18]),
    .rdata        (hist_rdata[95:64]),
    .write_enable (hist_write_enable[2]),
    .write_addr   (hist_write_addr[26:18]),
    .wdata        (hist_wdata[95:64])
  );

  ddc_sram_2p_512x32 u_hist_ram3 (
    .clk          (clk),
    .read_enable  (hist_read_enable[3]),
    .read_addr    (hist_read_addr[35:27]),
    .rdata        (hist_rdata[127:96]),
    .write_enable (hist_write_enable[3]),
    .write_addr   (hist_write_addr[35:27]),
    .wdata        (hist_wdata[127:96])
  );

  ddc_sram_1p_512x64 u_delay_ram0 (
    .clk    (clk),
    .enable (delay_ram0_enable),
    .write  (delay_ram_write),
    .addr   (delay_ram_addr),
    .wdata  (delay_ram_wdata),
    .rdata  (delay_ram0_rdata)
  );

  ddc_sram_1p_512x64 u_delay_ram1 (
    .clk    (clk),
    .enable (delay_ram1_enable),
    .write  (delay_ram_write),
    .addr   (delay_ram_addr),
    .wdata  (delay_ram_wdata),
    .rdata  (delay_ram1_rdata)
  );

  ddc_sram_1p_256x32 u_noise_ram (
    .clk    (clk),
    .enable (noise_enable),
    .write  (noise_write),
    .addr   (noise_addr),
    .wdata  (noise_wdata),
    .rdata  (noise_rdata)
  );

endmodule
