// ============================================================================
// cab_data_lane.sv : one 64-bit lane of merge buffer and ROB
// ============================================================================

module cab_data_lane
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // BIST, in the order merge buffer, ROB bank 0, ROB bank 1
  // ---------------------------------------------------------------------------
  input  bist_cmd_t             bist_cmd,
  input  logic [2:0]            bist_inject,
  output logic [2:0]            bist_fail,

  // ---------------------------------------------------------------------------
  // Merge buffer
  // ---------------------------------------------------------------------------
  input  logic                  mb_axi_write,
  input  logic [MB_SLOT_W-1:0]  mb_axi_slot,
  input  logic [LANE_W-1:0]     mb_axi_data,
  input  logic [LANE_W/8-1:0]   mb_axi_strb,
  input  logic                  mb_host_write,
  input  logic [MB_SLOT_W-1:0]  mb_host_slot,
  input  logic [LANE_W-1:0]     mb_host_data,
  input  logic [LANE_W/8-1:0]   mb_host_bytes,
  input  logic                  mb_read,
  input  logic [MB_SLOT_W-1:0]  mb_read_slot,
  output logic [LANE_W-1:0]     mb_read_data,

  // ---------------------------------------------------------------------------
  // Read reorder buffer
  // ---------------------------------------------------------------------------
  input  logic                  rob_write,
  input  logic [ROB_SLOT_W-1:0] rob_write_slot,
  input  logic [LANE_W-1:0]     rob_write_data,
  input  logic                  rob_read,
  input  logic [ROB_SLOT_W-1:0] rob_read_slot,
  output logic [LANE_W-1:0]     rob_read_data
);

  // ---------------------------------------------------------------------------
  // Merge-buffer write, host merge first
  // ---------------------------------------------------------------------------
  logic                 mb_write;
  logic [MB_SLOT_W-1:0] mb_write_slot;
  logic [LANE_W-1:0]    mb_write_data;
  logic [LANE_W/8-1:0]  mb_write_bytes;
  logic [LANE_W-1:0]    mb_write_mask;

  assign mb_write       = mb_host_write | mb_axi_write;
  assign mb_write_slot  = mb_host_write ? mb_host_slot : mb_axi_slot;
  assign mb_write_data  = mb_host_write ? mb_host_data : mb_axi_data;
  assign mb_write_bytes = mb_host_write ? mb_host_bytes : mb_axi_strb;

  always_comb begin
    for (int b = 0; b < LANE_W / 8; b++) begin
      mb_write_mask[8*b +: 8] = {8{mb_write_bytes[b]}};
    end
  end

  cab_sram u_mb_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject[0]),
    .bist_fail    (bist_fail[0]),
    .read         (mb_read),
    .read_addr    (mb_read_slot),
    .read_data    (mb_read_data),
    .write        (mb_write),
    .write_addr   (mb_write_slot),
    .write_data   (mb_write_data),
    .write_mask   (mb_write_mask)
  );

  // ---------------------------------------------------------------------------
  // ROB banks, bank = slot bit 0, row = slot bits 7:1
  // ---------------------------------------------------------------------------
  logic [MEM_ADDR_W-1:0] rob_write_row;
  logic [MEM_ADDR_W-1:0] rob_read_row;
  logic [1:0]            rob_bank_write;
  logic [1:0]            rob_bank_read;
  logic [LANE_W-1:0]     rob_bank_data [2];

  assign rob_write_row  = rob_write_slot[ROB_SLOT_W-1:1];
  assign rob_read_row   = rob_read_slot[ROB_SLOT_W-1:1];
  assign rob_bank_write = {rob_write & rob_write_slot[0], rob_write & ~rob_write_slot[0]};
  assign rob_bank_read  = {rob_read & rob_read_slot[0], rob_read & ~rob_read_slot[0]};

  cab_sram u_rob0_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject[1]),
    .bist_fail    (bist_fail[1]),
    .read         (rob_bank_read[0]),
    .read_addr    (rob_read_row),
    .read_data    (rob_bank_data[0]),
    .write        (rob_bank_write[0]),
    .write_addr   (rob_write_row),
    .write_data   (rob_write_data),
    .write_mask   ({LANE_W{1'b1}})
  );

  cab_sram u_rob1_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_inject[2]),
    .bist_fail    (bist_fail[2]),
    .read         (rob_bank_read[1]),
    .read_addr    (rob_read_row),
    .read_data    (rob_bank_data[1]),
    .write        (rob_bank_write[1]),
    .write_addr   (rob_write_row),
    .write_data   (rob_write_data),
    .write_mask   ({LANE_W{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // ROB read bank select, aligned with the read data
  // ---------------------------------------------------------------------------
  logic [1:0] rob_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_read_bank <= '0;
    end else begin
      rob_read_bank <= {rob_read_bank[0], rob_read_slot[0]};
    end
  end

  assign rob_read_data = rob_read_bank[1] ? rob_bank_data[1] : rob_bank_data[0];

endmodule
