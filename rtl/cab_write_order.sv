// ============================================================================
// cab_write_order.sv : write order queue and B return
// ============================================================================

module cab_write_order
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // Accepted bursts
  // ---------------------------------------------------------------------------
  input  logic                  aw_push,
  input  logic [ID_W-1:0]       aw_push_id,
  input  logic [BEAT_W:0]       aw_push_lines,
  input  logic                  aw_push_unsupported,
  output logic                  aw_word_valid,
  output logic [BURST_W-1:0]    aw_word,
  input  logic                  w_drop_done_valid,
  input  logic [BURST_W-1:0]    w_drop_done_burst,

  // ---------------------------------------------------------------------------
  // Line completions
  // ---------------------------------------------------------------------------
  input  logic                  wr_done0_valid,
  input  logic [BURST_W-1:0]    wr_done0_burst,
  input  logic                  wr_done0_error,
  input  logic                  wr_done1_valid,
  input  logic [BURST_W-1:0]    wr_done1_burst,
  input  logic                  wr_done1_error,

  // ---------------------------------------------------------------------------
  // AXI write response
  // ---------------------------------------------------------------------------
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [ID_W-1:0]       axi_bid,
  output logic [1:0]            axi_bresp,

  // ---------------------------------------------------------------------------
  // Status and BIST
  // ---------------------------------------------------------------------------
  output logic                  write_idle,
  input  bist_cmd_t             bist_cmd,
  input  logic                  bist_inject,
  output logic                  bist_fail
);

  // ===========================================================================
  // Order queue words
  // ===========================================================================
  // B is answered in the order of acceptance, so the words form one queue in
  // the macro. A word holds the ID alone; the line count and the unsupported
  // flag start the burst's counter and error flag.
  logic                  push_valid;
  logic [ID_W-1:0]       push_id;
  logic [BURST_W-1:0]    push_burst;
  logic [BEAT_W:0]       push_lines;
  logic                  push_unsupported;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= aw_push;
    end
  end

  always_ff @(posedge clk) begin
    push_id          <= aw_push_id;
    push_lines       <= aw_push_lines;
    push_unsupported <= aw_push_unsupported;
  end

  // The tail and the count follow the push stage, a cycle behind aw_push, so
  // that the late acceptance in the front end reaches one register here. The
  // word offered to the front end and the full test add the push in flight.
  logic [BURST_W-1:0]    word_tail;
  logic [BURST_W-1:0]    word_head;
  logic [BURST_W:0]      words_held;
  logic                  pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_tail  <= '0;
      word_head  <= '0;
      words_held <= '0;
    end else begin
      if (push_valid) begin
        word_tail <= word_tail + 1'b1;
      end
      if (pop) begin
        word_head <= word_head + 1'b1;
      end
      if (push_valid != pop) begin
        words_held <= push_valid ? words_held + 1'b1 : words_held - 1'b1;
      end
    end
  end

  assign push_burst    = word_tail;
  assign aw_word       = word_tail + BURST_W'(push_valid);
  assign aw_word_valid = !words_held[BURST_W] && !(push_valid && words_held == (BURST_W + 1)'(BURSTS - 1));

  // ===========================================================================
  // Completion counts
  // ===========================================================================
  logic [BEAT_W:0]       remaining [BURSTS];
  logic [BURSTS-1:0]     burst_error;
  logic [BURSTS-1:0]     finished;
  logic [BURSTS-1:0]     pop_select;
  logic [BURSTS-1:0]     push_select;
  logic [BURSTS-1:0]     drop_select;
  logic [BURSTS-1:0]     done_first;
  logic [BURSTS-1:0]     done_second;

  cab_decoder #(.WIDTH(BURST_W)) u_pop_select  (.enable(pop),               .index(word_head),         .select(pop_select));
  cab_decoder #(.WIDTH(BURST_W)) u_push_select (.enable(push_valid),        .index(push_burst),        .select(push_select));
  cab_decoder #(.WIDTH(BURST_W)) u_drop_select (.enable(w_drop_done_valid), .index(w_drop_done_burst), .select(drop_select));
  cab_decoder #(.WIDTH(BURST_W)) u_done_first  (.enable(wr_done0_valid),    .index(wr_done0_burst),    .select(done_first));
  cab_decoder #(.WIDTH(BURST_W)) u_done_second (.enable(wr_done1_valid),    .index(wr_done1_burst),    .select(done_second));

  // Both completions of a cycle may name one burst, so a counter can fall by two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int burst = 0; burst < BURSTS; burst++) begin
        remaining[burst] <= '0;
      end
    end else begin
      for (int burst = 0; burst < BURSTS; burst++) begin
        if (push_select[burst]) begin
          remaining[burst] <= push_lines;
        end else if (drop_select[burst]) begin
          remaining[burst] <= '0;
        end else if (done_first[burst] || done_second[burst]) begin
          remaining[burst] <= remaining[burst] - (BEAT_W + 1)'({done_first[burst] && done_second[burst], done_first[burst] != done_second[burst]});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_error <= '0;
    end else begin
      burst_error <= (burst_error & ~push_select)
                   | (push_select & {BURSTS{push_unsupported}})
                   | (done_first & {BURSTS{wr_done0_error}})
                   | (done_second & {BURSTS{wr_done1_error}});
    end
  end

  // A burst is finished from the completion that takes its counter to zero
  // until its B is popped. The flag is a register, so the B selection reads
  // one bit per burst and never waits for a counter compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      for (int burst = 0; burst < BURSTS; burst++) begin
        if (pop_select[burst] || push_select[burst]) begin
          finished[burst] <= 1'b0;
        end else if (drop_select[burst]) begin
          finished[burst] <= 1'b1;
        end else if (done_first[burst] && done_second[burst]) begin
          finished[burst] <= remaining[burst] == (BEAT_W + 1)'(2);
        end else if (done_first[burst] || done_second[burst]) begin
          finished[burst] <= remaining[burst] == (BEAT_W + 1)'(1);
        end
      end
    end
  end

  // ===========================================================================
  // B selection
  // ===========================================================================
  logic                  answer_space;
  logic [BURST_W-1:0]    word_after_head;
  logic                  head_finished;
  logic                  head_error;

  // The head's flag is read a cycle ahead into a register, from the burst
  // after the head when it pops, so that the 128-way selection stays off the
  // pop path. B leaves one cycle later; a flag falls only at its own pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_after_head <= BURST_W'(1);
      head_finished   <= 1'b0;
    end else begin
      if (pop) begin
        word_after_head <= word_after_head + 1'b1;
      end
      head_finished <= pop ? finished[word_after_head] : finished[word_head];
    end
  end

  assign head_error = burst_error[word_head];
  assign pop        = head_finished && answer_space;

  // ===========================================================================
  // Order queue memory
  // ===========================================================================
  logic                  queue_read;
  logic [BURST_W-1:0]    queue_read_addr;
  logic [MEM_W-1:0]      queue_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
    end else begin
      queue_read <= pop;
    end
  end

  always_ff @(posedge clk) begin
    queue_read_addr <= word_head;
  end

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
    .write_data   (MEM_W'(push_id)),
    .write_mask   ({MEM_W{1'b1}})
  );

  // ===========================================================================
  // Answer pipeline and B output
  // ===========================================================================
  // The ID is in the read register two cycles after the read, when the
  // answer reaches stage 2.
  logic [2:0]            stage_valid;
  logic [2:0]            stage_error;
  logic                  answers_empty;
  logic                  answer_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], pop};
    end
  end

  always_ff @(posedge clk) begin
    stage_error <= {stage_error[1:0], head_error};
  end

  cab_out_queue #(
    .WIDTH (ID_W + 1),
    .DEPTH (4),
    .GATED (1'b0)
  ) u_answers (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .reserve      (pop),
    .space        (answer_space),
    .push         (stage_valid[2]),
    .push_data    ({queue_read_data[ID_W-1:0], stage_error[2]}),
    .out_valid    (axi_bvalid),
    .out_ready    (axi_bready),
    .out_data     ({axi_bid, answer_error}),
    .empty        (answers_empty)
  );

  assign axi_bresp  = answer_error ? AXI_RESP_SLVERR : AXI_RESP_OKAY;
  assign write_idle = words_held == '0 && answers_empty && !push_valid;

  // ===========================================================================
  // Unused bits
  // ===========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_word;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_word = ^queue_read_data[MEM_W-1:ID_W];

  // ===========================================================================
  // Assertions
  // ===========================================================================
  logic [BEAT_W:0] remaining_first;
  logic [BEAT_W:0] remaining_second;

  assign remaining_first  = remaining[wr_done0_burst];
  assign remaining_second = remaining[wr_done1_burst];

  completion_counted_once_first : assert property (
    @(posedge clk) disable iff (!rst_n)
    !wr_done0_valid || remaining_first > (BEAT_W + 1)'(wr_done1_valid && wr_done1_burst == wr_done0_burst)
  );

  completion_counted_once_second : assert property (
    @(posedge clk) disable iff (!rst_n) !wr_done1_valid || remaining_second != '0
  );

  after_head_follows : assert property (
    @(posedge clk) disable iff (!rst_n) word_after_head == word_head + 1'b1
  );

  finished_at_zero : assert property (
    @(posedge clk) disable iff (!rst_n) !head_finished || remaining[word_head] == '0
  );

  completion_after_push : assert property (
    @(posedge clk) disable iff (!rst_n)
    !push_valid || (!(wr_done0_valid && wr_done0_burst == push_burst) && !(wr_done1_valid && wr_done1_burst == push_burst))
  );

  word_within_queue : assert property (
    @(posedge clk) disable iff (!rst_n) !aw_push || words_held + (BURST_W + 1)'(push_valid) < (BURST_W + 1)'(BURSTS)
  );

endmodule
