// ============================================================================
// ishigaki_cab_e112.sv : full-rate derivative with 112 tracker entries
// ============================================================================

module ishigaki_cab_e112 (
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

  // The ID register gives the 112 entries: 0x40 above 48.
  ishigaki_cab #(
    .ENTRIES  (112),
    .ID_VALUE (32'h1CAB_0140)
  ) u_bridge (.*);

endmodule
