// ============================================================================
// presetn_sweep_tb.sv  APB writes cut by presetn at swept times
// ============================================================================

`timescale 1ns / 1ps

module presetn_sweep_tb;

  // ==========================================================================
  // Sweep
  // ==========================================================================
  localparam real CLK_PERIOD  = 8.333;
  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = PCLK_PERIOD / 4.0;
  localparam real UNIT        = CLK_PERIOD / 80.0;
  localparam int  LATENCY     = 3096;

  // A point starts at an anchor clk edge. The write's setup phase is sampled
  // at the pclk edge SETUP_EDGE clk periods plus the pclk phase after it, and
  // presetn falls FALL_FIRST clk periods plus (step + 0.5) eighths after it.
  localparam int SETUP_EDGE = 12;
  localparam int FALL_FIRST = 8;
  localparam int FALL_STEPS = 208;
  localparam int PHASES     = 4;
  localparam int WIDTHS     = 3;

  // Falls and releases sit at odd multiples of 5 UNIT past a clk edge, and
  // the pclk edges and APB drive instants near even multiples of UNIT, so
  // every fall and release keeps at least 0.09 ns from an edge.
  localparam real PHASE [PHASES] = '{2.0 * UNIT, 22.0 * UNIT, 42.0 * UNIT, 62.0 * UNIT};
  localparam real WIDTH [WIDTHS] = '{30.0 * UNIT, 250.0 * UNIT, 1440.0 * UNIT};

  // Kinds of write
  localparam int TABLE  = 0;
  localparam int STATUS = 1;
  localparam int DROP   = 2;
  localparam int KINDS  = 3;

  localparam string KIND_NAME [KINDS] = '{"NOISE_TABLE", "STATUS", "DROP_COUNT"};

  // The sticky bit needs a new framing error after every clear, which costs
  // a busy period, so the STATUS write runs at the middle width only.
  localparam int STATUS_WIDTH = 1;

  // Registers
  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h040;
  localparam logic [11:0] ADDR_EVENT_COUNT    = 12'h044;
  localparam logic [11:0] ADDR_DROP_COUNT     = 12'h048;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h050;
  localparam logic [11:0] ADDR_SWATH_COUNT    = 12'h054;
  localparam logic [11:0] ADDR_TABLE          = 12'h400;

  // Noise-table entries of the TABLE write
  localparam int TARGET_ENTRY = 156;
  localparam int LOOKUP_ENTRY = 96;

  // Drop slots: drops at every edge from BURST_FIRST to BURST_LAST after
  // each slot's anchor, and none between bursts
  localparam int SLOT_EDGES  = 160;
  localparam int BURST_FIRST = 8;
  localparam int BURST_LAST  = 40;
  localparam int BURST_DROPS = BURST_LAST - BURST_FIRST + 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // Halves of 4.167 and 4.166 ns keep the period at exactly 8.333 ns with a
  // 1 ps time step.
  always begin
    #4.167 clk = 1'b1;
    #4.166 clk = 1'b0;
  end

  // pclk can be held low after a falling edge and restarted at a set time,
  // which places its edges at a chosen phase to clk.
  logic    pclk_hold    = 1'b0;
  realtime pclk_restart = 0.0;
  int      pclk_late    = 0;

  initial begin
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      if (pclk_hold) begin
        if (pclk_restart - $realtime < PCLK_PERIOD / 2.0) begin
          pclk_late++;
        end else begin
          #(pclk_restart - $realtime - PCLK_PERIOD / 2.0);
        end
        pclk_hold = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================
  logic         pix_valid       = 1'b0;
  logic [7:0]   pix_test        = 8'd0;
  logic [7:0]   pix_ref         = 8'd0;
  logic         pix_line_start  = 1'b0;
  logic         pix_swath_start = 1'b0;
  logic         pix_swath_end   = 1'b0;
  logic         evt_tready      = 1'b1;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = 12'd0;
  logic [31:0]  apb_pwdata      = 32'd0;

  logic         evt_tvalid;
  logic [63:0]  evt_tdata;
  logic         evt_tlast;
  logic         dmw_out_valid;
  logic [127:0] dmw_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  ddc_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .pix_valid       (pix_valid),
    .pix_test        (pix_test),
    .pix_ref         (pix_ref),
    .pix_line_start  (pix_line_start),
    .pix_swath_start (pix_swath_start),
    .pix_swath_end   (pix_swath_end),
    .evt_tvalid      (evt_tvalid),
    .evt_tready      (evt_tready),
    .evt_tdata       (evt_tdata),
    .evt_tlast       (evt_tlast),
    .dmw_in_valid    (1'b0),
    .dmw_in_data     ('0),
    .dmw_out_valid   (dmw_out_valid),
    .dmw_out_data    (dmw_out_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Edge count and pixels
  // ==========================================================================
  localparam int EDGE_RING = 4096;

  int      clk_edge = 0;
  realtime edge_time [EDGE_RING];

  // Schedule, set by the sweep ahead of use
  int stream_start  = -1;
  int rearm_edge    = -1;
  int prefill_first = -1;
  int prefill_last  = -1;
  int burst_base    = -1;
  int burst_slots   = 0;

  // A pixel sampled at edge n whose event is offered at edge n + LATENCY - 1
  // is dropped there once the queue is full. Event pixels have a residual
  // of 1 against a noise-table entry of 0, all others a residual of 0.
  function automatic bit event_pixel(input int pixel_edge);
    int offer;
    int slot_edge;

    offer = pixel_edge + LATENCY - 1;
    if (pixel_edge >= prefill_first && pixel_edge <= prefill_last)
      return 1'b1;
    if (burst_base < 0 || offer < burst_base)
      return 1'b0;
    if ((offer - burst_base) / SLOT_EDGES >= burst_slots)
      return 1'b0;
    slot_edge = (offer - burst_base) % SLOT_EDGES;
    return slot_edge >= BURST_FIRST && slot_edge <= BURST_LAST;
  endfunction

  // Values set at edge n are sampled at edge n + 1
  always @(posedge clk) begin
    int next;

    clk_edge = clk_edge + 1;
    edge_time[clk_edge % EDGE_RING] = $realtime;
    next = clk_edge + 1;

    if (stream_start >= 0 && next >= stream_start) begin
      pix_valid       <= 1'b1;
      pix_line_start  <= ((next - stream_start) % 256) == 0;
      pix_swath_start <= next == stream_start;
      pix_ref         <= 8'd96;
      pix_test        <= event_pixel(next) ? 8'd97 : 8'd96;
    end else if (next == rearm_edge) begin
      pix_valid       <= 1'b1;
      pix_line_start  <= 1'b1;
      pix_swath_start <= 1'b1;
      pix_ref         <= 8'd96;
      pix_test        <= 8'd96;
    end else begin
      pix_valid       <= 1'b0;
      pix_line_start  <= 1'b0;
      pix_swath_start <= 1'b0;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // The master gives up an access once presetn falls, as a master on the
  // same reset would, and never presents it again.
  logic cut_seen  = 1'b0;
  int   apb_waits = 0;

  always @(negedge presetn) begin
    cut_seen    = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  // Setup phase driven in the pclk cycle that starts at or after
  // cycle_start. done is 0 when presetn cut the access short.
  task automatic apb_access(input realtime cycle_start, input logic write, input logic [11:0] address,
                            input logic [31:0] data, output bit done, output logic [31:0] read_data,
                            output logic error, output realtime ready_time);
    int waits;

    done       = 1'b0;
    read_data  = '0;
    error      = 1'b0;
    ready_time = 0.0;

    forever begin
      @(posedge pclk or posedge cut_seen);
      if (cut_seen)
        return;
      if ($realtime > cycle_start - 0.01)
        break;
    end
    #(DRIVE_DELAY);
    if (cut_seen)
      return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'd0;

    @(posedge pclk or posedge cut_seen);
    if (cut_seen)
      return;
    #(DRIVE_DELAY);
    if (cut_seen)
      return;
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk or posedge cut_seen);
      if (cut_seen)
        return;
      if (apb_pready)
        break;
      waits++;
      if (waits > 200) begin
        $display("PRESETN SWEEP FAIL: APB access to %h at %t never completes", address, $realtime);
        $finish;
      end
    end
    apb_waits  = waits;
    done       = 1'b1;
    read_data  = apb_prdata;
    error      = apb_pslverr;
    ready_time = $realtime;
    #(DRIVE_DELAY);
    if (!cut_seen) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  // ==========================================================================
  // Findings
  // ==========================================================================
  // Violations by kind of write, first five of each printed
  localparam int GENERAL = KINDS;

  int violations                = 0;
  int kind_violations [KINDS+1] = '{default: 0};

  task automatic violation(input int kind, input string message);
    violations++;
    kind_violations[kind]++;
    if (kind_violations[kind] <= 5)
      $display("VIOLATION %s", message);
  endtask

  // PREADY low while presetn is low and at the two pclk edges that release
  // its synchronizer
  int release_edges = 3;

  always @(posedge pclk) begin
    if (!presetn)
      release_edges = 0;
    else if (release_edges < 3)
      release_edges++;
    if (release_edges <= 2 && apb_pready)
      violation(GENERAL, $sformatf("apb_pready high at %t, %0d pclk edges after presetn rose", $realtime,
                                   release_edges));
  end

  // Plain access that must complete without PSLVERR
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit      done;
    logic    error;
    realtime ready_time;

    apb_access($realtime, 1'b0, address, '0, done, value, error, ready_time);
    if (!done || error)
      violation(GENERAL, $sformatf("read of %h at %t ends with PSLVERR", address, $realtime));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit          done;
    logic [31:0] value;
    logic        error;
    realtime     ready_time;

    apb_access($realtime, 1'b1, address, data, done, value, error, ready_time);
    if (!done || error)
      violation(GENERAL, $sformatf("write of %h at %t ends with PSLVERR", address, $realtime));
  endtask

  function automatic logic [11:0] table_address(input int entry);
    return ADDR_TABLE + 12'(4 * entry);
  endfunction

  // ==========================================================================
  // Cut write
  // ==========================================================================
  // Results by kind, pclk phase, width and fall step: -1 not run, 0 not
  // carried out, 1 carried out, 2 neither
  byte     outcome [KINDS][PHASES][WIDTHS][FALL_STEPS];
  int      clear_edge [PHASES][WIDTHS][FALL_STEPS];
  int      reference_clear [PHASES];
  realtime reference_ready [KINDS][PHASES];
  int      carried [KINDS] = '{default: 0};
  int      lost [KINDS]    = '{default: 0};
  int      latest_end      = 0;
  int      longest_wait    = 0;

  function automatic realtime fall_offset(input int step);
    return FALL_FIRST * CLK_PERIOD + (step + 0.5) * CLK_PERIOD / 8.0;
  endfunction

  function automatic realtime setup_offset(input int phase);
    return SETUP_EDGE * CLK_PERIOD + PHASE[phase];
  endfunction

  // A negative step leaves presetn high
  task automatic cut_write(input int kind, input int anchor, input int phase, input int width, input int step,
                           input logic [11:0] address, input logic [31:0] data,
                           input logic [11:0] check_address, output logic [31:0] check_value,
                           output bit completed, output realtime ready_offset);
    realtime     anchor_time;
    realtime     setup_time;
    realtime     fall_time;
    realtime     rise_time;
    realtime     first_cycle;
    bit          check_done;
    logic [31:0] value;
    logic        error;
    realtime     ready_time;

    if (clk_edge > anchor)
      violation(kind, $sformatf("sweep late for anchor edge %0d, at edge %0d", anchor, clk_edge));
    wait (clk_edge >= anchor);
    anchor_time = edge_time[anchor % EDGE_RING];
    setup_time  = anchor_time + setup_offset(phase);
    fall_time   = anchor_time + fall_offset(step);
    rise_time   = fall_time + WIDTH[width];

    pclk_restart = setup_time - 3.0 * PCLK_PERIOD;
    pclk_hold    = 1'b1;
    cut_seen     = 1'b0;

    fork
      begin
        apb_access(setup_time - PCLK_PERIOD, 1'b1, address, data, completed, value, error, ready_time);
        if (completed && error)
          violation(kind, $sformatf("write of %h at %t ends with PSLVERR", address, setup_time));
      end
      begin
        if (step >= 0) begin
          #(fall_time - $realtime) presetn = 1'b0;
          #(WIDTH[width]) presetn = 1'b1;
        end
      end
    join
    ready_offset = completed ? ready_time - setup_time : 0.0;
    cut_seen     = 1'b0;

    if (step >= 0) begin
      first_cycle = setup_time + PCLK_PERIOD * $ceil((rise_time - setup_time) / PCLK_PERIOD);
      if ($realtime > first_cycle + DRIVE_DELAY)
        violation(GENERAL, $sformatf("read after presetn rose at %t misses the first pclk cycle", rise_time));
      apb_access(first_cycle, 1'b0, check_address, '0, check_done, check_value, error, ready_time);
      if (check_done && apb_waits > longest_wait)
        longest_wait = apb_waits;
    end else begin
      apb_access($realtime, 1'b0, check_address, '0, check_done, check_value, error, ready_time);
    end
    if (!check_done || error)
      violation(kind, $sformatf("read of %h after presetn rose at %t ends with PSLVERR", check_address, rise_time));
  endtask

  function automatic string point_name(input int kind, input int phase, input int width, input int step);
    return $sformatf("%s write, pclk phase %.2f ns, width %.2f ns, fall %.2f ns after setup edge",
                     KIND_NAME[kind], PHASE[phase], WIDTH[width], fall_offset(step) - setup_offset(phase));
  endfunction

  // ==========================================================================
  // Points
  // ==========================================================================
  logic [31:0] target_value;
  logic [31:0] neighbour_value [3];
  int          framing_errors;
  bit          sticky_set;
  logic [31:0] event_count;
  logic [31:0] drop_count;
  logic [31:0] swath_count;
  logic [31:0] status_kept;

  int neighbour_entry [3] = '{0, TARGET_ENTRY - 1, TARGET_ENTRY + 1};

  task automatic table_point(input int phase, input int width, input int step);
    logic [31:0] written;
    logic [31:0] value;
    bit          completed;
    realtime     ready_offset;

    written = ~target_value;
    @(posedge clk);
    cut_write(TABLE, clk_edge + 2, phase, width, step, table_address(TARGET_ENTRY), written,
              table_address(TARGET_ENTRY), value, completed, ready_offset);
    if (step < 0) begin
      reference_ready[TABLE][phase] = ready_offset;
      if (!completed || value != written)
        violation(TABLE, $sformatf("uncut NOISE_TABLE write at phase %.2f ns reads back %h, not %h",
                                   PHASE[phase], value, written));
      target_value = value;
      return;
    end

    if (value == written) begin
      outcome[TABLE][phase][width][step] = 1;
    end else if (value == target_value) begin
      outcome[TABLE][phase][width][step] = 0;
      if (completed)
        violation(TABLE, $sformatf("%s: completed, not carried out", point_name(TABLE, phase, width, step)));
    end else begin
      outcome[TABLE][phase][width][step] = 2;
      violation(TABLE, $sformatf("%s: entry reads %h, old %h, new %h", point_name(TABLE, phase, width, step),
                                 value, target_value, written));
    end
    target_value = value;

    for (int i = 0; i < 3; i++) begin
      apb_read(table_address(neighbour_entry[i]), value);
      if (value != neighbour_value[i])
        violation(TABLE, $sformatf("%s: entry %0d reads %h, not %h", point_name(TABLE, phase, width, step),
                                   neighbour_entry[i], value, neighbour_value[i]));
    end
  endtask

  // A swath start with a short line sets STATUS.FRAMING_ERROR. The next
  // start can be accepted only after the abandon record, LATENCY edges on.
  task automatic rearm_framing_error();
    logic [31:0] value;

    apb_write(ADDR_CTRL, 32'h1);
    rearm_edge = clk_edge + 8;
    wait (clk_edge >= rearm_edge + LATENCY + 8);
    apb_read(ADDR_STATUS, value);
    if (value != 32'h0000_0101)
      violation(GENERAL, $sformatf("STATUS %h after a framing error, not 00000101", value));
    apb_read(ADDR_FRAMING_ERRORS, value);
    if (value != framing_errors + 1)
      violation(GENERAL, $sformatf("FRAMING_ERRORS %0d after a framing error, not %0d", value, framing_errors + 1));
    framing_errors = value;
    sticky_set = 1'b1;
  endtask

  task automatic status_point(input int phase, input int width, input int step);
    logic [31:0] value;
    bit          completed;
    realtime     ready_offset;

    if (!sticky_set)
      rearm_framing_error();
    @(posedge clk);
    cut_write(STATUS, clk_edge + 2, phase, width, step, ADDR_STATUS, 32'h0000_0100, ADDR_STATUS, value,
              completed, ready_offset);

    // READY and FRAMING_ERROR only
    if (value[31:9] != '0 || value[7:0] != 8'h01)
      violation(STATUS, $sformatf("%s: STATUS reads %h", point_name(STATUS, phase, width, step), value));
    sticky_set = value[8];

    if (step < 0) begin
      reference_ready[STATUS][phase] = ready_offset;
      if (!completed || value[8])
        violation(STATUS, $sformatf("uncut STATUS write at phase %.2f ns leaves FRAMING_ERROR set", PHASE[phase]));
    end else begin
      outcome[STATUS][phase][width][step] = value[8] ? 0 : 1;
      if (completed && value[8])
        violation(STATUS, $sformatf("%s: completed, not carried out", point_name(STATUS, phase, width, step)));
    end

    apb_read(ADDR_FRAMING_ERRORS, value);
    if (value != framing_errors)
      violation(STATUS, $sformatf("FRAMING_ERRORS %0d, not %0d, after %s", value, framing_errors,
                                  point_name(STATUS, phase, width, step)));
  endtask

  // The count after the burst tells the clear edge, because only the drops
  // after it are counted.
  task automatic drop_point(input int slot, input int phase, input int width, input int step);
    int          anchor;
    logic [31:0] value;
    bit          completed;
    realtime     ready_offset;
    realtime     ready_time;
    bit          done;
    logic        error;
    int          cleared;

    anchor = burst_base + slot * SLOT_EDGES;
    cut_write(DROP, anchor, phase, width, step, ADDR_DROP_COUNT, 32'h0000_BEEF, ADDR_EVENT_COUNT, value,
              completed, ready_offset);
    if (value != event_count)
      violation(DROP, $sformatf("EVENT_COUNT %0d, not %0d, after presetn in slot %0d", value, event_count, slot));

    wait (clk_edge >= anchor + BURST_LAST + 1);
    apb_access($realtime, 1'b0, ADDR_DROP_COUNT, '0, done, value, error, ready_time);
    if (!done || error)
      violation(DROP, $sformatf("DROP_COUNT read in slot %0d ends with PSLVERR", slot));
    if (ready_time >= edge_time[anchor % EDGE_RING] + (SLOT_EDGES + BURST_FIRST) * CLK_PERIOD)
      violation(DROP, $sformatf("DROP_COUNT read in slot %0d overlaps the next burst", slot));

    cleared = -1;
    if (value == drop_count + BURST_DROPS) begin
      cleared = -1;
    end else if (value >= 1 && value <= BURST_DROPS) begin
      cleared = BURST_LAST - value;
    end else if (value == 0) begin
      cleared = BURST_LAST;
    end else begin
      violation(DROP, $sformatf("%s: DROP_COUNT %0d, neither %0d uncleared nor a clear in the burst",
                                point_name(DROP, phase, width, step), value, drop_count + BURST_DROPS));
    end

    if (step < 0) begin
      reference_ready[DROP][phase] = ready_offset;
      reference_clear[phase] = cleared;
      if (!completed || cleared < 0)
        violation(DROP, $sformatf("uncut DROP_COUNT write at phase %.2f ns does not clear", PHASE[phase]));
    end else begin
      clear_edge[phase][width][step] = cleared;
      outcome[DROP][phase][width][step] = cleared >= 0 ? 1 : (value == drop_count + BURST_DROPS ? 0 : 2);
      if (completed && cleared < 0)
        violation(DROP, $sformatf("%s: completed, not carried out", point_name(DROP, phase, width, step)));
    end
    drop_count = value;

    apb_read(ADDR_STATUS, value);
    if ((value & 32'h0000_0706) != status_kept)
      violation(DROP, $sformatf("STATUS %h, not %h in bits 10:8 and 2:1, in slot %0d", value, status_kept, slot));
    if (clk_edge - anchor > latest_end)
      latest_end = clk_edge - anchor;
  endtask

  // ==========================================================================
  // Rules
  // ==========================================================================
  // By fall time against the clear edge c of the uncut write: a fall after
  // edge c - 1 is carried out, a fall before edge c - 3 is not, since a
  // captured request is carried out by the third edge after the fall. In
  // between, the outcome turns once, at the same fall step for every kind
  // and width.
  int threshold [PHASES];

  task automatic check_rules();
    int first;

    for (int phase = 0; phase < PHASES; phase++) begin
      threshold[phase] = -1;
      for (int kind = 0; kind < KINDS; kind++) begin
        if (reference_ready[kind][phase] >= fall_offset(FALL_STEPS - 1) - setup_offset(phase))
          violation(kind, $sformatf("%s: last fall is before the uncut write's PREADY",
                                    point_name(kind, phase, 0, FALL_STEPS - 1)));
        for (int width = 0; width < WIDTHS; width++) begin
          if (outcome[kind][phase][width][0] < 0)
            continue;
          first = -1;
          for (int step = 0; step < FALL_STEPS; step++) begin
            if (outcome[kind][phase][width][step] == 1 && first < 0)
              first = step;
            if (first >= 0 && outcome[kind][phase][width][step] == 0)
              violation(kind, $sformatf("%s: not carried out after a carried-out earlier fall",
                                        point_name(kind, phase, width, step)));
            if (outcome[kind][phase][width][step] != 1 &&
                fall_offset(step) > (reference_clear[phase] - 1) * CLK_PERIOD)
              violation(kind, $sformatf("%s: not carried out, fall after clk edge c - 1 (c = anchor + %0d)",
                                        point_name(kind, phase, width, step), reference_clear[phase]));
            if (outcome[kind][phase][width][step] == 1 &&
                fall_offset(step) < (reference_clear[phase] - 3) * CLK_PERIOD)
              violation(kind, $sformatf("%s: carried out, fall before clk edge c - 3 (c = anchor + %0d)",
                                        point_name(kind, phase, width, step), reference_clear[phase]));
            if (kind == DROP && outcome[kind][phase][width][step] == 1 &&
                clear_edge[phase][width][step] != reference_clear[phase])
              violation(kind, $sformatf("%s: cleared at anchor + %0d, uncut at anchor + %0d",
                                        point_name(kind, phase, width, step), clear_edge[phase][width][step],
                                        reference_clear[phase]));
          end
          if (threshold[phase] < 0)
            threshold[phase] = first;
          else if (first >= 0 && first != threshold[phase])
            violation(kind, $sformatf("%s: first carried-out fall differs from step %0d",
                                      point_name(kind, phase, width, first), threshold[phase]));
        end
      end
    end

    foreach (outcome[kind, phase, width, step]) begin
      if (outcome[kind][phase][width][step] == 1)
        carried[kind]++;
      if (outcome[kind][phase][width][step] == 0)
        lost[kind]++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : sweep
    logic [31:0] value;
    int          slot;
    int          total_carried;
    int          total_lost;

    $timeformat(-9, 3, " ns", 12);
    foreach (outcome[kind, phase, width, step])
      outcome[kind][phase][width][step] = -1;

    // Bring-up
    #(10.0 * PCLK_PERIOD + 1.3);
    rst_n = 1'b1;
    #(2.0 * PCLK_PERIOD + 2.9);
    presetn = 1'b1;
    wait (clk_edge >= 600);
    apb_read(ADDR_STATUS, value);
    if (value != 32'h1)
      violation(GENERAL, $sformatf("STATUS %h after both resets, not 00000001", value));

    // NOISE_TABLE writes, with ENABLE and BUSY at 0
    target_value = 32'h3C5A_96E1;
    neighbour_value = '{32'h0F1E_2D3C, 32'h4B5A_6978, 32'h8796_A5B4};
    apb_write(table_address(TARGET_ENTRY), target_value);
    for (int i = 0; i < 3; i++)
      apb_write(table_address(neighbour_entry[i]), neighbour_value[i]);
    for (int phase = 0; phase < PHASES; phase++) begin
      table_point(phase, 0, -1);
      for (int width = 0; width < WIDTHS; width++)
        for (int step = 0; step < FALL_STEPS; step++)
          table_point(phase, width, step);
    end
    $display("NOISE_TABLE sweep done at %t", $realtime);

    // STATUS write-1-to-clear of FRAMING_ERROR
    framing_errors = 0;
    sticky_set     = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      status_point(phase, STATUS_WIDTH, -1);
      for (int step = 0; step < FALL_STEPS; step++)
        status_point(phase, STATUS_WIDTH, step);
    end
    $display("STATUS sweep done at %t", $realtime);

    // One swath that never ends, with every event dropped once the queue
    // is full. Entry LOOKUP_ENTRY serves gray level 96 in class 0.
    apb_write(table_address(LOOKUP_ENTRY), 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'h1);
    evt_tready    = 1'b0;
    stream_start  = clk_edge + 16;
    prefill_first = stream_start + 256;
    prefill_last  = prefill_first + 63;
    burst_base    = prefill_last + LATENCY + 200;
    burst_slots   = 1 + PHASES * (WIDTHS * FALL_STEPS + 1);
    wait (clk_edge >= prefill_last + LATENCY + 40);

    apb_read(ADDR_EVENT_COUNT, event_count);
    apb_read(ADDR_DROP_COUNT, drop_count);
    apb_read(ADDR_SWATH_COUNT, swath_count);
    apb_read(ADDR_STATUS, value);
    status_kept = value & 32'h0000_0706;
    if (event_count < 6 || drop_count != 64 - event_count || status_kept[2:1] != 2'b11)
      violation(GENERAL, $sformatf("long swath: EVENT_COUNT %0d, DROP_COUNT %0d, STATUS %h", event_count,
                                   drop_count, value));

    slot = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      drop_point(slot++, phase, 0, -1);
      for (int width = 0; width < WIDTHS; width++)
        for (int step = 0; step < FALL_STEPS; step++)
          drop_point(slot++, phase, width, step);
    end
    apb_read(ADDR_SWATH_COUNT, value);
    if (value != swath_count)
      violation(GENERAL, $sformatf("SWATH_COUNT %0d, not %0d, after the DROP_COUNT sweep", value, swath_count));
    $display("DROP_COUNT sweep done at %t, slots end by anchor + %0d of %0d edges", $realtime, latest_end,
             SLOT_EDGES);

    // Verdict
    check_rules();
    if (pclk_late > 0)
      violation(GENERAL, $sformatf("pclk restarted late %0d times", pclk_late));
    for (int kind = 0; kind < KINDS; kind++)
      if (carried[kind] == 0 || lost[kind] == 0)
        violation(kind, $sformatf("%s: %0d cut writes carried out and %0d not, so the sweep misses the take",
                                  KIND_NAME[kind], carried[kind], lost[kind]));

    $display("Times after the setup edge, in ns");
    $display("pclk phase  clear edge c  first carried-out fall  uncut PREADY (table, status, drop)");
    for (int phase = 0; phase < PHASES; phase++)
      $display("%10.2f  %12.2f  %22.2f  %8.2f %8.2f %8.2f", PHASE[phase],
               reference_clear[phase] * CLK_PERIOD - setup_offset(phase),
               fall_offset(threshold[phase]) - setup_offset(phase), reference_ready[TABLE][phase],
               reference_ready[STATUS][phase], reference_ready[DROP][phase]);
    $display("Longest access set up in the first pclk cycle after presetn rose: %0d wait states", longest_wait);
    $display("Kind         cut writes  carried out  not carried out  violations");
    for (int kind = 0; kind < KINDS; kind++)
      $display("%-11s  %10d  %11d  %15d  %10d", KIND_NAME[kind], carried[kind] + lost[kind], carried[kind],
               lost[kind], kind_violations[kind]);

    total_carried = carried.sum();
    total_lost    = lost.sum();
    if (violations == 0)
      $display("PRESETN SWEEP PASS: %0d cut writes, %0d carried out whole, %0d not carried out, %.1f us simulated",
               total_carried + total_lost, total_carried, total_lost, $realtime / 1000.0);
    else
      $display("PRESETN SWEEP FAIL: %0d violations in %0d cut writes (%0d carried out, %0d not)",
               violations, total_carried + total_lost, total_carried, total_lost);
    $finish;
  end

endmodule
