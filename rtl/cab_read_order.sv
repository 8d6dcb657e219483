// ============================================================================
// cab_read_order.sv : read order queue, ROB ring and R return
// ============================================================================

module cab_read_order
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // Accepted bursts
  // ---------------------------------------------------------------------------
  input  logic                  ar_push,
  input  logic [ID_W-1:0]       ar_push_id,
  input  logic [7:0]            ar_push_len,
  input  logic                  ar_push_unsupported,
  output logic                  ar_word_valid,
  output logic [BURST_W-1:0]    ar_word,
  output logic [ROB_SLOT_W:0]   ar_free_slots,
  output logic [ROB_SLOT_W-1:0] ar_first_slot,

  // ---------------------------------------------------------------------------
  // Read completions
  // ---------------------------------------------------------------------------
  input  logic                  rd_done_valid,
  input  logic [ROB_SLOT_W-1:0] rd_done_slot,
  input  logic                  rd_done_error,

  // ---------------------------------------------------------------------------
  // ROB read
  // ---------------------------------------------------------------------------
  output logic                  rob_read,
  output logic [ROB_SLOT_W-1:0] rob_read_slot,
  input  logic [DATA_W-1:0]     rob_read_data,

  // ---------------------------------------------------------------------------
  // AXI read data
  // ---------------------------------------------------------------------------
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [ID_W-1:0]       axi_rid,
  output logic [DATA_W-1:0]     axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast,

  // ---------------------------------------------------------------------------
  // Status and BIST
  // ---------------------------------------------------------------------------
  output logic                  read_idle,
  input  bist_cmd_t             bist_cmd,
  input  logic                  bist_inject,
  output logic                  bist_fail
);

  localparam int AHEAD_DEPTH = 5;
  localparam int AHEAD_W     = $clog2(AHEAD_DEPTH);

  // A word holds the burst's ID, its first ROB slot and AxLEN. An
  // unsupported burst has no slots, and its word gives only the beat count.
  typedef struct packed {
    logic                  unsupported;
    logic [ID_W-1:0]       id;
    logic [ROB_SLOT_W-1:0] slot;
    logic [7:0]            len;
  } word_t;

  localparam int WORD_W = $bits(word_t);

  // ===========================================================================
  // ROB ring
  // ===========================================================================
  // A supported burst reserves AxLEN + 1 slots as one run at the ring head.
  // Beats are taken in ring order, so the slot at the ring tail is always
  // the next one to come back.
  logic [ROB_SLOT_W-1:0] ring_head;
  logic [ROB_SLOT_W-1:0] ring_tail;
  logic [ROB_SLOT_W:0]   ring_free;
  logic [ROB_SLOT_W:0]   reserve_count;
  logic                  accept_valid;

  assign reserve_count = (ar_push && !ar_push_unsupported) ? {1'b0, ar_push_len} + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= '0;
      ring_tail <= '0;
      ring_free <= (ROB_SLOT_W + 1)'(ROB_SLOTS);
    end else begin
      ring_head <= ring_head + reserve_count[ROB_SLOT_W-1:0];
      ring_free <= ring_free - reserve_count + (ROB_SLOT_W + 1)'(accept_valid);
      if (accept_valid) begin
        ring_tail <= ring_tail + 1'b1;
      end
    end
  end

  assign ar_free_slots = ring_free;
  assign ar_first_slot = ring_head;

  // Ready and error flags
  logic [ROB_SLOTS-1:0]  slot_ready;
  logic [ROB_SLOTS-1:0]  slot_error;
  logic [ROB_SLOTS-1:0]  done_select;
  logic [ROB_SLOTS-1:0]  free_select;

  cab_decoder #(.WIDTH(ROB_SLOT_W)) u_done_select (.enable(rd_done_valid), .index(rd_done_slot), .select(done_select));
  cab_decoder #(.WIDTH(ROB_SLOT_W)) u_free_select (.enable(accept_valid),  .index(ring_tail),    .select(free_select));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
      slot_error <= '0;
    end else begin
      slot_ready <= (slot_ready | done_select) & ~free_select;
      slot_error <= (slot_error | (done_select & {ROB_SLOTS{rd_done_error}})) & ~free_select;
    end
  end

  // ===========================================================================
  // Order queue words
  // ===========================================================================
  // Bursts are answered in the order of acceptance, which is also the order
  // of the ROB ring, so the words form one queue in the macro. Each word is
  // written once when its burst is accepted and read once, ahead of need.
  logic [BURST_W-1:0]    word_tail;
  logic [BURST_W:0]      words_held;
  logic                  burst_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_tail  <= '0;
      words_held <= '0;
    end else begin
      if (ar_push) begin
        word_tail <= word_tail + 1'b1;
      end
      if (ar_push != burst_end) begin
        words_held <= ar_push ? words_held + 1'b1 : words_held - 1'b1;
      end
    end
  end

  // The count never passes BURSTS, so its top bit alone marks a full queue.
  assign ar_word_valid = !words_held[BURST_W];
  assign ar_word       = word_tail;

  // ---------------------------------------------------------------------------
  // Push stage
  // ---------------------------------------------------------------------------
  logic                  push_valid;
  logic [BURST_W-1:0]    push_burst;
  word_t                 push_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= ar_push;
    end
  end

  always_ff @(posedge clk) begin
    push_burst            <= word_tail;
    push_word.unsupported <= ar_push_unsupported;
    push_word.id          <= ar_push_id;
    push_word.slot        <= ring_head;
    push_word.len         <= ar_push_len;
  end

  // ===========================================================================
  // Word reads ahead of the R return
  // ===========================================================================
  logic [BURST_W:0]      words_unread;
  logic [BURST_W-1:0]    word_head;
  logic [AHEAD_W:0]      ahead_count;
  logic [AHEAD_W:0]      ahead_flight;
  logic                  fetch;

  // A pop is replaced five cycles later (count, read, two cycles of read
  // latency, queue write), so five places keep a run of single-line bursts
  // going every cycle.
  assign fetch = words_unread != '0 && (ahead_count + ahead_flight) < (AHEAD_W + 1)'(AHEAD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_head    <= '0;
      words_unread <= '0;
    end else begin
      if (fetch) begin
        word_head <= word_head + 1'b1;
      end
      if (push_valid != fetch) begin
        words_unread <= push_valid ? words_unread + 1'b1 : words_unread - 1'b1;
      end
    end
  end

  // Read port, with the read valid carried beside it until the word arrives
  logic                  queue_read;
  logic [BURST_W-1:0]    queue_read_addr;
  logic [MEM_W-1:0]      queue_read_data;
  logic [1:0]            read_flight;
  logic                  arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= 1'b0;
      read_flight <= '0;
    end else begin
      queue_read  <= fetch;
      read_flight <= {read_flight[0], queue_read};
    end
  end

  always_ff @(posedge clk) begin
    queue_read_addr <= word_head;
  end

  assign arrival      = read_flight[1];
  assign ahead_flight = (AHEAD_W + 1)'(queue_read) + (AHEAD_W + 1)'(read_flight[0]) + (AHEAD_W + 1)'(read_flight[1]);

  cab_sram u_queue_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject),
    .bist_fail    (bist_fail),
    .read         (queue_read),
    .read_addr    (queue_read_addr),
    .read_data    (queue_read_data),
    .write        (push_valid),
    .write_addr   (push_burst),
    .write_data   (MEM_W'(push_word)),
    .write_mask   ({MEM_W{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Look-ahead queue
  // ---------------------------------------------------------------------------
  word_t                 ahead_word [AHEAD_DEPTH];
  logic [AHEAD_W-1:0]    ahead_read_pointer;
  logic [AHEAD_W-1:0]    ahead_write_pointer;
  word_t                 ahead_head;
  logic                  ahead_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_read_pointer  <= '0;
      ahead_write_pointer <= '0;
      ahead_count         <= '0;
    end else begin
      if (ahead_pop) begin
        ahead_read_pointer <= (ahead_read_pointer == AHEAD_W'(AHEAD_DEPTH - 1)) ? '0 : ahead_read_pointer + 1'b1;
      end
      if (arrival) begin
        ahead_write_pointer <= (ahead_write_pointer == AHEAD_W'(AHEAD_DEPTH - 1)) ? '0 : ahead_write_pointer + 1'b1;
      end
      if (ahead_pop != arrival) begin
        ahead_count <= arrival ? ahead_count + 1'b1 : ahead_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < AHEAD_DEPTH; place++) begin
      if (arrival && ahead_write_pointer == AHEAD_W'(place)) begin
        ahead_word[place] <= queue_read_data[WORD_W-1:0];
      end
    end
  end

  always_comb begin
    ahead_head = '0;
    for (int place = 0; place < AHEAD_DEPTH; place++) begin
      if (ahead_read_pointer == AHEAD_W'(place)) begin
        ahead_head = ahead_word[place];
      end
    end
  end

  // ===========================================================================
  // Current burst
  // ===========================================================================
  // The burst at the head of the queue sends its beats as their slots become
  // ready; the next word is loaded in the cycle of the last beat.
  logic                  current_valid;
  word_t                 current;
  logic                  current_ready;
  logic                  current_last;
  logic                  beat_space;
  logic                  emit;

  assign current_ready = current_valid && (current.unsupported || slot_ready[current.slot]);
  assign current_last  = current.len == '0;
  assign emit          = current_ready && beat_space;
  assign burst_end     = emit && current_last;
  assign ahead_pop     = (!current_valid || burst_end) && ahead_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (!current_valid || burst_end) begin
      current_valid <= ahead_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_pop) begin
      current <= ahead_head;
    end else if (emit) begin
      current.slot <= current.slot + !current.unsupported;
      current.len  <= current.len - 1'b1;
    end
  end

  // ===========================================================================
  // Beat pipeline and R output
  // ===========================================================================
  // Stage 1 holds the ROB read; the data is in the lanes' register two
  // cycles later, when the beat reaches stage 3.
  typedef struct packed {
    logic [ID_W-1:0]       id;
    logic                  last;
    logic                  error;
    logic                  has_slot;
  } beat_t;

  logic [2:0]            beat_valid;
  beat_t                 beat [3];
  beat_t                 emit_beat;

  assign emit_beat.id       = current.id;
  assign emit_beat.last     = current_last;
  assign emit_beat.error    = current.unsupported || slot_error[current.slot];
  assign emit_beat.has_slot = !current.unsupported;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      rob_read   <= 1'b0;
    end else begin
      beat_valid <= {beat_valid[1:0], emit};
      rob_read   <= emit && !current.unsupported;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rob_read_slot <= current.slot;
    end
    beat[0] <= emit_beat;
    beat[1] <= beat[0];
    beat[2] <= beat[1];
  end

  localparam int OUT_W = DATA_W + $bits(beat_t);

  logic [DATA_W-1:0]     beat_data;
  beat_t                 out_beat;
  logic                  beats_empty;

  assign beat_data = beat[2].has_slot ? rob_read_data : '0;

  cab_out_queue #(
    .WIDTH (OUT_W),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_beats (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .reserve      (emit),
    .space        (beat_space),
    .push         (beat_valid[2]),
    .push_data    ({beat_data, beat[2]}),
    .out_valid    (axi_rvalid),
    .out_ready    (axi_rready),
    .out_data     ({axi_rdata, out_beat}),
    .empty        (beats_empty)
  );

  assign axi_rid   = out_beat.id;
  assign axi_rlast = out_beat.last;
  assign axi_rresp = out_beat.error ? AXI_RESP_SLVERR : AXI_RESP_OKAY;

  // The slot goes back one cycle after its beat is taken, away from the
  // RREADY input path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= axi_rvalid && axi_rready && out_beat.has_slot;
    end
  end

  assign read_idle = words_held == '0 && beats_empty && !push_valid;

  // ===========================================================================
  // Unused bits
  // ===========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_word;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_word = ^queue_read_data[MEM_W-1:WORD_W];

  // ===========================================================================
  // Assertions
  // ===========================================================================
  run_within_free_slots : assert property (
    @(posedge clk) disable iff (!rst_n)
    !ar_push || ar_push_unsupported || ar_free_slots > {1'b0, ar_push_len}
  );

  slot_completed_once : assert property (
    @(posedge clk) disable iff (!rst_n) !rd_done_valid || !slot_ready[rd_done_slot]
  );

  beat_sent_when_ready : assert property (
    @(posedge clk) disable iff (!rst_n) !emit || current.unsupported || slot_ready[current.slot]
  );

  word_within_queue : assert property (
    @(posedge clk) disable iff (!rst_n) !ar_push || words_held < (BURST_W + 1)'(BURSTS)
  );

endmodule
