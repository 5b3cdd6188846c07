// ============================================================================
// ddc_event_queue.sv  Defect event queue and AXI4-Stream master
// ============================================================================

module ddc_event_queue #(
  parameter int EVENT_QUEUE_DEPTH = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Offers
  input  logic        record_offer,
  input  logic [63:0] record_data,
  input  logic        event_offer,
  input  logic [63:0] event_data,
  output logic        event_admitted,
  output logic        event_dropped,
  output logic        record_lost,

  // AXI4-Stream master
  output logic        evt_tvalid,
  input  logic        evt_tready,
  output logic [63:0] evt_tdata,
  output logic        evt_tlast
);

  // The head entry is a register on the output pins and the others sit in a
  // ring behind it, so evt_tready only steers the head and the read pointer.
  localparam int STORE_DEPTH   = EVENT_QUEUE_DEPTH - 1;
  localparam int COUNT_WIDTH   = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);

  localparam logic [COUNT_WIDTH-1:0]   DEPTH       = COUNT_WIDTH'(EVENT_QUEUE_DEPTH);
  localparam logic [COUNT_WIDTH-1:0]   EVENT_LIMIT = COUNT_WIDTH'(EVENT_QUEUE_DEPTH - 3);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY  = POINTER_WIDTH'(STORE_DEPTH - 1);

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  // count is taken before the edge, so an entry leaving in the same cycle
  // frees no room. An event needs three free entries after the record.
  logic [COUNT_WIDTH-1:0] count;
  logic                   record_admit;
  logic                   event_admit;
  logic                   any_admit;
  logic                   both_admit;

  assign record_admit = record_offer && (count < DEPTH);
  assign event_admit  = event_offer && ((count + COUNT_WIDTH'(record_admit)) <= EVENT_LIMIT);
  assign any_admit    = record_admit || event_admit;
  assign both_admit   = record_admit && event_admit;

  assign event_admitted = event_admit;
  assign event_dropped  = event_offer && !event_admit;
  assign record_lost    = record_offer && !record_admit;

  // --------------------------------------------------------------------------
  // Entry placement
  // --------------------------------------------------------------------------
  // The first admitted item goes to the head when the queue is empty, else to
  // the ring. When the head leaves with an empty ring, the first item is also
  // loaded into the head and the ring copy is skipped.
  logic [64:0]              record_item;
  logic [64:0]              event_item;
  logic [64:0]              first_item;
  logic [64:0]              store_item;
  logic                     store_first;
  logic                     store_second;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_pointer_after;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     store_empty;
  logic                     head_leaves;

  assign record_item = {1'b1, record_data};
  assign event_item  = {1'b0, event_data};
  assign first_item  = record_admit ? record_item : event_item;
  assign store_item  = (evt_tvalid && record_admit) ? record_item : event_item;

  assign store_first  = evt_tvalid ? any_admit : both_admit;
  assign store_second = evt_tvalid && both_admit;

  assign write_pointer_next  = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
  assign write_pointer_after = (write_pointer_next == LAST_ENTRY) ? '0 : write_pointer_next + 1'b1;
  assign read_pointer_next   = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;

  assign store_empty = (count < COUNT_WIDTH'(2));
  assign head_leaves = evt_tvalid && evt_tready;

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------
  logic [64:0] store_entry [STORE_DEPTH];
  logic [64:0] store_head;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic        write_here;
    logic        write_second_here;
    logic        entry_clk;
    logic [64:0] entry_value;

    assign write_here        = store_first && (write_pointer == POINTER_WIDTH'(entry));
    assign write_second_here = store_second && (write_pointer_next == POINTER_WIDTH'(entry));

    ddc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_here || write_second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else if (write_here) begin
        entry_value <= store_item;
      end else begin
        entry_value <= event_item;
      end
    end

    assign store_entry[entry] = entry_value;
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        store_head = store_entry[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (store_second) begin
        write_pointer <= write_pointer_after;
      end else if (store_first) begin
        write_pointer <= write_pointer_next;
      end
      if (head_leaves && (!store_empty || any_admit)) begin
        read_pointer <= read_pointer_next;
      end
      count <= count + COUNT_WIDTH'(record_admit) + COUNT_WIDTH'(event_admit) - COUNT_WIDTH'(head_leaves);
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_tvalid <= 1'b0;
      evt_tlast  <= 1'b0;
      evt_tdata  <= '0;
    end else if (!evt_tvalid || evt_tready) begin
      if (evt_tvalid && !store_empty) begin
        {evt_tlast, evt_tdata} <= store_head;
      end else if (any_admit) begin
        evt_tvalid             <= 1'b1;
        {evt_tlast, evt_tdata} <= first_item;
      end else begin
        evt_tvalid <= 1'b0;
      end
    end
  end

endmodule
