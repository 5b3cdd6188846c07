// ============================================================================
// ddc_channel_tb.sv  Self-checking top-level testbench of ddc_channel
// ============================================================================
`timescale 1ns/1ps

module ddc_channel_tb;

  // ==========================================================================
  // Case file records
  // ==========================================================================
  // Stimulus, 32 bits, one record per line of <run>.stim
  localparam logic [3:0] STIM_PIXEL  = 4'h0;   // valid pair, no marker: [15:8] test, [7:0] reference
  localparam logic [3:0] STIM_FULL   = 4'h1;   // [19] valid, [18] line start, [17] swath start, [16] swath end
  localparam logic [3:0] STIM_IDLE   = 4'h2;   // [15:0] idle edges, [16] random data and markers
  localparam logic [3:0] STIM_TREADY = 4'h3;   // [0] evt_tready from the next edge on
  localparam logic [3:0] STIM_RESET  = 4'h4;   // [0] rst_n, changed a quarter period after an edge
  localparam logic [3:0] STIM_REPEAT = 4'h5;   // [15:0] more edges with the last pixel inputs
  localparam logic [3:0] STIM_END    = 4'hF;

  // Expected output word, 128 bits, one per line of <run>.expect, in handshake order
  //   [127] tlast  [126:96] edge of the pixel  [95:64] handshake edge  [63:0] tdata

  // APB operation, 160 bits, one per line of <run>.apb, in issue order
  //   [159:156] kind  [155:152] flags  [139:128] address
  //   [127:96] write data or expected read data  [95:64] read compare mask
  //   [63:32] earliest clk edge to start  [31:0] clk edge to finish before (0: none)
  localparam logic [3:0] APB_WRITE    = 4'h1;
  localparam logic [3:0] APB_READ     = 4'h2;
  localparam logic [3:0] APB_PRESET   = 4'h3;   // data[0] is the presetn level
  localparam logic [3:0] APB_END      = 4'hF;
  localparam int         FLAG_ERROR   = 0;      // PSLVERR expected
  localparam int         FLAG_NOWAIT  = 1;      // PREADY expected in the first access cycle
  localparam int         FLAG_AT_ONCE = 2;      // presetn release with the next setup phase in the same cycle
  localparam int         FLAG_EITHER  = 3;      // read: PSLVERR with data 0, or the expected data

  localparam int STIM_DEPTH   = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int APB_DEPTH    = 1 << 12;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS  = 3.217;
  localparam int  FAIL_LIMIT     = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         pix_valid;
  logic [7:0]   pix_test;
  logic [7:0]   pix_ref;
  logic         pix_line_start;
  logic         pix_swath_start;
  logic         pix_swath_end;

  logic         evt_tvalid;
  logic         evt_tready;
  logic [63:0]  evt_tdata;
  logic         evt_tlast;

  logic         dmw_in_valid;
  logic [127:0] dmw_in_data;
  logic         dmw_out_valid;
  logic [127:0] dmw_out_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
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
    .dmw_in_valid    (dmw_in_valid),
    .dmw_in_data     (dmw_in_data),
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
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string        test_name;
  string        revision;
  string        change;
  real          period_ns;
  logic [31:0]  stimulus [STIM_DEPTH];
  logic [127:0] expected [EXPECT_DEPTH];
  logic [159:0] apb_ops  [APB_DEPTH];
  int           expect_count;
  int           apb_count;
  int           stim_edges;
  bit           loaded;
  bit           stimulus_done;
  bit           apb_done;
  int           failures;
  int           cycle;
  bit           measure_latency;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, cycle, message);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset and runs free of clk
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Case loading
  // ==========================================================================
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  initial begin : load
    string stem;
    string final_stem;
    string change_stem;
    string run_label;
    string stim_path;
    string expect_path;
    string apb_path;
    bit    found;

    loaded = 1'b0;
    failures = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
      $finish;
    end
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    if (revision != "base" && revision != "final") begin
      fail({"unknown revision ", revision});
      $finish;
    end
    change = "";
    if ($value$plusargs("change=%s", change) && change != "drop_clear") begin
      fail({"unknown change ", change});
      $finish;
    end
    run_label = (change == "") ? {revision, " revision"} : {revision, " revision, change ", change};
    stem = {"tests/cases/", test_name};
    measure_latency = (test_name == "workload");

    // The final revision has its own expected words, and its own stimulus and
    // APB operations only where they differ from the base's
    stim_path = {stem, ".stim"};
    expect_path = {stem, ".expect"};
    apb_path = {stem, ".apb"};
    if (revision == "final") begin
      final_stem = {"tests/cases/final/", test_name};
      expect_path = {final_stem, ".expect"};
      if (readable({final_stem, ".stim"}))
        stim_path = {final_stem, ".stim"};
      if (readable({final_stem, ".apb"}))
        apb_path = {final_stem, ".apb"};
    end

    // A change has its own files only where they differ from its revision's
    if (change != "") begin
      change_stem = {"tests/cases/", (revision == "final") ? "final_" : "", change, "/", test_name};
      if (readable({change_stem, ".stim"}))
        stim_path = {change_stem, ".stim"};
      if (readable({change_stem, ".expect"}))
        expect_path = {change_stem, ".expect"};
      if (readable({change_stem, ".apb"}))
        apb_path = {change_stem, ".apb"};
    end

    for (int i = 0; i < STIM_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = '0;
    for (int i = 0; i < APB_DEPTH; i++)
      apb_ops[i] = '0;

    if (!readable(stim_path) || !readable(expect_path) || !readable(apb_path)) begin
      fail({"case files missing for ", test_name, ", ", run_label});
      $finish;
    end
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expected);
    $readmemh(apb_path, apb_ops);

    // Every file must end in its own end record
    found = 1'b0;
    stim_edges = 0;
    for (int i = 0; i < STIM_DEPTH && !found; i++) begin
      case (stimulus[i][31:28])
        STIM_END:               found = 1'b1;
        STIM_PIXEL, STIM_FULL:  stim_edges += 1;
        STIM_IDLE, STIM_REPEAT: stim_edges += int'(stimulus[i][15:0]);
        default:                ;
      endcase
    end
    if (!found)
      fail("stimulus has no end record");

    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_count < 0; i++)
      if (expected[i] == '1)
        expect_count = i;
    if (expect_count < 0)
      fail("expected words have no end record");

    apb_count = -1;
    for (int i = 0; i < APB_DEPTH && apb_count < 0; i++)
      if (apb_ops[i][159:156] == APB_END)
        apb_count = i;
    if (apb_count < 0)
      fail("APB operations have no end record");

    if (failures != 0)
      $finish;
    if (change == "")
      $display("%s, %s revision: %0d edges, %0d output words, %0d APB operations from %s, %s, %s", test_name,
               revision, stim_edges, expect_count, apb_count, stim_path, expect_path, apb_path);
    else
      $display("%s, %s revision, change %s: %0d edges, %0d output words, %0d APB operations from %s, %s, %s",
               test_name, revision, change, stim_edges, expect_count, apb_count, stim_path, expect_path, apb_path);
    loaded = 1'b1;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    wait (loaded);
    #((stim_edges + 20000) * period_ns);
    fail("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Pixel stimulus
  // ==========================================================================
  int first_pair_edge;
  int last_pair_edge;

  // Edge of every driven pixel by {swath, line, x}, counting every swath
  // start as accepted, which holds for the workload's clean framing
  int pixel_edge [int];
  int drive_swath;
  int drive_line;
  int drive_x;

  function automatic int pixel_key(input int swath, input int line, input int x);
    return ((swath & 8'hFF) << 20) | ((line & 12'hFFF) << 8) | (x & 8'hFF);
  endfunction

  task automatic note_pixel(input int edge_number);
    if (!measure_latency)
      return;
    if (pix_line_start && pix_swath_start) begin
      drive_swath++;
      drive_line = 0;
      drive_x = 0;
    end else if (pix_line_start) begin
      drive_line++;
      drive_x = 0;
    end else begin
      drive_x++;
    end
    pixel_edge[pixel_key(drive_swath, drive_line, drive_x)] = edge_number;
  endtask

  task automatic next_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic drive_pixel(input logic valid, input logic line_start, input logic swath_start,
                             input logic swath_end, input logic [7:0] test, input logic [7:0] reference);
    pix_valid       = valid;
    pix_line_start  = line_start;
    pix_swath_start = swath_start;
    pix_swath_end   = swath_end;
    pix_test        = test;
    pix_ref         = reference;
  endtask

  initial begin : pixels
    logic [31:0] word;
    int          pointer;
    int          drive_edge;

    rst_n = 1'b0;
    evt_tready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stimulus_done = 1'b0;
    first_pair_edge = -1;
    last_pair_edge = -1;
    drive_swath = -1;
    drive_line = 0;
    drive_x = 0;
    drive_pixel(1'b0, 1'b0, 1'b0, 1'b0, 8'h00, 8'h00);
    wait (loaded);

    // Values set here are sampled at edge drive_edge
    pointer = 0;
    drive_edge = 0;
    forever begin
      word = stimulus[pointer];
      pointer++;
      case (word[31:28])
        STIM_PIXEL, STIM_FULL: begin
          if (word[31:28] == STIM_PIXEL)
            drive_pixel(1'b1, 1'b0, 1'b0, 1'b0, word[15:8], word[7:0]);
          else
            drive_pixel(word[19], word[18], word[17], word[16], word[15:8], word[7:0]);
          if (pix_valid) begin
            if (first_pair_edge < 0)
              first_pair_edge = drive_edge;
            last_pair_edge = drive_edge;
            note_pixel(drive_edge);
          end
          next_edge();
          drive_edge++;
        end
        STIM_IDLE: begin
          for (int i = 0; i < int'(word[15:0]); i++) begin
            if (word[16])
              drive_pixel(1'b0, 1'($urandom), 1'($urandom), 1'($urandom), 8'($urandom), 8'($urandom));
            else
              drive_pixel(1'b0, 1'b0, 1'b0, 1'b0, 8'h00, 8'h00);
            next_edge();
            drive_edge++;
          end
        end
        STIM_REPEAT: begin
          for (int i = 0; i < int'(word[15:0]); i++) begin
            if (pix_valid) begin
              last_pair_edge = drive_edge;
              note_pixel(drive_edge);
            end
            next_edge();
            drive_edge++;
          end
        end
        STIM_TREADY:
          evt_tready = word[0];
        STIM_RESET:
          rst_n = word[0];
        STIM_END: begin
          drive_pixel(1'b0, 1'b0, 1'b0, 1'b0, 8'h00, 8'h00);
          stimulus_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("unknown stimulus record %h at %0d", word, pointer - 1));
          $finish;
        end
      endcase
    end
  end

  // ==========================================================================
  // Write bus stimulus
  // ==========================================================================
  initial begin
    dmw_in_valid = 1'b0;
    dmw_in_data = '0;
    forever begin
      next_edge();
      dmw_in_valid = 1'($urandom_range(0, 2) != 0);
      dmw_in_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ==========================================================================
  // Edge monitor
  // ==========================================================================
  // held: the clk domain is still in reset at this edge (rst_n low, or one of
  // the two synchronizer edges after its release)
  int           high_edges;
  bit           held;
  bit           held_last;
  bit           held_before;
  logic         dmw_valid_last;
  logic         dmw_valid_before;
  logic [127:0] dmw_data_last;
  logic [127:0] dmw_data_before;
  bit           stall_last;
  logic [63:0]  stall_data;
  logic         stall_tlast;
  int           expect_pointer;
  int           latency_max;
  int           latency_min;
  longint       pairs_reported;

  initial begin
    cycle = 0;
    high_edges = 0;
    held_last = 1'b1;
    held_before = 1'b1;
    dmw_valid_last = 1'b0;
    dmw_valid_before = 1'b0;
    dmw_data_last = '0;
    dmw_data_before = '0;
    stall_last = 1'b0;
    stall_data = '0;
    stall_tlast = 1'b0;
    expect_pointer = 0;
    latency_max = -1;
    latency_min = -1;
    pairs_reported = 0;
  end

  // Outputs are judged from edge 1 on, once the reset held from time 0 has
  // acted at edge 0 whatever the flops started from
  always @(posedge clk) begin : monitor
    logic [127:0] word;
    int           latency;
    int           key;
    logic         dmw_expected;

    held = (rst_n == 1'b0) || (high_edges < 2);
    high_edges = (rst_n == 1'b0) ? 0 : high_edges + 1;

    // Event stream in and after reset
    if ((rst_n == 1'b0 || held_last) && evt_tvalid && cycle > 0)
      fail("evt_tvalid high in reset");

    // AXI4-Stream: a stalled word stays until taken
    if (stall_last && rst_n && !held_last) begin
      if (!evt_tvalid)
        fail("evt_tvalid fell before the handshake");
      else if (evt_tdata !== stall_data || evt_tlast !== stall_tlast)
        fail($sformatf("stalled word changed from %h to %h", stall_data, evt_tdata));
    end
    stall_last = evt_tvalid && !evt_tready;
    stall_data = evt_tdata;
    stall_tlast = evt_tlast;

    // Latency of every event taken, from the pixel that the event word names
    if (evt_tvalid && evt_tready && rst_n && !evt_tlast && evt_tdata[63:62] == 2'b01 && measure_latency) begin
      key = pixel_key(int'(evt_tdata[61:54]), int'(evt_tdata[53:42]), int'(evt_tdata[41:34]));
      if (!pixel_edge.exists(key)) begin
        fail($sformatf("event %h names a pixel that was never driven", evt_tdata));
      end else begin
        latency = cycle - pixel_edge[key];
        if (latency_max < 0 || latency > latency_max)
          latency_max = latency;
        if (latency_min < 0 || latency < latency_min)
          latency_min = latency;
      end
    end

    // Output words in order, at the expected edge
    if (evt_tvalid && evt_tready && rst_n) begin
      if (expect_pointer >= expect_count) begin
        fail($sformatf("unexpected word %h last %b", evt_tdata, evt_tlast));
      end else begin
        word = expected[expect_pointer];
        if (evt_tdata !== word[63:0] || evt_tlast !== word[127])
          fail($sformatf("word %0d: expected %h last %b at edge %0d, seen %h last %b",
                         expect_pointer, word[63:0], word[127], word[95:64], evt_tdata, evt_tlast));
        else if (cycle != int'(word[95:64]))
          fail($sformatf("word %0d %h: expected at edge %0d, seen %0d apart",
                         expect_pointer, evt_tdata, word[95:64], cycle - int'(word[95:64])));
        if (evt_tlast && !evt_tdata[9])
          pairs_reported += 256 * longint'(evt_tdata[53:42]);
        expect_pointer++;
      end
    end

    // Write bus: two edges from port to port, nothing out of reset
    dmw_expected = dmw_valid_before && !held_before && !held_last && rst_n;
    if (cycle > 0 && dmw_out_valid !== dmw_expected)
      fail($sformatf("dmw_out_valid %b, expected %b", dmw_out_valid, dmw_expected));
    else if (cycle > 0 && dmw_expected && dmw_out_data !== dmw_data_before)
      fail($sformatf("dmw_out_data %h, expected %h", dmw_out_data, dmw_data_before));
    dmw_valid_before = dmw_valid_last;
    dmw_data_before = dmw_data_last;
    dmw_valid_last = dmw_in_valid;
    dmw_data_last = dmw_in_data;

    held_before = held_last;
    held_last = held;
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int apb_waits;
  int apb_done_edge;

  // Signals change a quarter period after a pclk edge and are sampled at the edge
  task automatic apb_transfer(input bit setup_now, input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data, output logic error);
    bit done;

    if (!setup_now) begin
      @(posedge pclk);
      #(PCLK_PERIOD_NS / 4.0);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    apb_penable = 1'b1;
    apb_waits = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge pclk);
      if (apb_pready) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end else begin
        apb_waits++;
        if (apb_waits > 2000) begin
          fail($sformatf("APB access to %h never completes", address));
          $finish;
        end
      end
    end
    apb_done_edge = cycle;
    #(PCLK_PERIOD_NS / 4.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin : apb
    logic [159:0] op;
    logic [3:0]   kind;
    logic [3:0]   flags;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    int           start_edge;
    int           deadline;
    logic [31:0]  read_data;
    logic         error;
    bit           setup_now;

    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_done = 1'b0;
    setup_now = 1'b0;
    wait (loaded);

    for (int i = 0; i < apb_count; i++) begin
      op = apb_ops[i];
      kind = op[159:156];
      flags = op[155:152];
      address = op[139:128];
      data = op[127:96];
      mask = op[95:64];
      start_edge = int'(op[63:32]);
      deadline = int'(op[31:0]);
      if (cycle < start_edge)
        wait (cycle >= start_edge);

      case (kind)
        APB_WRITE, APB_READ: begin
          apb_transfer(setup_now, kind == APB_WRITE, address, data, read_data, error);
          setup_now = 1'b0;
          if (flags[FLAG_EITHER]) begin
            if (kind != APB_READ)
              fail($sformatf("APB write %h: either outcome allowed for reads only", address));
            else if (!(error === 1'b1 && read_data === 32'h0)
                     && !(error === 1'b0 && (read_data & mask) === (data & mask)))
              fail($sformatf("APB read %h: PSLVERR %b with %h, expected PSLVERR 1 with 0 or PSLVERR 0 with %h",
                             address, error, read_data, data));
          end else begin
            if (error !== flags[FLAG_ERROR])
              fail($sformatf("APB %s %h: PSLVERR %b, expected %b", kind == APB_WRITE ? "write" : "read",
                             address, error, flags[FLAG_ERROR]));
            if (kind == APB_READ && (read_data & mask) !== (data & mask))
              fail($sformatf("APB read %h: %h, expected %h under mask %h", address, read_data, data, mask));
          end
          if (flags[FLAG_NOWAIT] && apb_waits != 0)
            fail($sformatf("APB access to %h took %0d wait states, expected none", address, apb_waits));
          if (deadline != 0 && apb_done_edge > deadline)
            fail($sformatf("APB operation %0d to %h finished at edge %0d, due before %0d",
                           i, address, apb_done_edge, deadline));
        end
        APB_PRESET: begin
          @(posedge pclk);
          #(PCLK_PERIOD_NS / 4.0);
          presetn = data[0];
          if (flags[FLAG_AT_ONCE]) begin
            setup_now = 1'b1;
          end
        end
        default: begin
          fail($sformatf("unknown APB operation %h at %0d", op, i));
          $finish;
        end
      endcase
    end
    apb_done = 1'b1;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    wait (loaded);
    wait (stimulus_done && apb_done);
    repeat (16) @(posedge clk);
    if (expect_pointer != expect_count)
      fail($sformatf("%0d of %0d output words seen", expect_pointer, expect_count));

    if (test_name == "workload") begin
      if (last_pair_edge >= first_pair_edge && first_pair_edge >= 0)
        $display("FIGURE pairs_per_cycle %0.4f",
                 real'(pairs_reported) / real'(last_pair_edge - first_pair_edge + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    $display("FIGURE cycles %0d", cycle);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
