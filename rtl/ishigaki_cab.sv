// ============================================================================
// ishigaki_cab.sv : coherent AXI4 to CXL.cache bridge, top level
// ============================================================================

module ishigaki_cab
  import cab_pkg::*;
#(
  parameter int ENTRIES = cab_pkg::ENTRIES,
  // ID register: [31:16] block 0x1CAB, [15:8] register map 0x01, [7:0] the
  // tracker entries above 48 (the Ishigaki-CAB Interface Specification,
  // section 6). Each top sets its own.
  parameter logic [31:0] ID_VALUE = 32'h1CAB_0100
)
(
  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  // ---------------------------------------------------------------------------
  // AXI4 slave: write address
  // ---------------------------------------------------------------------------
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [5:0]           axi_awid,
  input  logic [51:0]          axi_awaddr,
  input  logic [7:0]           axi_awlen,
  input  logic [2:0]           axi_awsize,
  input  logic [1:0]           axi_awburst,
  input  logic                 axi_awlock,
  input  logic [3:0]           axi_awcache,
  input  logic [2:0]           axi_awprot,
  input  logic [3:0]           axi_awqos,

  // ---------------------------------------------------------------------------
  // AXI4 slave: write data and response
  // ---------------------------------------------------------------------------
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [511:0]         axi_wdata,
  input  logic [63:0]          axi_wstrb,
  input  logic                 axi_wlast,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [5:0]           axi_bid,
  output logic [1:0]           axi_bresp,

  // ---------------------------------------------------------------------------
  // AXI4 slave: read address and data
  // ---------------------------------------------------------------------------
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [5:0]           axi_arid,
  input  logic [51:0]          axi_araddr,
  input  logic [7:0]           axi_arlen,
  input  logic [2:0]           axi_arsize,
  input  logic [1:0]           axi_arburst,
  input  logic                 axi_arlock,
  input  logic [3:0]           axi_arcache,
  input  logic [2:0]           axi_arprot,
  input  logic [3:0]           axi_arqos,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [5:0]           axi_rid,
  output logic [511:0]         axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rlast,

  // ---------------------------------------------------------------------------
  // CXL.cache D2H Req, Rsp and Data
  // ---------------------------------------------------------------------------
  output logic                 d2h_req_valid,
  output logic [4:0]           d2h_req_opcode,
  output logic [6:0]           d2h_req_cqid,
  output logic [51:6]          d2h_req_addr,
  input  logic                 d2h_req_crd_rtn,

  output logic                 d2h_rsp_valid,
  output logic [4:0]           d2h_rsp_opcode,
  output logic [11:0]          d2h_rsp_uqid,
  input  logic                 d2h_rsp_crd_rtn,

  output logic                 d2h_data_valid,
  output logic [11:0]          d2h_data_uqid,
  output logic                 d2h_data_bogus,
  output logic                 d2h_data_poison,
  output logic [511:0]         d2h_data_data,
  input  logic                 d2h_data_crd_rtn,

  // ---------------------------------------------------------------------------
  // CXL.cache H2D Req, Rsp and Data
  // ---------------------------------------------------------------------------
  input  logic                 h2d_req_valid,
  input  logic [2:0]           h2d_req_opcode,
  input  logic [51:6]          h2d_req_addr,
  input  logic [11:0]          h2d_req_uqid,
  output logic                 h2d_req_crd_rtn,

  input  logic                 h2d_rsp_valid,
  input  logic [3:0]           h2d_rsp_opcode,
  input  logic [11:0]          h2d_rsp_rspdata,
  input  logic [6:0]           h2d_rsp_cqid,
  output logic                 h2d_rsp_crd_rtn,

  input  logic                 h2d_data_valid,
  input  logic [6:0]           h2d_data_cqid,
  input  logic                 h2d_data_goerr,
  input  logic                 h2d_data_poison,
  input  logic [511:0]         h2d_data_data,
  output logic                 h2d_data_crd_rtn,

  // ---------------------------------------------------------------------------
  // APB4 slave
  // ---------------------------------------------------------------------------
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  input  logic [2:0]           apb_pprot,
  output logic                 apb_pready,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pslverr,

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  input  logic                 test_mode,
  input  logic                 test_scan_en,
  input  logic [11:0]          test_scan_in,
  output logic [11:0]          test_scan_out,
  input  logic                 test_mbist_en,
  input  logic                 test_mbist_start,
  output logic                 test_mbist_done,
  output logic                 test_mbist_fail
);

  // ===========================================================================
  // Internal nets
  // ===========================================================================

  // Request path
  logic [BURST_W-1:0]    req_burst;
  logic [ID_W-1:0]       req_id;
  logic [1:0]            req_kind;
  logic [LINE_W-1:0]     req_line;
  logic                  req_ready;
  logic [ROB_SLOT_W-1:0] req_slot;
  logic                  req_valid;

  // Order queues
  logic [ROB_SLOT_W-1:0] ar_first_slot;
  logic [ROB_SLOT_W:0]   ar_free_slots;
  logic                  ar_push;
  logic [ID_W-1:0]       ar_push_id;
  logic [7:0]            ar_push_len;
  logic                  ar_push_unsupported;
  logic [BURST_W-1:0]    ar_word;
  logic                  ar_word_valid;
  logic                  aw_push;
  logic [ID_W-1:0]       aw_push_id;
  logic [BEAT_W:0]       aw_push_lines;
  logic                  aw_push_unsupported;
  logic [BURST_W-1:0]    aw_word;
  logic                  aw_word_valid;
  logic                  read_idle;
  logic [BURST_W-1:0]    w_drop_done_burst;
  logic                  w_drop_done_valid;
  logic                  write_idle;

  // Completions
  logic [MB_SLOT_W-1:0]  mb_free_slot;
  logic                  mb_free_valid;
  logic                  rd_done_error;
  logic [ROB_SLOT_W-1:0] rd_done_slot;
  logic                  rd_done_valid;
  logic [BURST_W-1:0]    wr_done0_burst;
  logic                  wr_done0_error;
  logic                  wr_done0_valid;
  logic [BURST_W-1:0]    wr_done1_burst;
  logic                  wr_done1_error;
  logic                  wr_done1_valid;

  // Merge buffer and ROB
  logic                  mask_read;
  logic [STRB_W-1:0]     mask_read_data;
  logic [MB_SLOT_W-1:0]  mask_read_slot;
  logic [DATA_W-1:0]     mb_axi_data;
  logic [MB_SLOT_W-1:0]  mb_axi_slot;
  logic [STRB_W-1:0]     mb_axi_strb;
  logic                  mb_axi_write;
  logic [STRB_W-1:0]     mb_host_bytes;
  logic [DATA_W-1:0]     mb_host_data;
  logic [MB_SLOT_W-1:0]  mb_host_slot;
  logic                  mb_host_write;
  logic                  mb_host_write_next;
  logic                  mb_read;
  logic [DATA_W-1:0]     mb_read_data;
  logic [MB_SLOT_W-1:0]  mb_read_slot;
  logic                  rob_busy_later;
  logic                  rob_read;
  logic [DATA_W-1:0]     rob_read_data;
  logic [ROB_SLOT_W-1:0] rob_read_slot;
  logic                  rob_write;
  logic [DATA_W-1:0]     rob_write_data;
  logic [ROB_SLOT_W-1:0] rob_write_slot;

  // Tracker and snoop unit
  logic                  replay_ready;
  logic                  replay_take;
  logic                  s2_advance;
  logic                  s3_current;
  logic                  s3_defer;
  logic                  s3_done;
  logic                  s3_event;
  logic                  s3_forward;
  logic                  s3_refresh;
  logic                  s3_replay;
  logic                  s3_take_modified;
  logic                  s3_take_owned;
  logic [UQID_W-1:0]     s3_uqid;
  logic                  snap_current;
  logic                  snap_forward_pending;
  logic                  snap_granted_m;
  logic                  snap_modified;
  logic                  snap_owned;
  logic                  snap_relevant;
  logic [UQID_W-1:0]     snap_uqid;
  logic [LINE_W-1:0]     snoop_line;
  logic                  snoop_quiet;
  logic                  snoop_search;

  // Tracker and host transmit
  logic [CQID_W-1:0]     copy_cqid;
  logic [ID_W-1:0]       copy_id;
  logic                  copy_idle;
  logic                  copy_off;
  logic [MB_SLOT_W-1:0]  copy_mb_slot;
  logic                  copy_poison;
  logic                  copy_push;
  logic                  copy_read;
  logic [CQID_W-1:0]     copy_read_cqid;
  logic                  copy_ready;
  logic [ROB_SLOT_W-1:0] copy_rob_slot;
  logic                  copy_write;
  logic                  copy_write_error;
  logic [ID_W-1:0]       copy_write_id;
  logic [ROB_SLOT_W-1:0] copy_write_slot;
  logic                  data_sent;
  logic [CQID_W-1:0]     data_sent_cqid;
  logic                  data_sent_forward;
  logic                  send_data_bogus;
  logic [CQID_W-1:0]     send_data_cqid;
  logic                  send_data_credit;
  logic                  send_data_forward;
  logic                  send_data_pick;
  logic                  send_data_poison;
  logic [MB_SLOT_W-1:0]  send_data_slot;
  logic [UQID_W-1:0]     send_data_uqid;
  logic                  send_data_valid;
  logic [CQID_W-1:0]     send_req_cqid;
  logic                  send_req_credit;
  logic [LINE_W-1:0]     send_req_line;
  logic [4:0]            send_req_opcode;
  logic                  send_req_pick;
  logic                  send_req_valid;
  logic                  tracker_quiet;

  // Tracker and host receive
  logic                  data_completes;
  logic [CQID_W-1:0]     data_cqid;
  logic                  data_event;
  logic                  data_goerr;
  logic                  data_poison;
  logic                  desc_write;
  logic [CQID_W-1:0]     desc_write_cqid;
  logic [MEM_W-1:0]      desc_write_word;
  logic                  rsp_complete_error;
  logic                  rsp_completes;
  logic [CQID_W-1:0]     rsp_cqid;
  logic                  rsp_event;
  logic                  rsp_go_error;
  logic                  rsp_go_modified;
  logic                  rsp_go_owned;
  logic                  rsp_pull;
  logic                  rsp_pull_error;
  logic [UQID_W-1:0]     rsp_uqid;

  // Status and events
  logic                  axi_empty;
  logic                  drain;
  logic                  event_go_error;
  logic                  event_poison;
  logic                  event_unsupported;
  logic                  host_quiet;
  logic                  rx_quiet;
  logic                  tracker_empty;

  // Memory BIST
  logic                  bist_busy;
  bist_cmd_t             bist_cmd;
  logic [15:0]           bist_cycles;
  logic                  bist_start;

  // APB crossing
  logic                  acknowledge_toggle;
  logic [11:0]           request_address;
  logic [3:0]            request_strobes;
  logic                  request_toggle;
  logic                  request_write;
  logic [31:0]           request_write_data;
  logic                  response_error;
  logic [31:0]           response_read_data;

  // Clocks and resets
  logic                  core_sync_rst_n;
  logic                  core_rst_n;
  logic                  north_rst_n;
  logic                  south_rst_n;
  logic                  apb_clk;
  logic                  apb_rst_n;

  // Port outputs before reset gating
  logic                  awready_unit;
  logic                  wready_unit;
  logic                  arready_unit;
  logic                  bvalid_unit;
  logic                  rvalid_unit;
  logic                  d2h_req_valid_unit;
  logic                  d2h_rsp_valid_unit;
  logic                  d2h_data_valid_unit;
  logic                  h2d_req_crd_rtn_unit;
  logic                  h2d_rsp_crd_rtn_unit;
  logic                  h2d_data_crd_rtn_unit;
  logic                  pready_unit;
  logic                  pslverr_unit;

  // Macro results, bit order of BIST_RESULT
  logic [MACROS-1:0]     bist_fail;
  logic [MACROS-1:0]     bist_inject;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  cab_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_sync_rst_n)
  );

  // The units' reset and the port gates of each edge are separate copies, so
  // the gates' paths to the pins stay short while all of them release on
  // one edge.
  cab_reset_copy u_core_reset_copy (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n_in    (core_sync_rst_n),
    .rst_n       (core_rst_n)
  );

  cab_reset_copy u_north_reset_copy (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n_in    (core_sync_rst_n),
    .rst_n       (north_rst_n)
  );

  cab_reset_copy u_south_reset_copy (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n_in    (core_sync_rst_n),
    .rst_n       (south_rst_n)
  );

  // In scan shift the APB flops run on clk, so every flop shifts on one clock.
  cab_clock_mux u_apb_clock_mux (
    .clk_functional (pclk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (apb_clk)
  );

  cab_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .async_rst_n (presetn),
    .rst_n       (apb_rst_n)
  );

  // ===========================================================================
  // Port gating
  // ===========================================================================
  // The synchronized resets assert asynchronously, so no ready, valid or
  // credit return is seen high at any edge while its domain is in reset.
  assign axi_awready      = awready_unit & north_rst_n;
  assign axi_wready       = wready_unit & north_rst_n;
  assign axi_arready      = arready_unit & north_rst_n;
  assign axi_bvalid       = bvalid_unit & north_rst_n;
  assign axi_rvalid       = rvalid_unit & north_rst_n;
  assign d2h_req_valid    = d2h_req_valid_unit & south_rst_n;
  assign d2h_rsp_valid    = d2h_rsp_valid_unit & south_rst_n;
  assign d2h_data_valid   = d2h_data_valid_unit & south_rst_n;
  assign h2d_req_crd_rtn  = h2d_req_crd_rtn_unit & south_rst_n;
  assign h2d_rsp_crd_rtn  = h2d_rsp_crd_rtn_unit & south_rst_n;
  assign h2d_data_crd_rtn = h2d_data_crd_rtn_unit & south_rst_n;
  assign apb_pready       = pready_unit & apb_rst_n;
  assign apb_pslverr      = pslverr_unit & apb_rst_n;

  // Scan chains are stitched in the layout
  assign test_scan_out = '0;

  // ===========================================================================
  // AXI side
  // ===========================================================================
  cab_axi_front u_axi_front (
    .rst_n       (core_rst_n),
    .axi_awready (awready_unit),
    .axi_wready  (wready_unit),
    .axi_arready (arready_unit),
    .*
  );

  cab_read_order u_read_order (
    .rst_n       (core_rst_n),
    .axi_rvalid  (rvalid_unit),
    .bist_inject (bist_inject[27]),
    .bist_fail   (bist_fail[27]),
    .*
  );

  cab_write_order u_write_order (
    .rst_n       (core_rst_n),
    .axi_bvalid  (bvalid_unit),
    .bist_inject (bist_inject[28]),
    .bist_fail   (bist_fail[28]),
    .*
  );

  // ===========================================================================
  // CXL side
  // ===========================================================================
  cab_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .rst_n (core_rst_n),
    .*
  );

  cab_snoop u_snoop (
    .rst_n           (core_rst_n),
    .h2d_req_crd_rtn (h2d_req_crd_rtn_unit),
    .d2h_rsp_valid   (d2h_rsp_valid_unit),
    .*
  );

  cab_host_tx u_host_tx (
    .rst_n          (core_rst_n),
    .d2h_req_valid  (d2h_req_valid_unit),
    .d2h_data_valid (d2h_data_valid_unit),
    .*
  );

  cab_host_rx u_host_rx (
    .rst_n            (core_rst_n),
    .h2d_rsp_crd_rtn  (h2d_rsp_crd_rtn_unit),
    .h2d_data_crd_rtn (h2d_data_crd_rtn_unit),
    .rd_done_id       (),
    .bist_inject      (bist_inject[26:25]),
    .bist_fail        (bist_fail[26:25]),
    .*
  );

  // ===========================================================================
  // Data lanes
  // ===========================================================================
  cab_data_lanes u_lanes (
    .rst_n       (core_rst_n),
    .bist_inject (bist_inject[24:0]),
    .bist_fail   (bist_fail[24:0]),
    .*
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================
  cab_bist u_bist (
    .rst_n      (core_rst_n),
    .macro_fail (bist_fail),
    .*
  );

  // ===========================================================================
  // APB and registers
  // ===========================================================================
  cab_apb u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .apb_pready  (pready_unit),
    .apb_pslverr (pslverr_unit),
    .*
  );

  // The ID register's entry field must give this build's tracker.
  if (ID_VALUE[31:8] != 24'h1CAB_01 || int'(ID_VALUE[7:0]) != ENTRIES - 48) begin : gen_id_check
    $error("ID_VALUE %h does not give %0d tracker entries", ID_VALUE, ENTRIES);
  end

  cab_regs #(
    .ID_VALUE (ID_VALUE)
  ) u_regs (
    .rst_n       (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .bist_done   (test_mbist_done),
    .bist_fail   (test_mbist_fail),
    .bist_result (bist_fail),
    .*
  );

endmodule
