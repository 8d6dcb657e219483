// ============================================================================
// cab_snoop.sv : host snoop queue, decision and D2H Rsp
// ============================================================================

module cab_snoop
  import cab_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_scan_en,

  // ---------------------------------------------------------------------------
  // CXL.cache H2D Req and D2H Rsp
  // ---------------------------------------------------------------------------
  input  logic                h2d_req_valid,
  input  logic [2:0]          h2d_req_opcode,
  input  logic [51:6]         h2d_req_addr,
  input  logic [11:0]         h2d_req_uqid,
  output logic                h2d_req_crd_rtn,

  output logic                d2h_rsp_valid,
  output logic [4:0]          d2h_rsp_opcode,
  output logic [11:0]         d2h_rsp_uqid,
  input  logic                d2h_rsp_crd_rtn,

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  output logic                snoop_search,
  output logic [LINE_W-1:0]   snoop_line,
  input  logic                replay_ready,
  output logic                replay_take,
  output logic                s2_advance,
  output logic                s3_refresh,
  output logic                s3_done,
  output logic                s3_take_owned,
  output logic                s3_take_modified,
  output logic                s3_forward,
  output logic                s3_defer,
  output logic                s3_replay,
  output logic                s3_current,
  output logic [UQID_W-1:0]   s3_uqid,
  input  logic                s3_event,
  input  logic                snap_relevant,
  input  logic                snap_modified,
  input  logic                snap_owned,
  input  logic                snap_granted_m,
  input  logic                snap_forward_pending,
  input  logic                snap_current,
  input  logic [UQID_W-1:0]   snap_uqid,

  output logic                snoop_quiet
);

  localparam int QUEUE_DEPTH = H2D_REQ_CREDITS;
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic              current;
    logic [LINE_W-1:0] line;
    logic [UQID_W-1:0] uqid;
  } snoop_t;

  // ===========================================================================
  // S0 port register and snoop queue
  // ===========================================================================

  // SnpData and SnpInv are decided alike, so only SnpCur is told apart
  logic   s0_valid;
  snoop_t s0_snoop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= h2d_req_valid;
    end
  end

  // Loaded every cycle, so no enable fans out from the valid pin
  always_ff @(posedge clk) begin
    s0_snoop <= '{current: h2d_req_opcode == SNP_CUR, line: h2d_req_addr, uqid: h2d_req_uqid};
  end

  // ---------------------------------------------------------------------------
  // Queue, head in place 0, filled while S1 is held
  // ---------------------------------------------------------------------------
  snoop_t [QUEUE_DEPTH-1:0] queue;
  logic   [COUNT_W-1:0]     queue_count;
  logic                     queue_pop;
  logic                     queue_push;
  logic   [COUNT_W-1:0]     push_place;
  logic                     s1_valid;
  logic                     s1_current;
  logic   [UQID_W-1:0]      s1_uqid;

  assign s1_valid   = (queue_count != '0) || s0_valid;
  assign s1_current = (queue_count != '0) ? queue[0].current : s0_snoop.current;
  assign s1_uqid    = (queue_count != '0) ? queue[0].uqid : s0_snoop.uqid;
  assign queue_pop  = snoop_search && (queue_count != '0);
  assign queue_push = s0_valid && !(snoop_search && (queue_count == '0));
  assign push_place = queue_pop ? queue_count - 1'b1 : queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_W'(queue_push) - COUNT_W'(queue_pop);
    end
  end

  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : gen_queue
    logic   load;
    logic   queue_clk;
    snoop_t next_snoop;
    snoop_t held;

    if (place == QUEUE_DEPTH - 1) begin : gen_last
      assign next_snoop = s0_snoop;
    end else begin : gen_inner
      assign next_snoop = (queue_push && (push_place == COUNT_W'(place))) ? s0_snoop : queue[place+1];
    end

    assign load = (queue_pop && (COUNT_W'(place) < queue_count))
                  || (queue_push && (push_place == COUNT_W'(place)));

    cab_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      held <= next_snoop;
    end

    assign queue[place] = held;
  end

  // ===========================================================================
  // S1 search and S2
  // ===========================================================================
  logic              s2_valid;
  logic              s2_replay;
  logic              s2_current;
  logic [UQID_W-1:0] s2_uqid;
  logic              s2_free;
  logic              s3_valid;

  assign s2_free      = !s2_valid || s2_advance;
  assign replay_take  = replay_ready && s2_free;
  assign snoop_search = s1_valid && s2_free && !replay_take;

  // ---------------------------------------------------------------------------
  // Line for the next cycle's search
  // ---------------------------------------------------------------------------
  // The tracker registers this line next to its comparators, so the search
  // starts from flip-flops. It is the line that S1 will hold after this
  // cycle's pop and push, and the pins come in through the last mux only.
  logic              next_from_pins;
  logic              next_from_s0;
  logic [LINE_W-1:0] next_held_line;

  assign next_from_pins = snoop_search ? ((queue_count == '0) || ((queue_count == COUNT_W'(1)) && !s0_valid))
                                       : ((queue_count == '0) && !s0_valid);
  assign next_from_s0   = snoop_search ? (queue_count == COUNT_W'(1)) : (queue_count == '0);
  assign next_held_line = next_from_s0 ? s0_snoop.line : (snoop_search ? queue[1].line : queue[0].line);

  assign snoop_line = next_from_pins ? h2d_req_addr : next_held_line;
  assign s2_advance   = s2_valid && !s3_refresh && (!s3_valid || s3_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_replay <= 1'b0;
    end else if (snoop_search || replay_take) begin
      s2_valid  <= 1'b1;
      s2_replay <= replay_take;
    end else if (s2_advance) begin
      s2_valid  <= 1'b0;
      s2_replay <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_search) begin
      s2_current <= s1_current;
      s2_uqid    <= s1_uqid;
    end
  end

  // ===========================================================================
  // S3 decision
  // ===========================================================================
  logic              s3_snoop_current;
  logic [UQID_W-1:0] s3_snoop_uqid;
  logic              s3_relevant;
  logic              s3_modified;
  logic              s3_owned;
  logic              s3_granted_m;
  logic              s3_forward_pending;
  logic              s3_entry_current;
  logic [UQID_W-1:0] s3_entry_uqid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_replay  <= 1'b0;
      s3_refresh <= 1'b0;
    end else begin
      if (s2_advance) begin
        s3_valid  <= 1'b1;
        s3_replay <= s2_replay;
      end else if (s3_done) begin
        s3_valid  <= 1'b0;
        s3_replay <= 1'b0;
      end
      s3_refresh <= s3_valid && !s3_refresh && !s3_done;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      s3_snoop_current <= s2_current;
      s3_snoop_uqid    <= s2_uqid;
    end
    if (s2_advance || s3_refresh) begin
      s3_relevant        <= snap_relevant;
      s3_modified        <= snap_modified;
      s3_owned           <= snap_owned;
      s3_granted_m       <= snap_granted_m;
      s3_forward_pending <= snap_forward_pending;
      s3_entry_current   <= snap_current;
      s3_entry_uqid      <= snap_uqid;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision table
  // ---------------------------------------------------------------------------
  // A replayed snoop takes its opcode and UQID from the entry that held it.
  logic       rsp_credit;
  logic       owned_clean;
  logic       answer;
  logic       hold;
  logic [4:0] rsp_opcode;

  assign s3_current = s3_replay ? s3_entry_current : s3_snoop_current;
  assign s3_uqid    = s3_replay ? s3_entry_uqid : s3_snoop_uqid;

  assign owned_clean      = s3_relevant && !s3_modified && s3_owned;
  assign s3_forward       = s3_relevant && s3_modified;
  assign s3_defer         = owned_clean && s3_granted_m;
  assign s3_take_owned    = owned_clean && !s3_granted_m && !s3_current;
  assign s3_take_modified = s3_forward && !s3_current;
  assign answer           = !s3_defer;

  always_comb begin
    if (s3_forward) begin
      rsp_opcode = s3_current ? RSP_VFWDV : RSP_IFWDM;
    end else if (owned_clean && !s3_granted_m) begin
      rsp_opcode = s3_current ? RSP_VHITV : RSP_IHITSE;
    end else begin
      rsp_opcode = RSP_IHITI;
    end
  end

  // A forward waits while the entry still has one to send, because both
  // use the entry's one snoop UQID.
  assign hold    = s3_event || (answer && !rsp_credit) || (s3_forward && s3_forward_pending);
  assign s3_done = s3_valid && !s3_refresh && !hold;

  // ===========================================================================
  // S4 D2H Rsp port register
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_rsp_valid <= 1'b0;
    end else begin
      d2h_rsp_valid <= s3_done && answer;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_done && answer) begin
      d2h_rsp_opcode <= rsp_opcode;
      d2h_rsp_uqid   <= s3_uqid;
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================
  logic req_credits_quiet;

  cab_credit_counter u_rsp_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (d2h_rsp_crd_rtn),
    .spend         (s3_done && answer),
    .available     (rsp_credit)
  );

  // A snoop's buffer is returned when it leaves the queue for S1
  cab_credit_return #(
    .CREDITS (H2D_REQ_CREDITS),
    .DELAY   (CREDIT_DELAY)
  ) u_req_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrive        (h2d_req_valid),
    .consume       (snoop_search),
    .credit_return (h2d_req_crd_rtn),
    .quiet         (req_credits_quiet)
  );

  // ===========================================================================
  // Status
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_quiet <= 1'b0;
    end else begin
      snoop_quiet <= !s0_valid && (queue_count == '0) && !s2_valid && !s3_valid && !d2h_rsp_valid
                     && req_credits_quiet;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && !queue_pop && (queue_count == COUNT_W'(QUEUE_DEPTH))))
    else $error("snoop queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n)
    !h2d_req_valid || (h2d_req_opcode == SNP_DATA) || (h2d_req_opcode == SNP_INV) || (h2d_req_opcode == SNP_CUR))
    else $error("unknown H2D Req opcode");

endmodule
