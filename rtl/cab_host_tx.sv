// ============================================================================
// cab_host_tx.sv : D2H Req and Data, credits and merge-buffer copies
// ============================================================================

module cab_host_tx
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // CXL.cache D2H Req and Data
  // ---------------------------------------------------------------------------
  output logic                  d2h_req_valid,
  output logic [4:0]            d2h_req_opcode,
  output logic [6:0]            d2h_req_cqid,
  output logic [51:6]           d2h_req_addr,
  input  logic                  d2h_req_crd_rtn,

  output logic                  d2h_data_valid,
  output logic [11:0]           d2h_data_uqid,
  output logic                  d2h_data_bogus,
  output logic                  d2h_data_poison,
  output logic [511:0]          d2h_data_data,
  input  logic                  d2h_data_crd_rtn,

  // ---------------------------------------------------------------------------
  // Tracker selections
  // ---------------------------------------------------------------------------
  output logic                  send_req_credit,
  input  logic                  send_req_pick,
  input  logic                  send_req_valid,
  input  logic [4:0]            send_req_opcode,
  input  logic [CQID_W-1:0]     send_req_cqid,
  input  logic [LINE_W-1:0]     send_req_line,
  output logic                  send_data_credit,
  input  logic                  send_data_pick,
  input  logic                  send_data_valid,
  input  logic [CQID_W-1:0]     send_data_cqid,
  input  logic [MB_SLOT_W-1:0]  send_data_slot,
  input  logic [UQID_W-1:0]     send_data_uqid,
  input  logic                  send_data_poison,
  input  logic                  send_data_bogus,
  input  logic                  send_data_forward,
  output logic                  data_sent,
  output logic [CQID_W-1:0]     data_sent_cqid,
  output logic                  data_sent_forward,

  // ---------------------------------------------------------------------------
  // Merge-buffer copies
  // ---------------------------------------------------------------------------
  input  logic                  copy_push,
  output logic                  copy_ready,
  input  logic [CQID_W-1:0]     copy_cqid,
  input  logic [MB_SLOT_W-1:0]  copy_mb_slot,
  input  logic [ROB_SLOT_W-1:0] copy_rob_slot,
  input  logic [ID_W-1:0]       copy_id,
  input  logic                  copy_poison,
  output logic                  copy_read,
  output logic [CQID_W-1:0]     copy_read_cqid,
  output logic                  copy_idle,
  input  logic                  rob_busy_later,
  output logic                  copy_write,
  output logic [ROB_SLOT_W-1:0] copy_write_slot,
  output logic [ID_W-1:0]       copy_write_id,
  output logic                  copy_write_error,

  // ---------------------------------------------------------------------------
  // Merge-buffer read port
  // ---------------------------------------------------------------------------
  output logic                  mb_read,
  output logic [MB_SLOT_W-1:0]  mb_read_slot,
  input  logic [DATA_W-1:0]     mb_read_data,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  input  logic                  tracker_quiet,
  input  logic                  snoop_quiet,
  input  logic                  rx_quiet,
  output logic                  host_quiet
);

  localparam int COPY_DEPTH = 4;
  localparam int COPY_W     = $clog2(COPY_DEPTH + 1);

  // This unit has no clock gate: its only wide register is a port register
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan_enable = test_scan_en;

  // ===========================================================================
  // D2H Req
  // ===========================================================================
  cab_credit_counter u_req_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (d2h_req_crd_rtn),
    .spend         (send_req_pick),
    .available     (send_req_credit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_req_valid <= 1'b0;
    end else begin
      d2h_req_valid <= send_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_req_valid) begin
      d2h_req_opcode <= send_req_opcode;
      d2h_req_cqid   <= send_req_cqid;
      d2h_req_addr   <= send_req_line;
    end
  end

  // ===========================================================================
  // D2H Data
  // ===========================================================================
  cab_credit_counter u_data_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (d2h_data_crd_rtn),
    .spend         (send_data_pick),
    .available     (send_data_credit)
  );

  typedef struct packed {
    logic [CQID_W-1:0] cqid;
    logic [UQID_W-1:0] uqid;
    logic              poison;
    logic              bogus;
    logic              forward;
  } data_message_t;

  // ---------------------------------------------------------------------------
  // Read address stage, macro read, data stage
  // ---------------------------------------------------------------------------
  data_message_t        read_message;
  logic [MB_SLOT_W-1:0] read_slot;
  data_message_t        wait_message;
  data_message_t        port_message;
  logic                 read_stage_valid;
  logic                 wait_stage_valid;
  logic                 port_stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      wait_stage_valid <= 1'b0;
      port_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= send_data_valid;
      wait_stage_valid <= read_stage_valid;
      port_stage_valid <= wait_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data_valid) begin
      read_message <= '{cqid: send_data_cqid, uqid: send_data_uqid, poison: send_data_poison,
                        bogus: send_data_bogus, forward: send_data_forward};
      read_slot    <= send_data_slot;
    end
    if (read_stage_valid) begin
      wait_message <= read_message;
    end
    if (wait_stage_valid) begin
      port_message <= wait_message;
    end
  end

  // The line is in the lanes' read register in the port stage
  assign data_sent         = port_stage_valid;
  assign data_sent_cqid    = port_message.cqid;
  assign data_sent_forward = port_message.forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_data_valid <= 1'b0;
    end else begin
      d2h_data_valid <= port_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_stage_valid) begin
      d2h_data_uqid   <= port_message.uqid;
      d2h_data_bogus  <= port_message.bogus;
      d2h_data_poison <= port_message.poison;
      d2h_data_data   <= mb_read_data;
    end
  end

  // ===========================================================================
  // Merge-buffer copies
  // ===========================================================================
  typedef struct packed {
    logic [CQID_W-1:0]     cqid;
    logic [MB_SLOT_W-1:0]  mb_slot;
    logic [ROB_SLOT_W-1:0] rob_slot;
    logic [ID_W-1:0]       id;
    logic                  poison;
  } copy_t;

  copy_t [COPY_DEPTH-1:0] copy_queue;
  copy_t                  copy_incoming;
  logic  [COPY_W-1:0]     copy_count;
  logic  [COPY_W-1:0]     copy_place;
  logic                   copy_go;

  // A copy reads the merge buffer only when D2H Data leaves the port free
  // and the ROB write port will be free when its line arrives.
  assign copy_go        = (copy_count != '0) && !read_stage_valid && !rob_busy_later;
  assign copy_ready     = copy_count != COPY_W'(COPY_DEPTH);
  assign copy_incoming  = '{cqid: copy_cqid, mb_slot: copy_mb_slot, rob_slot: copy_rob_slot,
                            id: copy_id, poison: copy_poison};
  assign copy_place     = copy_go ? copy_count - 1'b1 : copy_count;
  assign copy_read      = copy_go;
  assign copy_read_cqid = copy_queue[0].cqid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_count <= '0;
    end else begin
      copy_count <= copy_count + COPY_W'(copy_push) - COPY_W'(copy_go);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < COPY_DEPTH; place++) begin
      if (copy_push && (copy_place == COPY_W'(place))) begin
        copy_queue[place] <= copy_incoming;
      end else if (copy_go && (place < COPY_DEPTH - 1)) begin
        copy_queue[place] <= copy_queue[(place + 1) % COPY_DEPTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy line on its way to the ROB
  // ---------------------------------------------------------------------------
  logic                  copy_wait_valid;
  logic [ROB_SLOT_W-1:0] copy_wait_slot;
  logic [ID_W-1:0]       copy_wait_id;
  logic                  copy_wait_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wait_valid <= 1'b0;
      copy_write      <= 1'b0;
    end else begin
      copy_wait_valid <= copy_go;
      copy_write      <= copy_wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_go) begin
      copy_wait_slot  <= copy_queue[0].rob_slot;
      copy_wait_id    <= copy_queue[0].id;
      copy_wait_error <= copy_queue[0].poison;
    end
    if (copy_wait_valid) begin
      copy_write_slot  <= copy_wait_slot;
      copy_write_id    <= copy_wait_id;
      copy_write_error <= copy_wait_error;
    end
  end

  // ===========================================================================
  // Merge-buffer read port
  // ===========================================================================
  assign mb_read      = read_stage_valid || copy_go;
  assign mb_read_slot = read_stage_valid ? read_slot : copy_queue[0].mb_slot;

  // ===========================================================================
  // Status
  // ===========================================================================
  assign copy_idle = (copy_count == '0) && !copy_wait_valid && !copy_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_quiet <= 1'b0;
    end else begin
      host_quiet <= tracker_quiet && snoop_quiet && rx_quiet && !d2h_req_valid && !read_stage_valid
                    && !wait_stage_valid && !port_stage_valid && !d2h_data_valid;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) !copy_push || copy_ready)
    else $error("copy queue overflow");

endmodule
