// ============================================================================
// cab_data_lanes.sv : merge buffer, mask memory and ROB
// ============================================================================

module cab_data_lanes
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // BIST: merge buffer lanes 0..7, mask, ROB bank 0 lanes 0..7, bank 1 lanes 0..7
  // ---------------------------------------------------------------------------
  input  bist_cmd_t             bist_cmd,
  input  logic [24:0]           bist_inject,
  output logic [24:0]           bist_fail,

  // ---------------------------------------------------------------------------
  // Merge-buffer and mask writes from the AXI side
  // ---------------------------------------------------------------------------
  input  logic                  mb_axi_write,
  input  logic [MB_SLOT_W-1:0]  mb_axi_slot,
  input  logic [DATA_W-1:0]     mb_axi_data,
  input  logic [STRB_W-1:0]     mb_axi_strb,

  // ---------------------------------------------------------------------------
  // Merge-buffer write and reads from the host side
  // ---------------------------------------------------------------------------
  input  logic                  mb_host_write,
  input  logic [MB_SLOT_W-1:0]  mb_host_slot,
  input  logic [DATA_W-1:0]     mb_host_data,
  input  logic [STRB_W-1:0]     mb_host_bytes,
  input  logic                  mb_read,
  input  logic [MB_SLOT_W-1:0]  mb_read_slot,
  output logic [DATA_W-1:0]     mb_read_data,
  input  logic                  mask_read,
  input  logic [MB_SLOT_W-1:0]  mask_read_slot,
  output logic [STRB_W-1:0]     mask_read_data,

  // ---------------------------------------------------------------------------
  // Read reorder buffer
  // ---------------------------------------------------------------------------
  input  logic                  rob_write,
  input  logic [ROB_SLOT_W-1:0] rob_write_slot,
  input  logic [DATA_W-1:0]     rob_write_data,
  input  logic                  rob_read,
  input  logic [ROB_SLOT_W-1:0] rob_read_slot,
  output logic [DATA_W-1:0]     rob_read_data
);

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    cab_data_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_scan_en   (test_scan_en),
      .bist_cmd       (bist_cmd),
      .bist_inject    ({bist_inject[17+i], bist_inject[9+i], bist_inject[i]}),
      .bist_fail      ({bist_fail[17+i], bist_fail[9+i], bist_fail[i]}),
      .mb_axi_write   (mb_axi_write),
      .mb_axi_slot    (mb_axi_slot),
      .mb_axi_data    (mb_axi_data[LANE_W*i +: LANE_W]),
      .mb_axi_strb    (mb_axi_strb[LANE_W/8*i +: LANE_W/8]),
      .mb_host_write  (mb_host_write),
      .mb_host_slot   (mb_host_slot),
      .mb_host_data   (mb_host_data[LANE_W*i +: LANE_W]),
      .mb_host_bytes  (mb_host_bytes[LANE_W/8*i +: LANE_W/8]),
      .mb_read        (mb_read),
      .mb_read_slot   (mb_read_slot),
      .mb_read_data   (mb_read_data[LANE_W*i +: LANE_W]),
      .rob_write      (rob_write),
      .rob_write_slot (rob_write_slot),
      .rob_write_data (rob_write_data[LANE_W*i +: LANE_W]),
      .rob_read       (rob_read),
      .rob_read_slot  (rob_read_slot),
      .rob_read_data  (rob_read_data[LANE_W*i +: LANE_W])
    );
  end

  // ---------------------------------------------------------------------------
  // Mask memory
  // ---------------------------------------------------------------------------
  logic mask_write;

  // A host merge in the same cycle wins the merge buffer, so the AXI
  // strobes are dropped with the AXI data.
  assign mask_write = mb_axi_write & ~mb_host_write;

  cab_sram u_mask_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject[8]),
    .bist_fail    (bist_fail[8]),
    .read         (mask_read),
    .read_addr    (mask_read_slot),
    .read_data    (mask_read_data),
    .write        (mask_write),
    .write_addr   (mb_axi_slot),
    .write_data   (mb_axi_strb),
    .write_mask   ({STRB_W{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  merge_port_conflict : assert property (
    @(posedge clk) disable iff (!rst_n) !(mb_axi_write && mb_host_write)
  );

endmodule
