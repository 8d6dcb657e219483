// ============================================================================
// cab_tracker_entry.sv : one tracker entry, its line and state
// ============================================================================

module cab_tracker_entry
  import cab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_scan_en,

  // ---------------------------------------------------------------------------
  // Searches
  // ---------------------------------------------------------------------------
  input  logic [LINE_W-1:0]    request_line,
  input  logic [LINE_W-1:0]    snoop_line,
  output logic                 request_hit,
  output logic                 snoop_hit,

  // ---------------------------------------------------------------------------
  // Allocation and transmit events
  // ---------------------------------------------------------------------------
  input  logic                 allocate,
  input  logic [1:0]           allocate_kind,
  input  logic [LINE_W-1:0]    allocate_line,
  input  logic [MB_SLOT_W-1:0] allocate_slot,
  input  logic                 request_sent,
  input  logic                 data_picked,
  input  logic                 data_sent,
  input  logic                 data_sent_forward,
  input  logic                 copy_add,
  input  logic                 copy_done,
  input  logic                 slot_returned,

  // ---------------------------------------------------------------------------
  // Host events
  // ---------------------------------------------------------------------------
  input  logic                 response,
  input  logic                 response_go_owned,
  input  logic                 response_go_modified,
  input  logic                 response_go_error,
  input  logic                 response_pull,
  input  logic                 response_pull_error,
  input  logic [UQID_W-1:0]    response_uqid,
  input  logic                 host_data,
  input  logic                 host_data_goerr,
  input  logic                 host_data_poison,
  output logic                 response_completes,
  output logic                 response_complete_error,
  output logic                 host_data_completes,

  // ---------------------------------------------------------------------------
  // Snoop decision
  // ---------------------------------------------------------------------------
  input  logic                 decision,
  input  logic                 decision_take_owned,
  input  logic                 decision_take_modified,
  input  logic                 decision_forward,
  input  logic                 decision_defer,
  input  logic                 decision_replay,
  input  logic                 decision_current,
  input  logic [UQID_W-1:0]    decision_uqid,

  // ---------------------------------------------------------------------------
  // State for the pickers and selections
  // ---------------------------------------------------------------------------
  output logic                 valid,
  output logic                 free,
  output logic                 retire,
  output logic                 send_request,
  output logic                 forward_ready,
  output logic                 pull_ready,
  output logic                 replay_ready,
  output logic                 slot_release,
  output logic                 copyable,
  output logic                 host_busy,
  output logic [LINE_W-1:0]    line,
  output logic [1:0]           request_code,
  output logic [MB_SLOT_W-1:0] slot,
  output logic [UQID_W-1:0]    pull_uqid,
  output logic [UQID_W-1:0]    snoop_uqid,
  output logic                 poison,
  output logic                 taken,

  // ---------------------------------------------------------------------------
  // State after this cycle's data events, read by the snoop decision
  // ---------------------------------------------------------------------------
  output logic                 snap_relevant,
  output logic                 snap_modified,
  output logic                 snap_owned,
  output logic                 snap_granted_m,
  output logic                 snap_forward_pending,
  output logic                 snap_current
);

  // ---------------------------------------------------------------------------
  // Fields written at allocation
  // ---------------------------------------------------------------------------
  logic       allocate_clk;
  logic [1:0] kind;

  cab_clock_gate u_allocate_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (test_scan_en),
    .gated_clk   (allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    line <= allocate_line;
    kind <= allocate_kind;
    slot <= allocate_slot;
  end

  // ---------------------------------------------------------------------------
  // State flags
  // ---------------------------------------------------------------------------
  logic       req_pending;
  logic       data_owed;
  logic       owned;
  logic       granted_m;
  logic       merged;
  logic       evict_sent;
  logic       discard;
  logic       pull_pending;
  logic       forward_pending;
  logic       flight;
  logic       pulled;
  logic       deferred;
  logic       error;
  logic       data_error;
  logic [2:0] copies;
  logic       cool_first;
  logic       cool_second;
  logic       slot_hold;

  logic read_kind;
  logic partial;
  logic modified;

  assign read_kind = kind == REQ_READ;
  assign partial   = kind == REQ_WRITE_PART;
  assign modified  = owned && merged;

  // ---------------------------------------------------------------------------
  // Host events on this entry
  // ---------------------------------------------------------------------------
  logic go_owned_event;
  logic go_error_event;
  logic pull_event;
  logic data_merge;
  logic data_fail;
  logic data_drop;
  logic pull_sent;
  logic forward_sent;

  // A GO counts only for a RdOwn, which is before the DirtyEvict
  assign go_owned_event = response && response_go_owned && partial && !evict_sent;
  assign go_error_event = response && response_go_error && partial && !evict_sent;
  assign pull_event     = response && response_pull && !read_kind;
  assign data_merge     = host_data && partial && !discard && !host_data_goerr;
  assign data_fail      = host_data && partial && !discard && host_data_goerr;
  assign data_drop      = host_data && partial && discard;
  assign pull_sent      = data_sent && !data_sent_forward;
  assign forward_sent   = data_sent && data_sent_forward;

  logic owned_host;
  logic merged_host;
  logic granted_m_host;
  logic taken_host;
  logic pulled_host;
  logic forward_pending_host;
  logic data_error_host;
  logic becomes_modified;

  assign owned_host           = owned || go_owned_event;
  assign merged_host          = merged || data_merge;
  assign granted_m_host       = go_owned_event ? response_go_modified : granted_m;
  assign taken_host           = taken && !data_drop;
  assign pulled_host          = pulled || pull_sent;
  assign forward_pending_host = forward_pending && !forward_sent;
  assign data_error_host      = data_error || data_fail;
  assign becomes_modified     = partial && !modified && owned_host && merged_host;

  // The pipeline that brings the second of GO and data counts the B
  // completion, also when the data came with GO-Err and was not merged.
  assign response_completes      = go_owned_event && (merged_host || data_error_host);
  assign response_complete_error = poison || (data_merge && host_data_poison) || data_error_host;
  assign host_data_completes     = (data_merge || data_fail) && owned;

  // ---------------------------------------------------------------------------
  // Snoop decision on this entry
  // ---------------------------------------------------------------------------
  logic take_owned;
  logic take_modified;
  logic set_forward;
  logic set_deferred;
  logic clear_deferred;

  assign take_owned     = decision && decision_take_owned;
  assign take_modified  = decision && decision_take_modified;
  assign set_forward    = decision && decision_forward;
  assign set_deferred   = decision && decision_defer;
  assign clear_deferred = decision && decision_replay;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid           <= 1'b0;
      req_pending     <= 1'b0;
      data_owed       <= 1'b0;
      owned           <= 1'b0;
      granted_m       <= 1'b0;
      merged          <= 1'b0;
      evict_sent      <= 1'b0;
      taken           <= 1'b0;
      discard         <= 1'b0;
      pull_pending    <= 1'b0;
      forward_pending <= 1'b0;
      flight          <= 1'b0;
      pulled          <= 1'b0;
      deferred        <= 1'b0;
      poison          <= 1'b0;
      error           <= 1'b0;
      data_error      <= 1'b0;
      copies          <= '0;
      cool_first      <= 1'b0;
      cool_second     <= 1'b0;
      slot_hold       <= 1'b0;
    end else if (allocate) begin
      valid           <= 1'b1;
      req_pending     <= 1'b1;
      data_owed       <= 1'b0;
      owned           <= 1'b0;
      granted_m       <= 1'b0;
      merged          <= 1'b0;
      evict_sent      <= 1'b0;
      taken           <= 1'b0;
      discard         <= 1'b0;
      pull_pending    <= 1'b0;
      forward_pending <= 1'b0;
      flight          <= 1'b0;
      pulled          <= 1'b0;
      deferred        <= 1'b0;
      poison          <= 1'b0;
      error           <= 1'b0;
      data_error      <= 1'b0;
      copies          <= '0;
      cool_first      <= 1'b0;
      cool_second     <= 1'b0;
      slot_hold       <= allocate_kind != REQ_READ;
    end else begin
      valid           <= valid && !retire;
      req_pending     <= (req_pending && !request_sent && !take_modified) || data_drop || becomes_modified;
      data_owed       <= (data_owed && !host_data) || (request_sent && (read_kind || (partial && !modified)));
      owned           <= owned_host && !take_owned;
      granted_m       <= granted_m_host;
      merged          <= merged_host;
      evict_sent      <= evict_sent || (request_sent && partial && modified);
      taken           <= taken_host || take_owned || take_modified;
      discard         <= (discard && !data_drop) || take_owned;
      pull_pending    <= (pull_pending && !pull_sent) || pull_event;
      forward_pending <= forward_pending_host || set_forward;
      flight          <= (flight && !data_sent) || data_picked;
      pulled          <= pulled_host;
      deferred        <= (deferred && !clear_deferred) || set_deferred;
      poison          <= data_merge ? host_data_poison : poison;
      error           <= error || go_error_event || (pull_event && response_pull_error);
      data_error      <= data_error_host;
      copies          <= copies + 3'(copy_add) - 3'(copy_done);
      cool_first      <= retire;
      cool_second     <= cool_first;
      slot_hold       <= slot_hold && !slot_returned;
    end
  end

  // ---------------------------------------------------------------------------
  // UQIDs, written only by their events
  // ---------------------------------------------------------------------------
  logic              pull_clk;
  logic              snoop_clk;
  logic              snoop_current;

  cab_clock_gate u_pull_gate (
    .clk         (clk),
    .enable      (pull_event),
    .test_enable (test_scan_en),
    .gated_clk   (pull_clk)
  );

  cab_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (set_forward || set_deferred),
    .test_enable (test_scan_en),
    .gated_clk   (snoop_clk)
  );

  always_ff @(posedge pull_clk) begin
    pull_uqid <= response_uqid;
  end

  always_ff @(posedge snoop_clk) begin
    snoop_uqid    <= decision_uqid;
    snoop_current <= decision_current;
  end

  // ---------------------------------------------------------------------------
  // Retirement
  // ---------------------------------------------------------------------------
  // An entry retires once no host message can name its CQID any more and
  // nothing still reads its merge-buffer slot. Data with GO-Err retires the
  // line only after its GO, which still names the CQID, and after a snoop
  // deferred on it has been answered.
  logic read_done;
  logic write_pulled;
  logic taken_before_evict;
  logic error_done;

  assign read_done          = read_kind && !req_pending && !data_owed;
  assign write_pulled       = !read_kind && pulled;
  assign taken_before_evict = partial && modified && taken && !evict_sent && !req_pending;
  assign error_done         = partial && (error || (data_error && owned)) && !data_owed && !req_pending
                              && !evict_sent && !deferred;

  assign retire = valid && (copies == '0) && !forward_pending && !flight
                  && (read_done || write_pulled || taken_before_evict || error_done);

  assign free = !valid && !cool_first && !cool_second && !slot_hold;

  // ---------------------------------------------------------------------------
  // Searches and selections
  // ---------------------------------------------------------------------------
  assign request_hit = valid && (line == request_line);
  assign snoop_hit   = valid && (line == snoop_line);

  assign send_request  = valid && req_pending && !deferred;
  assign forward_ready = valid && forward_pending && !flight;
  assign pull_ready    = valid && pull_pending && !flight;
  assign replay_ready  = valid && deferred && (modified || data_error);
  assign slot_release  = !valid && slot_hold;
  assign host_busy     = valid && (req_pending || forward_pending || pull_pending || flight || deferred);

  // A line is complete for a copy when it is a full-line write, or a
  // partial write that holds the only copy and has not been snooped away.
  // Once the GO_WritePull has arrived the host may hand the line on, so a
  // later read must go to the host instead.
  assign copyable = valid && !retire && (copies != 3'd7) && !error && !pull_pending && !pulled
                    && ((kind == REQ_WRITE_FULL) || (partial && modified && !taken));

  // Request codes: RdCurr, ItoMWr, RdOwn, DirtyEvict
  always_comb begin
    if (read_kind) begin
      request_code = 2'd0;
    end else if (!partial) begin
      request_code = 2'd1;
    end else if (!modified) begin
      request_code = 2'd2;
    end else begin
      request_code = 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Snoop view
  // ---------------------------------------------------------------------------
  // A GO or GO_WritePull in this cycle is left out to keep the H2D Rsp
  // event off this path. The tracker marks the snapshot stale instead, and
  // the snoop waits. A snoop behind the GO_WritePull finds the line already
  // handed back, so it answers RspIHitI and the pull data stays valid.
  assign snap_relevant        = valid && !retire && partial && !taken_host && !pull_pending && !pulled
                                && !data_error_host;
  assign snap_modified        = owned && merged_host;
  assign snap_owned           = owned;
  assign snap_granted_m       = granted_m;
  assign snap_forward_pending = forward_pending_host;
  assign snap_current         = snoop_current;

endmodule
