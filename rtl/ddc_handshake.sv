// ============================================================================
// ddc_handshake.sv  Register crossing, shadow settings and status on clk
// ============================================================================

module ddc_handshake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_addr,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  reply_rdata,
  output logic         reply_error,

  input  logic         pclk_alive,
  output logic         clk_alive,
  input  logic         clk_reset_seen,
  output logic         pclk_reset_seen,

  output logic         set_enable,
  output logic [3:0]   set_dx,
  output logic [3:0]   set_dy,
  output logic [7:0]   set_count_floor,
  output logic [8:0]   set_min_count,
  output logic [111:0] set_class_threshold,
  output logic         pclk_in_reset,

  input  logic         start_accepted,
  input  logic         start_ignored,
  input  logic         framing_error,
  input  logic         swath_active,
  input  logic         swath_closing,
  input  logic         hist_ready,
  input  logic         event_admitted,
  input  logic         event_dropped,
  input  logic         record_lost,
  input  logic         late_fit,
  input  logic         ring_busy,

  output logic         table_request,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [31:0]  table_wdata,
  input  logic         table_done,
  input  logic [31:0]  table_rdata
);

  localparam int SETTINGS = 10;

  // ==========================================================================
  // Synchronizers from the pclk domain
  // ==========================================================================
  logic request_synced;
  logic pclk_alive_synced;
  logic clk_reset_seen_synced;

  ddc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  ddc_sync u_pclk_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_alive),
    .q     (pclk_alive_synced)
  );

  ddc_sync u_clk_reset_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clk_reset_seen),
    .q     (clk_reset_seen_synced)
  );

  assign pclk_in_reset = !pclk_alive_synced;

  // ==========================================================================
  // Reset hand-over between the domains
  // ==========================================================================
  // After its own reset this side waits at least 16 cycles, then until the
  // pclk side has reported the reset with its request low. The wait keeps
  // clk_alive low for several pclk cycles, so a short reset is never missed
  // on the pclk side.
  logic [3:0] holdoff;
  logic       holdoff_done;

  assign holdoff_done = (holdoff == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!holdoff_done) begin
      holdoff <= holdoff + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_alive <= 1'b0;
    end else if (holdoff_done && clk_reset_seen_synced && !request_synced) begin
      clk_alive <= 1'b1;
    end
  end

  // Reports a pclk-domain reset back once the acknowledge is low. It is set
  // in reset because a clk domain in reset has no acknowledge pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclk_reset_seen <= 1'b1;
    end else begin
      pclk_reset_seen <= pclk_in_reset && !acknowledge;
    end
  end

  // ==========================================================================
  // Request decode
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    ACKED
  } state_t;

  state_t state;
  logic   take;
  logic   select_status;
  logic   select_table;
  logic   busy;
  logic   table_refused;

  assign take           = (state == IDLE) && clk_alive && request_synced && !pclk_in_reset;
  assign select_status  = (request_addr == 10'h010);
  assign select_table   = (request_addr[9:8] == 2'b01);
  assign busy           = swath_closing || ring_busy;
  assign table_refused  = busy || set_enable;

  assign table_write = request_write;
  assign table_index = request_addr[7:0];
  assign table_wdata = request_wdata;

  // ==========================================================================
  // Shadow settings
  // ==========================================================================
  logic [SETTINGS-1:0] setting_clk;
  logic [24:0]         setting_data;

  // Held at reset values while the pclk domain is in reset, so no swath
  // starts with settings that software can no longer see.
  assign setting_data = pclk_in_reset ? '0 : request_wdata[24:0];

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting_gate
    ddc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((take && request_write && (request_addr == 10'(i))) || pclk_in_reset),
      .scan_en   (scan_en),
      .gated_clk (setting_clk[i])
    );
  end

  always_ff @(posedge setting_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      set_enable <= 1'b0;
    end else begin
      set_enable <= setting_data[0];
    end
  end

  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      set_dx <= '0;
      set_dy <= '0;
    end else begin
      set_dx <= setting_data[3:0];
      set_dy <= setting_data[7:4];
    end
  end

  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      set_count_floor <= '0;
      set_min_count   <= '0;
    end else begin
      set_count_floor <= setting_data[7:0];
      set_min_count   <= setting_data[24:16];
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_class_threshold
    logic [15:0] threshold;

    always_ff @(posedge setting_clk[3 + i] or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= '0;
      end else begin
        threshold <= setting_data[15:0];
      end
    end

    assign set_class_threshold[16*i +: 16] = threshold;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Order: events, drops, ignored starts, framing errors, swaths
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] count_pulse;
  logic [COUNTERS-1:0] count_clear;
  logic [15:0]         count_value [COUNTERS];
  logic                drop_clear;

  assign count_pulse = {start_accepted, framing_error, start_ignored, event_dropped, event_admitted};

  // Only DROP_COUNT is cleared by a write. The clear wins over a drop in
  // the same cycle, so that drop is not counted.
  assign drop_clear  = take && request_write && (request_addr == 10'h012);
  assign count_clear = {3'b000, drop_clear, 1'b0};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_value[i] <= '0;
      end else if (count_clear[i]) begin
        count_value[i] <= '0;
      end else if (count_pulse[i] && (count_value[i] != 16'hFFFF)) begin
        count_value[i] <= count_value[i] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Sticky status
  // ==========================================================================
  logic framing_error_sticky;
  logic record_lost_sticky;
  logic late_fit_sticky;
  logic status_write;

  assign status_write = take && request_write && select_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error_sticky <= 1'b0;
      record_lost_sticky   <= 1'b0;
      late_fit_sticky      <= 1'b0;
    end else begin
      framing_error_sticky <= framing_error || (framing_error_sticky && !(status_write && request_wdata[8]));
      record_lost_sticky   <= record_lost   || (record_lost_sticky   && !(status_write && request_wdata[9]));
      late_fit_sticky      <= late_fit      || (late_fit_sticky      && !(status_write && request_wdata[10]));
    end
  end

  // ==========================================================================
  // Reply
  // ==========================================================================
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {21'd0, late_fit_sticky, record_lost_sticky, framing_error_sticky,
                        5'd0, swath_active, busy, hist_ready};

  always_comb begin
    read_value = '0;
    case (request_addr)
      10'h010: read_value = status_word;
      10'h011: read_value = {16'd0, count_value[0]};
      10'h012: read_value = {16'd0, count_value[1]};
      10'h013: read_value = {16'd0, count_value[2]};
      10'h014: read_value = {16'd0, count_value[3]};
      10'h015: read_value = {16'd0, count_value[4]};
      default: read_value = '0;
    endcase
  end

  // Table accesses go out on the correction's side port and wait for its
  // done pulse. Everything else is answered in the cycle it is taken, since
  // the pclk side has already refused addresses that do not exist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      acknowledge   <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_request <= 1'b0;
      if (pclk_in_reset) begin
        state       <= IDLE;
        acknowledge <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              if (select_table && table_refused) begin
                state       <= ACKED;
                acknowledge <= 1'b1;
              end else if (select_table) begin
                state         <= TABLE_WAIT;
                table_request <= 1'b1;
              end else begin
                state       <= ACKED;
                acknowledge <= 1'b1;
              end
            end
          end
          TABLE_WAIT: begin
            if (table_done) begin
              state       <= ACKED;
              acknowledge <= 1'b1;
            end
          end
          ACKED: begin
            if (!request_synced) begin
              state       <= IDLE;
              acknowledge <= 1'b0;
            end
          end
          default: begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        endcase
      end
    end
  end

  // No reset on the reply, because the pclk side completes on its
  // synchronized acknowledge, which can stay high for two pclk edges after
  // rst_n has cleared acknowledge. The reply loads only as acknowledge rises.
  logic answer;
  logic answer_refused;

  assign answer_refused = take && select_table && table_refused;
  assign answer         = (take && !select_table) || answer_refused ||
                          ((state == TABLE_WAIT) && table_done && !pclk_in_reset);

  always_ff @(posedge clk) begin
    if (answer) begin
      reply_error <= answer_refused;
      reply_rdata <= (request_write || answer_refused) ? '0 :
                     ((state == TABLE_WAIT) ? table_rdata : read_value);
    end
  end

endmodule
