// ============================================================================
// ddc_histogram.sv  Joint histogram read-modify-write and read-back
// ============================================================================

module ddc_histogram (
  input  logic         clk,
  input  logic         rst_n,

  // Pairs from the registration stage
  input  logic         ring_valid,
  // Only the upper four bits of each pixel select a bin
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ring_test,
  input  logic [7:0]   ring_ref,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   hist_window,
  input  logic         hist_pair,
  input  logic         hist_band_end,
  input  logic         hist_abandon,

  // Early band notices
  input  logic         band_closed,
  input  logic         band_abandoned,
  input  logic         band_pair,
  input  logic [7:0]   band_tag,
  input  logic         band_copy,

  // Status
  output logic         hist_ready,
  output logic         hist_clearing,
  output logic [1:0]   hist_reading,

  // Read-back stream
  output logic         rb_valid,
  output logic [2:0]   rb_window,
  output logic [3:0]   rb_tbin,
  output logic [1:0]   rb_rbin_hi,
  output logic [63:0]  rb_count,
  output logic [7:0]   rb_band_seq,
  output logic         rb_copy,

  // Histogram macros u_hist_ram0..3
  output logic [3:0]   hist_read_enable,
  output logic [35:0]  hist_read_addr,
  input  logic [127:0] hist_rdata,
  output logic [3:0]   hist_write_enable,
  output logic [35:0]  hist_write_addr,
  output logic [127:0] hist_wdata
);

  // ==========================================================================
  // Incoming pair
  // ==========================================================================

  logic [1:0] in_lane;
  logic [8:0] in_addr;
  logic       in_half;

  assign in_lane = {hist_pair, ring_ref[4]};
  assign in_addr = {hist_window, ring_test[7:4], ring_ref[7:6]};
  assign in_half = ring_ref[5];

  // ==========================================================================
  // Read stage and match flags
  // ==========================================================================

  logic       fetch_valid;
  logic [1:0] fetch_lane;
  logic [8:0] fetch_addr;
  logic       fetch_half;
  logic       fetch_match_one;
  logic       fetch_match_two;
  logic       fetch_band_end;
  logic       fetch_abandon;
  logic       fetch_pair;

  logic       wait_valid;
  logic [1:0] wait_lane;
  logic [8:0] wait_addr;
  logic       wait_half;
  logic       wait_match_one;
  logic       wait_match_two;
  logic       wait_band_end;
  logic       wait_abandon;
  logic       wait_pair;

  logic       match_one_behind;
  logic       match_two_behind;

  // The flags are compared two cycles before the increment needs them, so
  // the loop itself sees only flops on its select lines.
  assign match_one_behind = ring_valid && fetch_valid && (in_lane == fetch_lane) && (in_addr == fetch_addr);
  assign match_two_behind = ring_valid && wait_valid  && (in_lane == wait_lane)  && (in_addr == wait_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid     <= 1'b0;
      fetch_lane      <= '0;
      fetch_addr      <= '0;
      fetch_half      <= 1'b0;
      fetch_match_one <= 1'b0;
      fetch_match_two <= 1'b0;
      fetch_band_end  <= 1'b0;
      fetch_abandon   <= 1'b0;
      fetch_pair      <= 1'b0;
      wait_valid      <= 1'b0;
      wait_lane       <= '0;
      wait_addr       <= '0;
      wait_half       <= 1'b0;
      wait_match_one  <= 1'b0;
      wait_match_two  <= 1'b0;
      wait_band_end   <= 1'b0;
      wait_abandon    <= 1'b0;
      wait_pair       <= 1'b0;
    end else begin
      fetch_valid     <= ring_valid;
      fetch_lane      <= in_lane;
      fetch_addr      <= in_addr;
      fetch_half      <= in_half;
      fetch_match_one <= match_one_behind;
      fetch_match_two <= match_two_behind;
      fetch_band_end  <= hist_band_end;
      fetch_abandon   <= hist_abandon;
      fetch_pair      <= hist_pair;
      wait_valid      <= fetch_valid;
      wait_lane       <= fetch_lane;
      wait_addr       <= fetch_addr;
      wait_half       <= fetch_half;
      wait_match_one  <= fetch_match_one;
      wait_match_two  <= fetch_match_two;
      wait_band_end   <= fetch_band_end;
      wait_abandon    <= fetch_abandon;
      wait_pair       <= fetch_pair;
    end
  end

  // ==========================================================================
  // Read-back and clear sequencers, one per pair
  // ==========================================================================

  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_READ  = 2'd1;
  localparam logic [1:0] MODE_CLEAR = 2'd2;

  logic [1:0] mode          [2];
  logic [8:0] count         [2];
  logic       pending_read  [2];
  logic       pending_clear [2];
  logic [7:0] tag           [2];
  logic       copy          [2];

  logic       lag1_active   [2];
  logic       lag1_read     [2];
  logic [8:0] lag1_addr     [2];
  logic       lag2_active   [2];
  logic       lag2_read     [2];
  logic [8:0] lag2_addr     [2];
  logic       lag3_active   [2];
  logic       lag3_read     [2];
  logic [8:0] lag3_addr     [2];

  logic       start_read    [2];
  logic       start_clear   [2];
  logic       read_hold     [2];
  logic       clear_hold    [2];
  logic       reset_clear;

  for (genvar p = 0; p < 2; p++) begin : g_pair

    // Start after the band's last write has reached port B
    assign start_read[p]  = wait_band_end && (wait_pair == 1'(p));
    assign start_clear[p] = reset_clear || (wait_abandon && (wait_pair == 1'(p)));

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode[p]  <= MODE_IDLE;
        count[p] <= '0;
      end else if (start_read[p]) begin
        mode[p]  <= MODE_READ;
        count[p] <= '0;
      end else if (start_clear[p]) begin
        mode[p]  <= MODE_CLEAR;
        count[p] <= '0;
      end else if (mode[p] != MODE_IDLE) begin
        count[p] <= count[p] + 9'd1;
        if (count[p] == 9'd511) begin
          mode[p] <= MODE_IDLE;
        end
      end
    end

    // Pending requests and band tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_read[p]  <= 1'b0;
        pending_clear[p] <= 1'b0;
        tag[p]           <= '0;
        copy[p]          <= 1'b0;
      end else begin
        if (band_closed && (band_pair == 1'(p))) begin
          pending_read[p] <= 1'b1;
          tag[p]          <= band_tag;
          copy[p]         <= band_copy;
        end else if (start_read[p]) begin
          pending_read[p] <= 1'b0;
        end
        if (band_abandoned && (band_pair == 1'(p))) begin
          pending_clear[p] <= 1'b1;
        end else if (start_clear[p]) begin
          pending_clear[p] <= 1'b0;
        end
      end
    end

    // Sequencer pipeline, aligned with the pair pipeline
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lag1_active[p] <= 1'b0;
        lag1_read[p]   <= 1'b0;
        lag1_addr[p]   <= '0;
        lag2_active[p] <= 1'b0;
        lag2_read[p]   <= 1'b0;
        lag2_addr[p]   <= '0;
        lag3_active[p] <= 1'b0;
        lag3_read[p]   <= 1'b0;
        lag3_addr[p]   <= '0;
      end else begin
        lag1_active[p] <= (mode[p] != MODE_IDLE);
        lag1_read[p]   <= (mode[p] == MODE_READ);
        lag1_addr[p]   <= count[p];
        lag2_active[p] <= lag1_active[p];
        lag2_read[p]   <= lag1_read[p];
        lag2_addr[p]   <= lag1_addr[p];
        lag3_active[p] <= lag2_active[p];
        lag3_read[p]   <= lag2_read[p];
        lag3_addr[p]   <= lag2_addr[p];
      end
    end

    // Starts are held off until the sequencer issues its last address. The
    // clears behind it finish four edges later, well before the first pair of
    // a new swath can reach the macros.
    assign read_hold[p]  = pending_read[p] || ((mode[p] == MODE_READ) && (count[p] != 9'd511));
    assign clear_hold[p] = pending_clear[p] || ((mode[p] == MODE_CLEAR) && (count[p] != 9'd511));

  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic ready_flag;

  // Registered for the long way to the input stage. A new read-back is always
  // on the other pair than the next band's, and an abandon also holds off
  // starts in the input stage, so the cycle before these flops rise is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_clear   <= 1'b1;
      ready_flag    <= 1'b0;
      hist_clearing <= 1'b1;
      hist_reading  <= '0;
    end else begin
      reset_clear <= 1'b0;
      ready_flag  <= !(reset_clear || read_hold[0] || read_hold[1] || clear_hold[0] || clear_hold[1] ||
                         band_closed || band_abandoned);
      hist_clearing <= reset_clear || clear_hold[0] || clear_hold[1] || band_abandoned;
      hist_reading  <= {read_hold[1] || (band_closed && band_pair),
                        read_hold[0] || (band_closed && !band_pair)};
    end
  end

  assign hist_ready = ready_flag && !band_closed && !band_abandoned;

  // ==========================================================================
  // Read-modify-write lanes, one per macro
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_lane

    localparam int P = m / 2;

    logic        lane_in;
    logic        lane_rmw;
    logic        read_enable;
    logic [8:0]  read_addr;
    logic        write_enable;
    logic [8:0]  write_addr;
    logic        half;
    logic        take_one_behind;
    logic        take_two_behind;
    logic        take_memory;
    logic        increment;
    logic [31:0] word_one_behind;
    logic [31:0] word_two_behind;
    logic [31:0] rdata;
    logic [31:0] word;
    logic [31:0] wdata;

    assign lane_in  = ring_valid && (in_lane == 2'(m));
    assign lane_rmw = wait_valid && (wait_lane == 2'(m));
    assign rdata    = hist_rdata[32*m +: 32];

    // Port A: read-back has the pair to itself while it runs. A forwarded
    // pair skips its read, which also keeps port A off the word that port B
    // writes at the same edge; the macro has no collision handling.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
        read_addr   <= '0;
      end else begin
        read_enable <= (lane_in && !match_one_behind && !match_two_behind) || (mode[P] == MODE_READ);
        read_addr   <= (mode[P] == MODE_READ) ? count[P] : in_addr;
      end
    end

    // Port B and the select for the increment
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable    <= 1'b0;
        write_addr      <= '0;
        half            <= 1'b0;
        take_one_behind <= 1'b0;
        take_two_behind <= 1'b0;
        take_memory     <= 1'b0;
        increment       <= 1'b0;
      end else begin
        write_enable    <= lane_rmw || lag2_active[P];
        write_addr      <= lane_rmw ? wait_addr : lag2_addr[P];
        half            <= wait_half;
        take_one_behind <= lane_rmw && wait_match_one;
        take_two_behind <= lane_rmw && !wait_match_one && wait_match_two;
        take_memory     <= lane_rmw && !wait_match_one && !wait_match_two;
        increment       <= lane_rmw;
      end
    end

    // One-cycle loop: registered word, three-way select, increment
    assign word  = ({32{take_one_behind}} & word_one_behind) |
                   ({32{take_two_behind}} & word_two_behind) |
                   ({32{take_memory}}     & rdata);
    assign wdata = {32{increment}} & {word[31:16] + {15'd0, half}, word[15:0] + {15'd0, !half}};

    // In-flight words, one and two cycles behind
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_one_behind <= '0;
        word_two_behind <= '0;
      end else begin
        word_one_behind <= wdata;
        word_two_behind <= word_one_behind;
      end
    end

    assign hist_read_enable[m]       = read_enable;
    assign hist_read_addr[9*m +: 9]  = read_addr;
    assign hist_write_enable[m]      = write_enable;
    assign hist_write_addr[9*m +: 9] = write_addr;
    assign hist_wdata[32*m +: 32]    = wdata;

  end

  // ==========================================================================
  // Read-back output
  // ==========================================================================

  logic        rb_any;
  logic        rb_pair;
  logic [31:0] bank0_word;
  logic [31:0] bank1_word;

  assign rb_any     = (lag3_active[0] && lag3_read[0]) || (lag3_active[1] && lag3_read[1]);
  assign rb_pair    = lag3_active[1] && lag3_read[1];
  assign bank0_word = rb_pair ? hist_rdata[95:64]  : hist_rdata[31:0];
  assign bank1_word = rb_pair ? hist_rdata[127:96] : hist_rdata[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid    <= 1'b0;
      rb_window   <= '0;
      rb_tbin     <= '0;
      rb_rbin_hi  <= '0;
      rb_count    <= '0;
      rb_band_seq <= '0;
      rb_copy     <= 1'b0;
    end else begin
      rb_valid <= rb_any;
      if (rb_any) begin
        {rb_window, rb_tbin, rb_rbin_hi} <= rb_pair ? lag3_addr[1] : lag3_addr[0];
        rb_count                         <= {bank1_word[31:16], bank0_word[31:16],
                                             bank1_word[15:0],  bank0_word[15:0]};
        rb_band_seq                      <= rb_pair ? tag[1] : tag[0];
        rb_copy                          <= rb_pair ? copy[1] : copy[0];
      end
    end
  end

endmodule
