// ============================================================================
// cab_tracker.sv : request tracker, line searches and entry selection
// ============================================================================

module cab_tracker
  import cab_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int ENTRIES = cab_pkg::ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // Line requests and merge-buffer slots
  // ---------------------------------------------------------------------------
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [1:0]            req_kind,
  input  logic [LINE_W-1:0]     req_line,
  input  logic [ID_W-1:0]       req_id,
  input  logic [ROB_SLOT_W-1:0] req_slot,
  input  logic [BURST_W-1:0]    req_burst,
  output logic                  mb_free_valid,
  output logic [MB_SLOT_W-1:0]  mb_free_slot,

  // ---------------------------------------------------------------------------
  // Descriptor write and merge-buffer copies
  // ---------------------------------------------------------------------------
  output logic                  desc_write,
  output logic [CQID_W-1:0]     desc_write_cqid,
  output logic [MEM_W-1:0]      desc_write_word,
  output logic                  copy_push,
  input  logic                  copy_ready,
  input  logic                  copy_off,
  output logic [CQID_W-1:0]     copy_cqid,
  output logic [MB_SLOT_W-1:0]  copy_mb_slot,
  output logic [ROB_SLOT_W-1:0] copy_rob_slot,
  output logic [ID_W-1:0]       copy_id,
  output logic                  copy_poison,
  input  logic                  copy_read,
  input  logic [CQID_W-1:0]     copy_read_cqid,
  input  logic                  copy_idle,

  // ---------------------------------------------------------------------------
  // D2H Req and Data selection
  // ---------------------------------------------------------------------------
  input  logic                  send_req_credit,
  output logic                  send_req_pick,
  output logic                  send_req_valid,
  output logic [4:0]            send_req_opcode,
  output logic [CQID_W-1:0]     send_req_cqid,
  output logic [LINE_W-1:0]     send_req_line,
  input  logic                  send_data_credit,
  output logic                  send_data_pick,
  output logic                  send_data_valid,
  output logic [CQID_W-1:0]     send_data_cqid,
  output logic [MB_SLOT_W-1:0]  send_data_slot,
  output logic [UQID_W-1:0]     send_data_uqid,
  output logic                  send_data_poison,
  output logic                  send_data_bogus,
  output logic                  send_data_forward,
  input  logic                  data_sent,
  input  logic [CQID_W-1:0]     data_sent_cqid,
  input  logic                  data_sent_forward,

  // ---------------------------------------------------------------------------
  // H2D Rsp and Data events
  // ---------------------------------------------------------------------------
  input  logic                  rsp_event,
  input  logic [CQID_W-1:0]     rsp_cqid,
  input  logic                  rsp_go_owned,
  input  logic                  rsp_go_modified,
  input  logic                  rsp_go_error,
  input  logic                  rsp_pull,
  input  logic                  rsp_pull_error,
  input  logic [UQID_W-1:0]     rsp_uqid,
  output logic                  rsp_completes,
  output logic                  rsp_complete_error,
  input  logic                  data_event,
  input  logic [CQID_W-1:0]     data_cqid,
  input  logic                  data_goerr,
  input  logic                  data_poison,
  output logic                  data_completes,

  // ---------------------------------------------------------------------------
  // Snoop pipeline
  // ---------------------------------------------------------------------------
  input  logic                  snoop_search,
  input  logic [LINE_W-1:0]     snoop_line,
  output logic                  replay_ready,
  input  logic                  replay_take,
  input  logic                  s2_advance,
  input  logic                  s3_refresh,
  input  logic                  s3_done,
  input  logic                  s3_take_owned,
  input  logic                  s3_take_modified,
  input  logic                  s3_forward,
  input  logic                  s3_defer,
  input  logic                  s3_replay,
  input  logic                  s3_current,
  input  logic [UQID_W-1:0]     s3_uqid,
  output logic                  s3_event,
  output logic                  snap_relevant,
  output logic                  snap_modified,
  output logic                  snap_owned,
  output logic                  snap_granted_m,
  output logic                  snap_forward_pending,
  output logic                  snap_current,
  output logic [UQID_W-1:0]     snap_uqid,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  output logic                  tracker_empty,
  output logic                  tracker_quiet
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int SNAP_W  = 6 + UQID_W;

  // Each copy of the search lines feeds the comparators of one group
  localparam int GROUPS     = 8;
  localparam int GROUP_SIZE = (ENTRIES + GROUPS - 1) / GROUPS;

  // ---------------------------------------------------------------------------
  // Index helpers
  // ---------------------------------------------------------------------------
  function automatic logic [ENTRIES-1:0] entry_select(input logic enable, input logic [CQID_W-1:0] cqid);
    logic [ENTRIES-1:0] onehot;
    for (int index = 0; index < ENTRIES; index++) begin
      onehot[index] = enable && (cqid == CQID_W'(index));
    end
    return onehot;
  endfunction

  function automatic logic [CQID_W-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    logic [CQID_W-1:0] index_value;
    index_value = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      index_value = index_value | (CQID_W'(index) & {CQID_W{onehot[index]}});
    end
    return index_value;
  endfunction

  // Checks only
  function automatic logic line_held(input logic [ENTRIES-1:0] valid, input logic [ENTRIES-1:0][LINE_W-1:0] lines,
                                     input logic [LINE_W-1:0] line);
    logic held;
    held = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      held = held | (valid[index] && (lines[index] == line));
    end
    return held;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry array
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_free;
  logic [ENTRIES-1:0]                 entry_retire;
  logic [ENTRIES-1:0]                 entry_request_hit;
  logic [ENTRIES-1:0]                 entry_snoop_hit;
  logic [ENTRIES-1:0]                 entry_send_request;
  logic [ENTRIES-1:0]                 entry_forward_ready;
  logic [ENTRIES-1:0]                 entry_pull_ready;
  logic [ENTRIES-1:0]                 entry_replay_ready;
  logic [ENTRIES-1:0]                 entry_slot_release;
  logic [ENTRIES-1:0]                 entry_copyable;
  logic [ENTRIES-1:0]                 entry_host_busy;
  logic [ENTRIES-1:0]                 entry_response_completes;
  logic [ENTRIES-1:0]                 entry_response_error;
  logic [ENTRIES-1:0]                 entry_data_completes;
  logic [ENTRIES-1:0][LINE_W-1:0]     entry_line;
  logic [ENTRIES-1:0][1:0]            entry_request_code;
  logic [ENTRIES-1:0][MB_SLOT_W-1:0]  entry_slot;
  logic [ENTRIES-1:0][UQID_W-1:0]     entry_pull_uqid;
  logic [ENTRIES-1:0][UQID_W-1:0]     entry_snoop_uqid;
  logic [ENTRIES-1:0]                 entry_poison;
  logic [ENTRIES-1:0]                 entry_taken;
  logic [ENTRIES-1:0][SNAP_W-1:0]     entry_snapshot;

  // Per-entry events
  logic [ENTRIES-1:0] allocate_grant;
  logic [ENTRIES-1:0] request_grant;
  logic [ENTRIES-1:0] data_grant;
  logic [ENTRIES-1:0] release_grant;
  logic [ENTRIES-1:0] copy_target;
  logic [ENTRIES-1:0] rsp_target;
  logic [ENTRIES-1:0] data_target;
  logic [ENTRIES-1:0] sent_target;
  logic [ENTRIES-1:0] copy_read_target;
  logic [ENTRIES-1:0] s2_match;
  logic [ENTRIES-1:0] s3_match;

  logic                  r5_allocate;
  logic                  r5_copy;
  logic [1:0]            r5_kind;
  logic [LINE_W-1:0]     r5_line;
  logic [MB_SLOT_W-1:0]  r5_mb_slot;

  assign rsp_target       = entry_select(rsp_event, rsp_cqid);
  assign data_target      = entry_select(data_event, data_cqid);
  assign sent_target      = entry_select(data_sent, data_sent_cqid);
  assign copy_read_target = entry_select(copy_read, copy_read_cqid);

  // ---------------------------------------------------------------------------
  // Search line copies
  // ---------------------------------------------------------------------------
  // The snoop unit gives the line that S1 searches in the next cycle. Every
  // copy loads it each cycle, and the request copies load with the R3 head,
  // so the copies stay equal and each drives a share of the comparators.
  logic [GROUPS-1:0][LINE_W-1:0] request_search_line;
  logic [GROUPS-1:0][LINE_W-1:0] snoop_search_line;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      snoop_search_line[group] <= snoop_line;
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    cab_tracker_entry u_entry (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .test_scan_en            (test_scan_en),
      .request_line            (request_search_line[index / GROUP_SIZE]),
      .snoop_line              (snoop_search_line[index / GROUP_SIZE]),
      .request_hit             (entry_request_hit[index]),
      .snoop_hit               (entry_snoop_hit[index]),
      .allocate                (r5_allocate && allocate_grant[index]),
      .allocate_kind           (r5_kind),
      .allocate_line           (r5_line),
      .allocate_slot           (r5_mb_slot),
      .request_sent            (send_req_credit && request_grant[index]),
      .data_picked             (send_data_credit && data_grant[index]),
      .data_sent               (sent_target[index]),
      .data_sent_forward       (data_sent_forward),
      .copy_add                (r5_copy && copy_target[index]),
      .copy_done               (copy_read_target[index]),
      .slot_returned           (release_grant[index]),
      .response                (rsp_target[index]),
      .response_go_owned       (rsp_go_owned),
      .response_go_modified    (rsp_go_modified),
      .response_go_error       (rsp_go_error),
      .response_pull           (rsp_pull),
      .response_pull_error     (rsp_pull_error),
      .response_uqid           (rsp_uqid),
      .host_data               (data_target[index]),
      .host_data_goerr         (data_goerr),
      .host_data_poison        (data_poison),
      .response_completes      (entry_response_completes[index]),
      .response_complete_error (entry_response_error[index]),
      .host_data_completes     (entry_data_completes[index]),
      .decision                (s3_done && s3_match[index]),
      .decision_take_owned     (s3_take_owned),
      .decision_take_modified  (s3_take_modified),
      .decision_forward        (s3_forward),
      .decision_defer          (s3_defer),
      .decision_replay         (s3_replay),
      .decision_current        (s3_current),
      .decision_uqid           (s3_uqid),
      .valid                   (entry_valid[index]),
      .free                    (entry_free[index]),
      .retire                  (entry_retire[index]),
      .send_request            (entry_send_request[index]),
      .forward_ready           (entry_forward_ready[index]),
      .pull_ready              (entry_pull_ready[index]),
      .replay_ready            (entry_replay_ready[index]),
      .slot_release            (entry_slot_release[index]),
      .copyable                (entry_copyable[index]),
      .host_busy               (entry_host_busy[index]),
      .line                    (entry_line[index]),
      .request_code            (entry_request_code[index]),
      .slot                    (entry_slot[index]),
      .pull_uqid               (entry_pull_uqid[index]),
      .snoop_uqid              (entry_snoop_uqid[index]),
      .poison                  (entry_poison[index]),
      .taken                   (entry_taken[index]),
      .snap_relevant           (entry_snapshot[index][SNAP_W-1]),
      .snap_modified           (entry_snapshot[index][SNAP_W-2]),
      .snap_owned              (entry_snapshot[index][SNAP_W-3]),
      .snap_granted_m          (entry_snapshot[index][SNAP_W-4]),
      .snap_forward_pending    (entry_snapshot[index][SNAP_W-5]),
      .snap_current            (entry_snapshot[index][SNAP_W-6])
    );

    assign entry_snapshot[index][UQID_W-1:0] = entry_snoop_uqid[index];
  end

  // ===========================================================================
  // Request path
  // ===========================================================================

  typedef struct packed {
    logic [1:0]            kind;
    logic [LINE_W-1:0]     line;
    logic [ID_W-1:0]       id;
    logic [ROB_SLOT_W-1:0] slot;
    logic [BURST_W-1:0]    burst;
  } line_request_t;

  // ---------------------------------------------------------------------------
  // R3 transport, two places so that req_ready can come from a register
  // ---------------------------------------------------------------------------
  line_request_t r3_head;
  line_request_t r3_spare;
  line_request_t r3_incoming;
  logic [1:0]    r3_count;
  logic [1:0]    r3_count_next;
  logic          r3_push;
  logic          r3_pop;

  assign r3_incoming = '{kind: req_kind, line: req_line, id: req_id, slot: req_slot, burst: req_burst};
  assign r3_push     = req_valid && req_ready;

  always_comb begin
    r3_count_next = r3_count;
    if (r3_push && !r3_pop) begin
      r3_count_next = r3_count + 2'd1;
    end else if (r3_pop && !r3_push) begin
      r3_count_next = r3_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_count  <= '0;
      req_ready <= 1'b0;
    end else begin
      r3_count  <= r3_count_next;
      req_ready <= r3_count_next <= 2'd1;
    end
  end

  line_request_t r3_head_next;
  logic          r3_head_load;

  assign r3_head_load = r3_pop || (r3_push && (r3_count == 2'd0));
  assign r3_head_next = (r3_pop && (r3_count == 2'd2)) ? r3_spare : r3_incoming;

  always_ff @(posedge clk) begin
    if (r3_head_load) begin
      r3_head <= r3_head_next;
      for (int group = 0; group < GROUPS; group++) begin
        request_search_line[group] <= r3_head_next.line;
      end
    end
    if (r3_push && (r3_count == 2'd1) && !r3_pop) begin
      r3_spare <= r3_incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // R4 search and R5 allocate
  // ---------------------------------------------------------------------------
  logic               r5_valid;
  line_request_t      r5_request;
  logic [ENTRIES-1:0] r5_match;
  logic [ENTRIES-1:0] r4_match;
  logic               r4_same_as_r5;
  logic               r5_any_match;
  logic               r5_copy_hit;
  logic               r5_done;
  logic               any_free;

  assign r5_kind    = r5_request.kind;
  assign r5_line    = r5_request.line;
  assign r5_mb_slot = r5_request.slot[MB_SLOT_W-1:0];

  cab_pick_first #(.WIDTH(ENTRIES)) u_allocate_pick (
    .request (entry_free),
    .grant   (allocate_grant),
    .any     (any_free)
  );

  assign r5_any_match = |r5_match;
  assign r5_copy_hit  = |(r5_match & entry_copyable);
  assign r5_allocate  = r5_valid && !r5_any_match && any_free;
  assign r5_copy      = r5_valid && (r5_request.kind == REQ_READ) && r5_copy_hit && copy_ready && !copy_off;
  assign r5_done      = r5_allocate || r5_copy;
  assign r3_pop       = (r3_count != 2'd0) && (!r5_valid || r5_done);

  // The line in R5 counts as the entry that it takes this cycle
  assign r4_same_as_r5 = r5_allocate && (r3_head.line == r5_request.line);
  assign r4_match      = (entry_request_hit & ~entry_retire) | (r4_same_as_r5 ? allocate_grant : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_match <= '0;
    end else if (r3_pop) begin
      r5_valid <= 1'b1;
      r5_match <= r4_match;
    end else if (r5_done) begin
      r5_valid <= 1'b0;
      r5_match <= '0;
    end else begin
      r5_match <= r5_match & ~entry_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_pop) begin
      r5_request <= r3_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor word, written one cycle after allocation
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
    end else begin
      desc_write <= r5_allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (r5_allocate) begin
      desc_write_cqid <= entry_index(allocate_grant);
      desc_write_word <= MEM_W'({r5_request.id, r5_request.burst, r5_request.slot, r5_request.kind});
    end
  end

  // ---------------------------------------------------------------------------
  // Merge-buffer copy for a read that hits a complete write line
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0][MB_SLOT_W:0] copy_source;
  logic [MB_SLOT_W:0]              copy_selected;

  assign copy_target = r5_match;

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_copy_source
    assign copy_source[index] = {entry_poison[index], entry_slot[index]};
  end

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(MB_SLOT_W + 1)) u_copy_mux (
    .select (r5_match),
    .data   (copy_source),
    .result (copy_selected)
  );

  assign copy_push     = r5_copy;
  assign copy_cqid     = entry_index(r5_match);
  assign copy_mb_slot  = copy_selected[MB_SLOT_W-1:0];
  assign copy_poison   = copy_selected[MB_SLOT_W];
  assign copy_rob_slot = r5_request.slot;
  assign copy_id       = r5_request.id;

  // ===========================================================================
  // D2H Req selection
  // ===========================================================================

  // A DirtyEvict picked in the cycle of a snoop decision on its entry
  // leaves the entry as if the DirtyEvict had gone first, which the
  // decision answers alike, so snooped entries need no mask here.
  logic [INDEX_W-1:0] request_start;
  logic [ENTRIES-1:0] request_select;
  logic               request_select_valid;
  logic [1:0]         request_code;
  logic               any_request;

  cab_pick #(.WIDTH(ENTRIES), .ROTATE(1'b1)) u_request_pick (
    .request (entry_send_request),
    .start   (request_start),
    .grant   (request_grant),
    .any     (any_request)
  );

  assign send_req_pick = send_req_credit && any_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_select_valid <= 1'b0;
      request_select       <= '0;
      request_start        <= '0;
    end else begin
      request_select_valid <= send_req_pick;
      request_select       <= send_req_credit ? request_grant : '0;
      if (send_req_valid) begin
        request_start <= INDEX_W'(send_req_cqid) + 1'b1;
      end
    end
  end

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(LINE_W)) u_request_line_mux (
    .select (request_select),
    .data   (entry_line),
    .result (send_req_line)
  );

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(2)) u_request_code_mux (
    .select (request_select),
    .data   (entry_request_code),
    .result (request_code)
  );

  assign send_req_valid = request_select_valid;
  assign send_req_cqid  = entry_index(request_select);

  always_comb begin
    case (request_code)
      2'd0:    send_req_opcode = D2H_RDCURR;
      2'd1:    send_req_opcode = D2H_ITOMWR;
      2'd2:    send_req_opcode = D2H_RDOWN;
      default: send_req_opcode = D2H_DIRTYEVICT;
    endcase
  end

  // ===========================================================================
  // D2H Data selection
  // ===========================================================================

  // Forwards go first, then pulls from a rotating start
  logic [ENTRIES-1:0] forward_grant;
  logic [ENTRIES-1:0] pull_grant;
  logic               any_forward;
  logic               any_pull;
  logic [INDEX_W-1:0] pull_start;
  logic [ENTRIES-1:0] forward_select;
  logic [ENTRIES-1:0] pull_select;
  logic               data_select_valid;
  logic               data_select_forward;

  cab_pick_first #(.WIDTH(ENTRIES)) u_forward_pick (
    .request (entry_forward_ready),
    .grant   (forward_grant),
    .any     (any_forward)
  );

  cab_pick #(.WIDTH(ENTRIES), .ROTATE(1'b1)) u_pull_pick (
    .request (entry_pull_ready),
    .start   (pull_start),
    .grant   (pull_grant),
    .any     (any_pull)
  );

  assign data_grant     = any_forward ? forward_grant : pull_grant;
  assign send_data_pick = send_data_credit && (any_forward || any_pull);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select_valid   <= 1'b0;
      data_select_forward <= 1'b0;
      forward_select      <= '0;
      pull_select         <= '0;
      pull_start          <= '0;
    end else begin
      data_select_valid   <= send_data_pick;
      data_select_forward <= any_forward;
      forward_select      <= (send_data_credit && any_forward) ? forward_grant : '0;
      pull_select         <= (send_data_credit && !any_forward) ? pull_grant : '0;
      if (send_data_valid && !send_data_forward) begin
        pull_start <= INDEX_W'(send_data_cqid) + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Selected entry's slot, UQID, Poison and Bogus
  // ---------------------------------------------------------------------------
  // The two select words pick the forward's or the pull's UQID, so no
  // broadcast of the message kind reaches every entry.
  logic [ENTRIES-1:0]                       data_select;
  logic [ENTRIES-1:0][MB_SLOT_W+1:0]        data_source;
  logic [MB_SLOT_W+1:0]                     data_selected;
  logic [UQID_W-1:0]                        forward_uqid;
  logic [UQID_W-1:0]                        pull_uqid;

  assign data_select = forward_select | pull_select;

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_data_source
    assign data_source[index] = {entry_taken[index], entry_poison[index], entry_slot[index]};
  end

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(MB_SLOT_W + 2)) u_data_mux (
    .select (data_select),
    .data   (data_source),
    .result (data_selected)
  );

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(UQID_W)) u_forward_uqid_mux (
    .select (forward_select),
    .data   (entry_snoop_uqid),
    .result (forward_uqid)
  );

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(UQID_W)) u_pull_uqid_mux (
    .select (pull_select),
    .data   (entry_pull_uqid),
    .result (pull_uqid)
  );

  // A pull of a line that a snoop took is answered with Bogus data
  assign send_data_valid   = data_select_valid;
  assign send_data_forward = data_select_forward;
  assign send_data_cqid    = entry_index(data_select);
  assign send_data_slot    = data_selected[MB_SLOT_W-1:0];
  assign send_data_uqid    = forward_uqid | pull_uqid;
  assign send_data_poison  = data_selected[MB_SLOT_W];
  assign send_data_bogus   = data_selected[MB_SLOT_W+1] && !data_select_forward;

  // ===========================================================================
  // Merge-buffer slot return
  // ===========================================================================
  logic [INDEX_W-1:0]   release_start;
  logic [ENTRIES-1:0]   release_select;
  logic                 release_select_valid;
  logic [MB_SLOT_W-1:0] release_slot;
  logic                 any_release;

  cab_pick #(.WIDTH(ENTRIES), .ROTATE(1'b1)) u_release_pick (
    .request (entry_slot_release),
    .start   (release_start),
    .grant   (release_grant),
    .any     (any_release)
  );

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(MB_SLOT_W)) u_release_mux (
    .select (release_select),
    .data   (entry_slot),
    .result (release_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_select_valid <= 1'b0;
      release_select       <= '0;
      release_start        <= '0;
      mb_free_valid        <= 1'b0;
    end else begin
      release_select_valid <= any_release;
      release_select       <= release_grant;
      if (release_select_valid) begin
        release_start <= INDEX_W'(entry_index(release_select)) + 1'b1;
      end
      mb_free_valid <= release_select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_select_valid) begin
      mb_free_slot <= release_slot;
    end
  end

  // ===========================================================================
  // Snoop stages S1 to S3
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Replay of deferred snoops, one at a time
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] replay_grant;
  logic               any_replay;
  logic [ENTRIES-1:0] replay_select;
  logic               replay_active;

  cab_pick_first #(.WIDTH(ENTRIES)) u_replay_pick (
    .request (entry_replay_ready),
    .grant   (replay_grant),
    .any     (any_replay)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready  <= 1'b0;
      replay_active <= 1'b0;
      replay_select <= '0;
    end else begin
      if (!replay_ready && !replay_active && any_replay) begin
        replay_ready  <= 1'b1;
        replay_select <= replay_grant;
      end else if (replay_take) begin
        replay_ready  <= 1'b0;
        replay_active <= 1'b1;
      end else if (s3_done && s3_replay) begin
        replay_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S1 search result and the S2 and S3 match words
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_match <= '0;
      s3_match <= '0;
    end else begin
      if (snoop_search) begin
        s2_match <= entry_snoop_hit & ~entry_retire;
      end else if (replay_take) begin
        s2_match <= replay_select;
      end else if (s2_advance) begin
        s2_match <= '0;
      end else begin
        s2_match <= s2_match & ~entry_retire;
      end

      if (s2_advance) begin
        s3_match <= s2_match & ~entry_retire;
      end else if (s3_done) begin
        s3_match <= '0;
      end else begin
        s3_match <= s3_match & ~entry_retire;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state for S3, read through the S2 selection
  // ---------------------------------------------------------------------------
  // The selection reads each entry's state after this cycle's data events,
  // so S3 decides on the state at the start of its own cycle. When S3 has
  // waited, it reads its own entry again through the same selection.
  logic [ENTRIES-1:0] snapshot_select;
  logic [SNAP_W-1:0]  snapshot;

  assign snapshot_select = s3_refresh ? s3_match : s2_match;

  cab_onehot_mux #(.COUNT(ENTRIES), .WIDTH(SNAP_W)) u_snapshot_mux (
    .select (snapshot_select),
    .data   (entry_snapshot),
    .result (snapshot)
  );

  assign snap_relevant        = snapshot[SNAP_W-1];
  assign snap_modified        = snapshot[SNAP_W-2];
  assign snap_owned           = snapshot[SNAP_W-3];
  assign snap_granted_m       = snapshot[SNAP_W-4];
  assign snap_forward_pending = snapshot[SNAP_W-5];
  assign snap_current         = snapshot[SNAP_W-6];
  assign snap_uqid            = snapshot[UQID_W-1:0];

  // A GO or GO_WritePull on the entry in the cycle that its state was read
  // is missing from that state, so S3 waits and reads it again. So does any
  // host event on the S3 entry in the decision cycle. Both compare the CQID
  // with the stage's index rather than decode it across the array.
  logic [CQID_W-1:0] s2_index;
  logic [CQID_W-1:0] s3_index;
  logic [CQID_W-1:0] snapshot_index;
  logic              s2_any;
  logic              s3_any;
  logic              snapshot_any;
  logic              s3_stale;

  assign s2_index       = entry_index(s2_match);
  assign s2_any         = |s2_match;
  assign snapshot_index = s3_refresh ? s3_index : s2_index;
  assign snapshot_any   = s3_refresh ? s3_any : s2_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_index <= '0;
      s3_any   <= 1'b0;
      s3_stale <= 1'b0;
    end else begin
      if (s2_advance) begin
        s3_index <= s2_index;
        s3_any   <= s2_any;
      end
      if (s2_advance || s3_refresh) begin
        s3_stale <= snapshot_any && rsp_event && (rsp_go_owned || rsp_pull) && (rsp_cqid == snapshot_index);
      end
    end
  end

  assign s3_event = s3_any && (s3_stale
                               || (rsp_event && (rsp_cqid == s3_index))
                               || (data_event && (data_cqid == s3_index))
                               || (data_sent && (data_sent_cqid == s3_index)));

  // ===========================================================================
  // Completions from host events
  // ===========================================================================
  assign rsp_completes      = |(entry_response_completes & rsp_target);
  assign rsp_complete_error = |(entry_response_error & rsp_target);
  assign data_completes     = |(entry_data_completes & data_target);

  // ===========================================================================
  // Status
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_empty <= 1'b0;
      tracker_quiet <= 1'b0;
    end else begin
      tracker_empty <= !(|entry_valid) && !(|entry_slot_release) && (r3_count == 2'd0) && !r5_valid
                       && copy_idle && !desc_write;
      tracker_quiet <= !(|entry_host_busy) && !request_select_valid && !data_select_valid
                       && !replay_ready && !replay_active;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  logic [ENTRIES-1:0] request_hit_live;
  logic [ENTRIES-1:0] snoop_hit_live;

  assign request_hit_live = entry_request_hit & ~entry_retire;
  assign snoop_hit_live   = entry_snoop_hit & ~entry_retire;

  // At most one valid entry holds a line
  assert property (@(posedge clk) disable iff (!rst_n)
    (r3_count == 2'd0) || ((request_hit_live & (request_hit_live - 1'b1)) == '0))
    else $error("two valid entries hold the requested line");
  assert property (@(posedge clk) disable iff (!rst_n)
    !snoop_search || ((snoop_hit_live & (snoop_hit_live - 1'b1)) == '0))
    else $error("two valid entries hold the snooped line");
  assert property (@(posedge clk) disable iff (!rst_n)
    !r5_allocate || !(|(entry_valid & allocate_grant)))
    else $error("allocation of a valid entry");
  assert property (@(posedge clk) disable iff (!rst_n)
    !r5_allocate || !line_held(entry_valid, entry_line, r5_line))
    else $error("allocation of a line that a valid entry holds");

  // A line is written only at allocation, and an entry is free for three
  // cycles before it, so an entry that S2 and S3 find valid in every cycle
  // still holds the line that S1 matched when S3 decides.
  assert property (@(posedge clk) disable iff (!rst_n)
    ((s2_match | s3_match) & ~entry_valid) == '0)
    else $error("snoop stage names an entry that no longer holds its line");

  // Host messages name valid entries only
  assert property (@(posedge clk) disable iff (!rst_n)
    !rsp_event || (|(rsp_target & entry_valid)))
    else $error("H2D Rsp for a free CQID");
  assert property (@(posedge clk) disable iff (!rst_n)
    !data_event || (|(data_target & entry_valid)))
    else $error("H2D Data for a free CQID");

  // Pipeline words name valid entries
  assert property (@(posedge clk) disable iff (!rst_n)
    !data_sent || (|(sent_target & entry_valid)))
    else $error("D2H Data sent for a free CQID");
  assert property (@(posedge clk) disable iff (!rst_n)
    !copy_read || (|(copy_read_target & entry_valid)))
    else $error("copy read for a free CQID");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(copy_push && copy_off))
    else $error("merge-buffer copy pushed while COPY_OFF is set");
  assert property (@(posedge clk) disable iff (!rst_n)
    (s2_match & (s2_match - 1'b1)) == '0 && (s3_match & (s3_match - 1'b1)) == '0)
    else $error("snoop stage names two entries");

endmodule
