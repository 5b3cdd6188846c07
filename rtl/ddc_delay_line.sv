// ============================================================================
// ddc_delay_line.sv  Pair delay ring and line-start timestamp queue
// ============================================================================

module ddc_delay_line #(
  parameter int RING_WORDS = 768,
  parameter int READ_PHASE = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring input
  input  logic [7:0]  ring_test,
  input  logic [7:0]  ring_ref,
  input  logic        mark_valid,
  input  logic        mark_start,
  input  logic        mark_end,
  input  logic        mark_abandon,
  input  logic        mark_first_line,
  input  logic [11:0] mark_line,
  input  logic [7:0]  mark_swath,
  input  logic [7:0]  mark_band_seq,

  // Delay macros
  output logic        delay_ram0_enable,
  output logic        delay_ram1_enable,
  output logic        delay_ram_write,
  output logic [8:0]  delay_ram_addr,
  output logic [63:0] delay_ram_wdata,
  input  logic [63:0] delay_ram0_rdata,
  input  logic [63:0] delay_ram1_rdata,

  // Ring output
  output logic        pair_valid,
  output logic [7:0]  pair_x,
  output logic [11:0] pair_line,
  output logic [7:0]  pair_swath,
  output logic [7:0]  pair_band_seq,
  output logic [7:0]  pair_test,
  output logic [7:0]  pair_ref,
  output logic        pair_first_line,
  output logic        pair_end,
  output logic        pair_abandon,
  output logic        delay_busy
);

  // A slot reaches the ring output 4 * RING_WORDS + READ_PHASE + 4 edges after
  // it reaches the ring input. Its word is read back RING_WORDS frames after
  // it was written, and the read request, macro read, capture and unpack add
  // READ_PHASE + 4 edges. The defaults give 3072 + 5 = 3077 edges, which with
  // the 8 edges ahead of the ring, the fit-bank read, the 8 correction
  // stages, the queue write and the handshake make the 3096 edges of
  // pixel-to-event latency. READ_PHASE must be 0, 1 or 2 so that the read
  // never meets the write.
  localparam int          RING_DELAY   = 4 * RING_WORDS + READ_PHASE + 4;
  localparam logic [11:0] DUE_OFFSET   = 12'(RING_DELAY - 1);
  localparam logic [1:0]  WRITE_AT     = 2'd3;
  localparam logic [1:0]  READ_AT      = 2'(READ_PHASE);
  localparam logic [1:0]  UNPACK_AT    = 2'(READ_PHASE + 3);
  localparam int          MARK_DEPTH   = 16;

  // --------------------------------------------------------------------------
  // Slot counter and word pointer
  // --------------------------------------------------------------------------
  logic [11:0] in_slot;
  logic [9:0]  word_pointer;
  logic [1:0]  phase;

  assign phase = in_slot[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot      <= '0;
      word_pointer <= '0;
    end else begin
      in_slot <= in_slot + 12'd1;
      if (phase == WRITE_AT) begin
        if (word_pointer == 10'(RING_WORDS - 1)) begin
          word_pointer <= '0;
        end else begin
          word_pointer <= word_pointer + 10'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------
  logic [47:0] pack_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_word <= '0;
    end else begin
      case (phase)
        2'd0:    pack_word[15:0]  <= {ring_test, ring_ref};
        2'd1:    pack_word[31:16] <= {ring_test, ring_ref};
        2'd2:    pack_word[47:32] <= {ring_test, ring_ref};
        default: pack_word        <= pack_word;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------
  // Every frame of four slots writes one word and reads the oldest word back
  // from the same address before it is overwritten. Even words go to
  // u_delay_ram0 and odd words to u_delay_ram1.
  logic read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_ram0_enable <= 1'b0;
      delay_ram1_enable <= 1'b0;
      delay_ram_write   <= 1'b0;
      delay_ram_addr    <= '0;
      delay_ram_wdata   <= '0;
      read_select       <= 1'b0;
    end else begin
      delay_ram0_enable <= 1'b0;
      delay_ram1_enable <= 1'b0;
      delay_ram_write   <= 1'b0;
      if (phase == WRITE_AT) begin
        delay_ram0_enable <= ~word_pointer[0];
        delay_ram1_enable <= word_pointer[0];
        delay_ram_write   <= 1'b1;
        delay_ram_addr    <= word_pointer[9:1];
        delay_ram_wdata   <= {ring_test, ring_ref, pack_word};
      end else if (phase == READ_AT) begin
        delay_ram0_enable <= ~word_pointer[0];
        delay_ram1_enable <= word_pointer[0];
        delay_ram_addr    <= word_pointer[9:1];
        read_select       <= word_pointer[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word unpacking
  // --------------------------------------------------------------------------
  logic [63:0] unpack_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_word <= '0;
    end else if (phase == UNPACK_AT) begin
      unpack_word <= read_select ? delay_ram1_rdata : delay_ram0_rdata;
    end else begin
      unpack_word <= {16'd0, unpack_word[63:16]};
    end
  end

  assign pair_test = unpack_word[15:8];
  assign pair_ref  = unpack_word[7:0];

  // --------------------------------------------------------------------------
  // Line-start queue
  // --------------------------------------------------------------------------
  // Each mark is stored with the value in_slot will hold one edge before its
  // slot leaves the ring, so the head is due on a plain equality. Line starts
  // at least 256 slots apart keep fewer than 16 marks in flight, and a mark
  // that finds the queue full is not stored.
  typedef struct packed {
    logic [11:0] due_slot;
    logic        line_start;
    logic        swath_end;
    logic        abandon;
    logic        first_line;
    logic [11:0] line;
    logic [7:0]  swath;
    logic [7:0]  band_seq;
  } mark_entry_t;

  mark_entry_t mark_queue [MARK_DEPTH];
  mark_entry_t mark_head;
  mark_entry_t mark_incoming;
  logic [3:0]  mark_write_pointer;
  logic [3:0]  mark_read_pointer;
  logic [4:0]  mark_count;
  logic        mark_push;
  logic        mark_due;

  assign mark_head = mark_queue[mark_read_pointer];
  assign mark_push = mark_valid && (mark_count != 5'(MARK_DEPTH));
  assign mark_due  = (mark_count != 5'd0) && (mark_head.due_slot == in_slot);

  always_comb begin
    mark_incoming.due_slot   = in_slot + DUE_OFFSET;
    mark_incoming.line_start = mark_start;
    mark_incoming.swath_end  = mark_end;
    mark_incoming.abandon    = mark_abandon;
    mark_incoming.first_line = mark_first_line;
    mark_incoming.line       = mark_line;
    mark_incoming.swath      = mark_swath;
    mark_incoming.band_seq   = mark_band_seq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < MARK_DEPTH; entry++) begin
        mark_queue[entry] <= '0;
      end
    end else if (mark_push) begin
      mark_queue[mark_write_pointer] <= mark_incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_write_pointer <= '0;
      mark_read_pointer  <= '0;
      mark_count         <= '0;
    end else begin
      if (mark_push) begin
        mark_write_pointer <= mark_write_pointer + 4'd1;
      end
      if (mark_due) begin
        mark_read_pointer <= mark_read_pointer + 4'd1;
      end
      mark_count <= mark_count + 5'(mark_push) - 5'(mark_due);
    end
  end

  // --------------------------------------------------------------------------
  // Slot regeneration
  // --------------------------------------------------------------------------
  // An abandon kills the line in progress or starting in its slot. Its marks
  // still load the position fields, so that the record can name the swath
  // even when none of its lines was queued.
  logic line_begins;
  logic line_killed;

  assign line_begins = mark_due && mark_head.line_start && !mark_head.abandon;
  assign line_killed = mark_due && mark_head.abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid      <= 1'b0;
      pair_x          <= '0;
      pair_line       <= '0;
      pair_swath      <= '0;
      pair_band_seq   <= '0;
      pair_first_line <= 1'b0;
      pair_end        <= 1'b0;
      pair_abandon    <= 1'b0;
    end else begin
      pair_first_line <= mark_due && mark_head.line_start && mark_head.first_line;
      pair_end        <= mark_due && mark_head.swath_end;
      pair_abandon    <= line_killed;

      if (mark_due && (mark_head.line_start || mark_head.abandon)) begin
        pair_line     <= mark_head.line;
        pair_swath    <= mark_head.swath;
        pair_band_seq <= mark_head.band_seq;
      end

      if (line_begins) begin
        pair_valid <= 1'b1;
        pair_x     <= '0;
      end else if (pair_valid) begin
        if (line_killed || (pair_x == 8'd255)) begin
          pair_valid <= 1'b0;
        end else begin
          pair_x <= pair_x + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign delay_busy = mark_valid || (mark_count != 5'd0) || pair_valid || pair_end || pair_abandon;

endmodule
