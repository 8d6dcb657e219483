// ============================================================================
// cab_host_rx.sv : H2D Rsp and Data pipelines and descriptors
// ============================================================================

module cab_host_rx
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  input  bist_cmd_t             bist_cmd,
  output logic [1:0]            bist_fail,
  input  logic [1:0]            bist_inject,

  // ---------------------------------------------------------------------------
  // CXL.cache H2D Rsp and Data
  // ---------------------------------------------------------------------------
  input  logic                  h2d_rsp_valid,
  input  logic [3:0]            h2d_rsp_opcode,
  input  logic [11:0]           h2d_rsp_rspdata,
  input  logic [6:0]            h2d_rsp_cqid,
  output logic                  h2d_rsp_crd_rtn,

  input  logic                  h2d_data_valid,
  input  logic [6:0]            h2d_data_cqid,
  input  logic                  h2d_data_goerr,
  input  logic                  h2d_data_poison,
  input  logic [511:0]          h2d_data_data,
  output logic                  h2d_data_crd_rtn,

  // ---------------------------------------------------------------------------
  // Descriptor write from the allocate stage
  // ---------------------------------------------------------------------------
  input  logic                  desc_write,
  input  logic [CQID_W-1:0]     desc_write_cqid,
  input  logic [MEM_W-1:0]      desc_write_word,

  // ---------------------------------------------------------------------------
  // Tracker events
  // ---------------------------------------------------------------------------
  output logic                  rsp_event,
  output logic [CQID_W-1:0]     rsp_cqid,
  output logic                  rsp_go_owned,
  output logic                  rsp_go_modified,
  output logic                  rsp_go_error,
  output logic                  rsp_pull,
  output logic                  rsp_pull_error,
  output logic [UQID_W-1:0]     rsp_uqid,
  input  logic                  rsp_completes,
  input  logic                  rsp_complete_error,
  output logic                  data_event,
  output logic [CQID_W-1:0]     data_cqid,
  output logic                  data_goerr,
  output logic                  data_poison,
  input  logic                  data_completes,

  // ---------------------------------------------------------------------------
  // Completions to the AXI side
  // ---------------------------------------------------------------------------
  output logic                  rd_done_valid,
  output logic [ROB_SLOT_W-1:0] rd_done_slot,
  output logic [ID_W-1:0]       rd_done_id,
  output logic                  rd_done_error,
  output logic                  wr_done0_valid,
  output logic [BURST_W-1:0]    wr_done0_burst,
  output logic                  wr_done0_error,
  output logic                  wr_done1_valid,
  output logic [BURST_W-1:0]    wr_done1_burst,
  output logic                  wr_done1_error,

  // ---------------------------------------------------------------------------
  // Data lanes
  // ---------------------------------------------------------------------------
  output logic                  mb_host_write_next,
  output logic                  mb_host_write,
  output logic [MB_SLOT_W-1:0]  mb_host_slot,
  output logic [DATA_W-1:0]     mb_host_data,
  output logic [STRB_W-1:0]     mb_host_bytes,
  output logic                  mask_read,
  output logic [MB_SLOT_W-1:0]  mask_read_slot,
  input  logic [STRB_W-1:0]     mask_read_data,
  output logic                  rob_write,
  output logic [ROB_SLOT_W-1:0] rob_write_slot,
  output logic [DATA_W-1:0]     rob_write_data,

  // ---------------------------------------------------------------------------
  // Merge-buffer copies
  // ---------------------------------------------------------------------------
  output logic                  rob_busy_later,
  input  logic                  copy_write,
  input  logic [ROB_SLOT_W-1:0] copy_write_slot,
  input  logic [ID_W-1:0]       copy_write_id,
  input  logic                  copy_write_error,
  input  logic [DATA_W-1:0]     mb_read_data,

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------
  output logic                  event_go_error,
  output logic                  event_poison,
  output logic                  rx_quiet
);

  typedef struct packed {
    logic [ID_W-1:0]       id;
    logic [BURST_W-1:0]    burst;
    logic [ROB_SLOT_W-1:0] slot;
    logic [1:0]            kind;
  } descriptor_t;

  localparam int DESC_W = $bits(descriptor_t);

  // ===========================================================================
  // Descriptor copies
  // ===========================================================================
  logic [MEM_W-1:0] rsp_desc_word;
  logic [MEM_W-1:0] data_desc_word;
  logic             p0_valid;
  logic [6:0]       p0_cqid;
  logic             d0_valid;
  logic [6:0]       d0_cqid;

  cab_sram u_desc_data_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject[0]),
    .bist_fail    (bist_fail[0]),
    .read         (d0_valid),
    .read_addr    (d0_cqid),
    .read_data    (data_desc_word),
    .write        (desc_write),
    .write_addr   (desc_write_cqid),
    .write_data   (desc_write_word),
    .write_mask   ({MEM_W{1'b1}})
  );

  cab_sram u_desc_rsp_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject[1]),
    .bist_fail    (bist_fail[1]),
    .read         (p0_valid),
    .read_addr    (p0_cqid),
    .read_data    (rsp_desc_word),
    .write        (desc_write),
    .write_addr   (desc_write_cqid),
    .write_data   (desc_write_word),
    .write_mask   ({MEM_W{1'b1}})
  );

  // Bits above the descriptor fields are written as 0 and never read. The
  // H2D Rsp copy holds the whole word but uses only kind and burst.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MEM_W-DESC_W-1:0]      unused_desc_bits;
  logic [ID_W+ROB_SLOT_W-1:0]   unused_rsp_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_desc_bits  = rsp_desc_word[MEM_W-1:DESC_W] | data_desc_word[MEM_W-1:DESC_W];
  assign unused_rsp_fields = {rsp_desc_word[DESC_W-1 -: ID_W], rsp_desc_word[ROB_SLOT_W+1:2]};

  // ===========================================================================
  // H2D Rsp pipeline
  // ===========================================================================
  logic [3:0]        p0_opcode;
  logic [11:0]       p0_rspdata;
  logic              p1_valid;
  logic [6:0]        p1_cqid;
  logic [UQID_W-1:0] p1_uqid;
  logic              p1_go_owned;
  logic              p1_go_modified;
  logic              p1_go_error;
  logic              p1_pull;
  logic              p1_pull_error;
  logic [3:0]        p0_state;

  // ---------------------------------------------------------------------------
  // P0 port register, descriptor read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= h2d_rsp_valid;
    end
  end

  // Loaded every cycle, so that the pin's valid drives no enable: through
  // the enable mux it left the fast-corner hold on these fields unrepairable.
  always_ff @(posedge clk) begin
    p0_opcode  <= h2d_rsp_opcode;
    p0_rspdata <= h2d_rsp_rspdata;
    p0_cqid    <= h2d_rsp_cqid;
  end

  // ---------------------------------------------------------------------------
  // P1 opcode decode while the descriptor is read
  // ---------------------------------------------------------------------------
  // WritePull and GO_WritePull_Drop are taken as GO_WritePull. A GO in any
  // state but E or M refuses the line.
  assign p0_state = p0_rspdata[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid) begin
      p1_cqid        <= p0_cqid;
      p1_uqid        <= p0_rspdata;
      p1_go_owned    <= (p0_opcode == H2D_GO) && ((p0_state == GO_STATE_E) || (p0_state == GO_STATE_M));
      p1_go_modified <= p0_state == GO_STATE_M;
      p1_go_error    <= (p0_opcode == H2D_GO) && (p0_state != GO_STATE_E) && (p0_state != GO_STATE_M);
      p1_pull        <= (p0_opcode == H2D_GO_WRITEPULL) || (p0_opcode == H2D_GO_WRITEPULL_DROP)
                        || (p0_opcode == H2D_WRITEPULL) || (p0_opcode == H2D_GO_ERR_WRITEPULL);
      p1_pull_error  <= p0_opcode == H2D_GO_ERR_WRITEPULL;
    end
  end

  // ---------------------------------------------------------------------------
  // P2 event to the tracker
  // ---------------------------------------------------------------------------
  logic              p2_valid;
  logic [6:0]        p2_cqid;
  logic [UQID_W-1:0] p2_uqid;
  logic              p2_go_owned;
  logic              p2_go_modified;
  logic              p2_go_error;
  logic              p2_pull;
  logic              p2_pull_error;
  logic [1:0]        p2_kind;
  logic [BURST_W-1:0] p2_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_cqid        <= p1_cqid;
      p2_uqid        <= p1_uqid;
      p2_go_owned    <= p1_go_owned;
      p2_go_modified <= p1_go_modified;
      p2_go_error    <= p1_go_error;
      p2_pull        <= p1_pull;
      p2_pull_error  <= p1_pull_error;
    end
  end

  assign p2_kind  = rsp_desc_word[1:0];
  assign p2_burst = rsp_desc_word[ROB_SLOT_W+2 +: BURST_W];

  assign rsp_event       = p2_valid;
  assign rsp_cqid        = p2_cqid;
  assign rsp_go_owned    = p2_go_owned;
  assign rsp_go_modified = p2_go_modified;
  assign rsp_go_error    = p2_go_error;
  assign rsp_pull        = p2_pull;
  assign rsp_pull_error  = p2_pull_error;
  assign rsp_uqid        = p2_uqid;

  // ---------------------------------------------------------------------------
  // Write completions from H2D Rsp
  // ---------------------------------------------------------------------------
  // A full-line write completes at its GO_WritePull. A partial write
  // completes here when its GO finds the data merged, or as an error at a
  // refused GO.
  logic p2_partial;
  logic p2_full;
  logic p2_refused;

  assign p2_partial = p2_kind == REQ_WRITE_PART;
  assign p2_full    = p2_kind == REQ_WRITE_FULL;
  assign p2_refused = p2_valid && p2_go_error && p2_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done0_valid <= 1'b0;
    end else begin
      wr_done0_valid <= (p2_valid && p2_pull && p2_full) || p2_refused || rsp_completes;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      wr_done0_burst <= p2_burst;
      wr_done0_error <= p2_full ? p2_pull_error : (p2_refused || rsp_complete_error);
    end
  end

  // ===========================================================================
  // H2D Data pipeline
  // ===========================================================================
  logic             d0_goerr;
  logic             d0_poison;
  logic [DATA_W-1:0] d0_data;

  // ---------------------------------------------------------------------------
  // D0 port register, descriptor read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= h2d_data_valid;
    end
  end

  // Loaded every cycle, so no enable fans out from the valid pin to the line
  always_ff @(posedge clk) begin
    d0_cqid   <= h2d_data_cqid;
    d0_goerr  <= h2d_data_goerr;
    d0_poison <= h2d_data_poison;
    d0_data   <= h2d_data_data;
  end

  // ---------------------------------------------------------------------------
  // D1 to D4 control
  // ---------------------------------------------------------------------------
  logic        d1_valid;
  logic [6:0]  d1_cqid;
  logic        d1_goerr;
  logic        d1_poison;
  logic        d2_valid;
  logic [6:0]  d2_cqid;
  logic        d2_goerr;
  logic        d2_poison;
  descriptor_t d2_desc;
  logic        d3_valid;
  logic [6:0]  d3_cqid;
  logic        d3_goerr;
  logic        d3_poison;
  descriptor_t d3_desc;
  logic        d4_valid;
  logic [6:0]  d4_cqid;
  logic        d4_goerr;
  logic        d4_poison;
  descriptor_t d4_desc;
  logic        d4_read;
  logic        d4_merge;

  assign d2_desc = data_desc_word[DESC_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else begin
      d1_valid <= d0_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d0_valid) begin
      d1_cqid   <= d0_cqid;
      d1_goerr  <= d0_goerr;
      d1_poison <= d0_poison;
    end
    if (d1_valid) begin
      d2_cqid   <= d1_cqid;
      d2_goerr  <= d1_goerr;
      d2_poison <= d1_poison;
    end
    if (d2_valid) begin
      d3_cqid   <= d2_cqid;
      d3_goerr  <= d2_goerr;
      d3_poison <= d2_poison;
      d3_desc   <= d2_desc;
    end
    if (d3_valid) begin
      d4_cqid   <= d3_cqid;
      d4_goerr  <= d3_goerr;
      d4_poison <= d3_poison;
      d4_desc   <= d3_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // D1 to D4 line registers
  // ---------------------------------------------------------------------------
  logic [DATA_W-1:0] d1_data;
  logic [DATA_W-1:0] d2_data;
  logic [DATA_W-1:0] d3_data;
  logic [DATA_W-1:0] d4_data;
  logic              d1_clk;
  logic              d2_clk;
  logic              d3_clk;
  logic              d4_clk;

  cab_clock_gate u_d1_gate (.clk(clk), .enable(d0_valid), .test_enable(test_scan_en), .gated_clk(d1_clk));
  cab_clock_gate u_d2_gate (.clk(clk), .enable(d1_valid), .test_enable(test_scan_en), .gated_clk(d2_clk));
  cab_clock_gate u_d3_gate (.clk(clk), .enable(d2_valid), .test_enable(test_scan_en), .gated_clk(d3_clk));
  cab_clock_gate u_d4_gate (.clk(clk), .enable(d3_valid), .test_enable(test_scan_en), .gated_clk(d4_clk));

  always_ff @(posedge d1_clk) begin
    d1_data <= d0_data;
  end

  always_ff @(posedge d2_clk) begin
    d2_data <= d1_data;
  end

  always_ff @(posedge d3_clk) begin
    d3_data <= d2_data;
  end

  always_ff @(posedge d4_clk) begin
    d4_data <= d3_data;
  end

  // ---------------------------------------------------------------------------
  // D2 mask read, D3 merge notice, D4 memory write and event
  // ---------------------------------------------------------------------------
  // Data marked GO-Err is never merged. Data of a dropped RdOwn is merged
  // like any other, which is harmless because the reissued RdOwn rewrites
  // the same bytes before the line can be read.
  logic d2_merge;
  logic d3_merge;

  assign d2_merge = d2_valid && (d2_desc.kind == REQ_WRITE_PART) && !d2_goerr;
  assign d3_merge = d3_valid && (d3_desc.kind == REQ_WRITE_PART) && !d3_goerr;
  assign d4_merge = d4_valid && (d4_desc.kind == REQ_WRITE_PART) && !d4_goerr;
  assign d4_read  = d4_desc.kind == REQ_READ;

  assign mask_read      = d2_merge;
  assign mask_read_slot = d2_desc.slot[MB_SLOT_W-1:0];
  assign rob_busy_later = d2_valid && (d2_desc.kind == REQ_READ);

  assign mb_host_write_next = d3_merge;
  assign mb_host_write      = d4_merge;
  assign mb_host_slot       = d4_desc.slot[MB_SLOT_W-1:0];
  assign mb_host_data       = d4_data;
  assign mb_host_bytes      = ~mask_read_data;

  assign data_event  = d4_valid;
  assign data_cqid   = d4_cqid;
  assign data_goerr  = d4_goerr;
  assign data_poison = d4_poison;

  // ---------------------------------------------------------------------------
  // ROB write: host data first, a copy only where it left room
  // ---------------------------------------------------------------------------
  logic host_rob_write;

  assign host_rob_write = d4_valid && d4_read;

  assign rob_write      = host_rob_write || copy_write;
  assign rob_write_slot = host_rob_write ? d4_desc.slot : copy_write_slot;
  assign rob_write_data = host_rob_write ? d4_data : mb_read_data;

  assign rd_done_valid = rob_write;
  assign rd_done_slot  = rob_write_slot;
  assign rd_done_id    = host_rob_write ? d4_desc.id : copy_write_id;
  assign rd_done_error = host_rob_write ? (d4_goerr || d4_poison) : copy_write_error;

  // ---------------------------------------------------------------------------
  // Write completions from H2D Data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done1_valid <= 1'b0;
    end else begin
      wr_done1_valid <= data_completes;
    end
  end

  always_ff @(posedge clk) begin
    if (d4_valid) begin
      wr_done1_burst <= d4_desc.burst;
      wr_done1_error <= d4_poison || d4_goerr;
    end
  end

  // ===========================================================================
  // Error events
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_go_error <= 1'b0;
      event_poison   <= 1'b0;
    end else begin
      event_go_error <= p2_refused || (p2_valid && p2_pull_error) || (d4_valid && d4_goerr);
      event_poison   <= d4_valid && d4_poison;
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================
  logic rsp_credits_quiet;
  logic data_credits_quiet;

  // H2D Rsp and Data buffers are free again once the port register has them
  cab_credit_return #(
    .CREDITS (H2D_RSP_CREDITS),
    .DELAY   (CREDIT_DELAY)
  ) u_rsp_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrive        (h2d_rsp_valid),
    .consume       (p0_valid),
    .credit_return (h2d_rsp_crd_rtn),
    .quiet         (rsp_credits_quiet)
  );

  cab_credit_return #(
    .CREDITS (H2D_DATA_CREDITS),
    .DELAY   (CREDIT_DELAY)
  ) u_data_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrive        (h2d_data_valid),
    .consume       (d0_valid),
    .credit_return (h2d_data_crd_rtn),
    .quiet         (data_credits_quiet)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_quiet <= 1'b0;
    end else begin
      rx_quiet <= rsp_credits_quiet && data_credits_quiet;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) !(host_rob_write && copy_write))
    else $error("copy and host data on the ROB write port together");
  assert property (@(posedge clk) disable iff (!rst_n) !(p2_valid && (p2_go_owned || p2_go_error) && (p2_kind != REQ_WRITE_PART)))
    else $error("GO for a request that takes none");
  assert property (@(posedge clk) disable iff (!rst_n) !(d4_valid && (d4_desc.kind == REQ_WRITE_FULL)))
    else $error("H2D Data for an ItoMWr");

endmodule
