// ============================================================================
// ddc_apb_regs.sv  APB slave and settings registers on pclk
// ============================================================================

module ddc_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] reply_rdata,
  input  logic        reply_error,

  input  logic        clk_reset_n,
  output logic        pclk_alive,
  input  logic        clk_alive,
  output logic        clk_reset_seen,
  input  logic        pclk_reset_seen
);

  localparam int SETTINGS = 10;

  // ==========================================================================
  // Synchronizers from the clk domain
  // ==========================================================================
  logic acknowledge_synced;
  logic clk_alive_synced;
  logic pclk_reset_seen_synced;
  logic clk_reset_synced;
  logic clk_in_reset;
  logic clk_down;

  ddc_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  ddc_sync u_clk_alive_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (clk_alive),
    .q     (clk_alive_synced)
  );

  ddc_sync u_pclk_reset_seen_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (pclk_reset_seen),
    .q     (pclk_reset_seen_synced)
  );

  // rst_n itself, taken from the pin, decides refusals
  ddc_sync u_clk_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (clk_reset_n),
    .q     (clk_reset_synced)
  );

  assign clk_in_reset = !clk_alive_synced;
  assign clk_down     = !clk_reset_synced;

  // ==========================================================================
  // Reset hand-over between the domains
  // ==========================================================================
  // This side starts requests only once the clk side has seen its reset with
  // the acknowledge low, so that no acknowledge from before the reset can
  // complete a new access.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pclk_alive <= 1'b0;
    end else if (pclk_reset_seen_synced && !acknowledge_synced) begin
      pclk_alive <= 1'b1;
    end
  end

  // Reports a clk-domain reset back once the request is low. It is set in
  // reset because a pclk domain in reset has no request in flight.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      clk_reset_seen <= 1'b1;
    end else begin
      clk_reset_seen <= clk_in_reset && !request;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic [9:0] word_addr;
  logic       aligned;
  logic       select_setting;
  logic       select_status;
  logic       select_counter;
  logic       select_table;
  logic       local_read;
  logic       refused_address;

  assign word_addr      = apb_paddr[11:2];
  assign aligned        = (apb_paddr[1:0] == 2'b00);
  assign select_setting = aligned && (word_addr < 10'(SETTINGS));
  assign select_status  = aligned && (word_addr == 10'h010);
  assign select_counter = aligned && (word_addr >= 10'h011) && (word_addr <= 10'h015);
  assign select_table   = aligned && (word_addr[9:8] == 2'b01);

  assign local_read      = select_setting && !apb_pwrite;
  assign refused_address = !(select_setting || select_status || select_table || select_counter);

  // ==========================================================================
  // Settings copies
  // ==========================================================================
  logic                 ctrl_enable;
  logic [7:0]           shift_value;
  logic [7:0]           fit_count_floor;
  logic [8:0]           fit_min_count;
  logic [15:0]          class_threshold [7];
  logic                 commit;
  logic [SETTINGS-1:0]  setting_clk;
  logic [24:0]          setting_data;

  // The copies follow the clk-domain shadow, so they are cleared while the
  // clk domain is in reset.
  assign setting_data = clk_in_reset ? '0 : request_wdata[24:0];

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting_gate
    ddc_clock_gate u_gate (
      .clk       (pclk),
      .enable    ((commit && (request_addr == 10'(i))) || clk_in_reset),
      .scan_en   (scan_en),
      .gated_clk (setting_clk[i])
    );
  end

  always_ff @(posedge setting_clk[0] or negedge presetn) begin
    if (!presetn) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= setting_data[0];
    end
  end

  always_ff @(posedge setting_clk[1] or negedge presetn) begin
    if (!presetn) begin
      shift_value <= '0;
    end else begin
      shift_value <= setting_data[7:0];
    end
  end

  always_ff @(posedge setting_clk[2] or negedge presetn) begin
    if (!presetn) begin
      fit_count_floor <= '0;
      fit_min_count   <= '0;
    end else begin
      fit_count_floor <= setting_data[7:0];
      fit_min_count   <= setting_data[24:16];
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_class_threshold
    logic [15:0] threshold;

    always_ff @(posedge setting_clk[3 + i] or negedge presetn) begin
      if (!presetn) begin
        threshold <= '0;
      end else begin
        threshold <= setting_data[15:0];
      end
    end

    assign class_threshold[i] = threshold;
  end

  // Read-back
  logic [31:0] setting_rdata;

  always_comb begin
    setting_rdata = '0;
    case (word_addr)
      10'd0:   setting_rdata[0]     = ctrl_enable;
      10'd1:   setting_rdata[7:0]   = shift_value;
      10'd2:   setting_rdata        = {7'd0, fit_min_count, 8'd0, fit_count_floor};
      10'd3:   setting_rdata[15:0]  = class_threshold[0];
      10'd4:   setting_rdata[15:0]  = class_threshold[1];
      10'd5:   setting_rdata[15:0]  = class_threshold[2];
      10'd6:   setting_rdata[15:0]  = class_threshold[3];
      10'd7:   setting_rdata[15:0]  = class_threshold[4];
      10'd8:   setting_rdata[15:0]  = class_threshold[5];
      10'd9:   setting_rdata[15:0]  = class_threshold[6];
      default: setting_rdata        = '0;
    endcase
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  // A transfer starts on PSEL whenever no response is under way, not only in
  // the setup phase, because a setup phase that falls in the last cycles of
  // the reset synchronizer would otherwise be missed.
  logic       start;
  logic       pending;
  logic       pending_aged;
  logic       decided;
  logic       complete;
  logic       abort;
  logic       start_request;

  assign start         = apb_psel && !pending && !apb_pready;
  assign complete      = pending && request && acknowledge_synced;
  assign start_request = pending && !request && pclk_alive && clk_alive_synced && !clk_down && !acknowledge_synced;
  assign commit        = complete && request_write && !reply_error && (request_addr < 10'(SETTINGS));

  // The refusal for rst_n waits one cycle, until the synchronizer shows rst_n
  // as it was at the start of the transfer, so that an access just after
  // rst_n rises completes. A reset that cuts a request in flight refuses the
  // access.
  assign decided = pending && pending_aged;
  assign abort   = pending && !complete && ((request && !clk_alive_synced) || (decided && clk_down));

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending_aged <= 1'b0;
    end else begin
      pending_aged <= pending && !start;
    end
  end

  // Request bundle
  // No reset, because the clk side may still take the bundle, or write it to
  // the noise table, after presetn has dropped the request. It loads only as
  // the request rises, which the reset hand-over holds off until the clk
  // side is done with the old bundle.
  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_write <= apb_pwrite;
      request_addr  <= word_addr;
      request_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (complete || abort) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (start && !local_read && !refused_address) begin
      pending <= 1'b1;
    end else if (start_request) begin
      request <= 1'b1;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================
  // PREADY, PSLVERR and PRDATA come from flops because the APB budget leaves
  // no room for address decode in front of the output delay. A response
  // stands until the access phase takes it or PSEL falls.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (complete) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= reply_error;
      apb_prdata  <= (reply_error || request_write) ? '0 : reply_rdata;
    end else if (abort) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (start && local_read) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= setting_rdata;
    end else if (start && refused_address) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (!apb_psel || apb_penable) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
