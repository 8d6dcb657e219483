// ============================================================================
// reset_xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime RESET_LENGTH  = 40.0;
  localparam int      RUN_CYCLES    = 400;
  localparam int      JUDGE_EDGE    = 3;
  localparam int      MESSAGE_LIMIT = 20;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk     = 0;
  logic pclk    = 0;
  logic rst_n   = 0;
  logic presetn = 0;

  always begin
    #0.417 clk = 1;
    #0.416 clk = 0;
  end

  // pclk starts at an offset that is no multiple of the clk period
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Ports, every input held idle at 0
  // ---------------------------------------------------------------------------
  logic         axi_awvalid = 0, axi_awlock = 0, axi_wvalid = 0, axi_wlast = 0;
  logic         axi_bready = 0, axi_arvalid = 0, axi_arlock = 0, axi_rready = 0;
  logic [5:0]   axi_awid = '0, axi_arid = '0;
  logic [51:0]  axi_awaddr = '0, axi_araddr = '0;
  logic [7:0]   axi_awlen = '0, axi_arlen = '0;
  logic [2:0]   axi_awsize = '0, axi_arsize = '0, axi_awprot = '0, axi_arprot = '0;
  logic [1:0]   axi_awburst = '0, axi_arburst = '0;
  logic [3:0]   axi_awcache = '0, axi_arcache = '0, axi_awqos = '0, axi_arqos = '0;
  logic [511:0] axi_wdata = '0;
  logic [63:0]  axi_wstrb = '0;

  logic         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast;
  logic [5:0]   axi_bid, axi_rid;
  logic [1:0]   axi_bresp, axi_rresp;
  logic [511:0] axi_rdata;

  logic         d2h_req_crd_rtn = 0, d2h_rsp_crd_rtn = 0, d2h_data_crd_rtn = 0;
  logic         h2d_req_valid = 0, h2d_rsp_valid = 0, h2d_data_valid = 0;
  logic         h2d_data_goerr = 0, h2d_data_poison = 0;
  logic [2:0]   h2d_req_opcode = '0;
  logic [45:0]  h2d_req_addr = '0;
  logic [11:0]  h2d_req_uqid = '0, h2d_rsp_rspdata = '0;
  logic [3:0]   h2d_rsp_opcode = '0;
  logic [6:0]   h2d_rsp_cqid = '0, h2d_data_cqid = '0;
  logic [511:0] h2d_data_data = '0;

  logic         d2h_req_valid, d2h_rsp_valid, d2h_data_valid, d2h_data_bogus, d2h_data_poison;
  logic [4:0]   d2h_req_opcode, d2h_rsp_opcode;
  logic [6:0]   d2h_req_cqid;
  logic [45:0]  d2h_req_addr;
  logic [11:0]  d2h_rsp_uqid, d2h_data_uqid;
  logic [511:0] d2h_data_data;
  logic         h2d_req_crd_rtn, h2d_rsp_crd_rtn, h2d_data_crd_rtn;

  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready, apb_pslverr;
  logic [31:0]  apb_prdata;

  logic         test_mode = 0, test_scan_en = 0, test_mbist_en = 0, test_mbist_start = 0;
  logic [11:0]  test_scan_in = '0;
  logic [11:0]  test_scan_out;
  logic         test_mbist_done, test_mbist_fail;

  // The block under test, ishigaki_cab unless CAB_DUT names the derivative
`ifndef CAB_DUT
`define CAB_DUT ishigaki_cab
`endif
  `CAB_DUT dut (.*);

  initial $display("XCHECK: block %s", `"`CAB_DUT`");

  // ---------------------------------------------------------------------------
  // Edges counted from each reset release
  // ---------------------------------------------------------------------------
  // Release is counted from the pin, so the third edge is the first at which
  // both the synchronizer and the port gates are released.
  int clk_edges   = 0;
  int pclk_edges  = 0;
  int clk_judged  = 0;
  int pclk_judged = 0;
  int unknowns    = 0;

  task automatic report_unknown(string name, logic [4:0] value, string clock, int edge_number);
    unknowns++;
    if (unknowns <= MESSAGE_LIMIT) begin
      $display("XCHECK: %s = %0b at %s edge %0d after release, %0.3f ns", name, value, clock, edge_number, $realtime);
    end
  endtask

  // Values read at the edge are those that the edge samples.
  always @(posedge clk) begin
    if (rst_n) begin
      clk_edges++;
      if (clk_edges >= JUDGE_EDGE) begin
        clk_judged++;
        if ($isunknown(axi_awready))      report_unknown("axi_awready", axi_awready, "clk", clk_edges);
        if ($isunknown(axi_wready))       report_unknown("axi_wready", axi_wready, "clk", clk_edges);
        if ($isunknown(axi_arready))      report_unknown("axi_arready", axi_arready, "clk", clk_edges);
        if ($isunknown(axi_bvalid))       report_unknown("axi_bvalid", axi_bvalid, "clk", clk_edges);
        if ($isunknown(axi_rvalid))       report_unknown("axi_rvalid", axi_rvalid, "clk", clk_edges);
        if ($isunknown(d2h_req_valid))    report_unknown("d2h_req_valid", d2h_req_valid, "clk", clk_edges);
        if ($isunknown(d2h_rsp_valid))    report_unknown("d2h_rsp_valid", d2h_rsp_valid, "clk", clk_edges);
        if ($isunknown(d2h_data_valid))   report_unknown("d2h_data_valid", d2h_data_valid, "clk", clk_edges);
        if ($isunknown(h2d_req_crd_rtn))  report_unknown("h2d_req_crd_rtn", h2d_req_crd_rtn, "clk", clk_edges);
        if ($isunknown(h2d_rsp_crd_rtn))  report_unknown("h2d_rsp_crd_rtn", h2d_rsp_crd_rtn, "clk", clk_edges);
        if ($isunknown(h2d_data_crd_rtn)) report_unknown("h2d_data_crd_rtn", h2d_data_crd_rtn, "clk", clk_edges);
        if ($isunknown(test_mbist_done))  report_unknown("test_mbist_done", test_mbist_done, "clk", clk_edges);
        if ($isunknown(test_mbist_fail))  report_unknown("test_mbist_fail", test_mbist_fail, "clk", clk_edges);

        // Response and message fields count while their valid is 1. AXI lets
        // BRESP, RRESP and RLAST take any value while the valid is low, and
        // their registers have no reset.
        if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
          report_unknown("axi_bresp", axi_bresp, "clk", clk_edges);
        end
        if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rlast})) begin
          report_unknown("axi_rresp, axi_rlast", {axi_rresp, axi_rlast}, "clk", clk_edges);
        end
        if (d2h_req_valid === 1'b1 && $isunknown(d2h_req_opcode)) begin
          report_unknown("d2h_req_opcode", d2h_req_opcode, "clk", clk_edges);
        end
        if (d2h_rsp_valid === 1'b1 && $isunknown(d2h_rsp_opcode)) begin
          report_unknown("d2h_rsp_opcode", d2h_rsp_opcode, "clk", clk_edges);
        end
        if (d2h_data_valid === 1'b1 && $isunknown({d2h_data_bogus, d2h_data_poison})) begin
          report_unknown("d2h_data_bogus, d2h_data_poison", {d2h_data_bogus, d2h_data_poison}, "clk", clk_edges);
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      pclk_edges++;
      if (pclk_edges >= JUDGE_EDGE) begin
        pclk_judged++;
        if ($isunknown(apb_pready))  report_unknown("apb_pready", apb_pready, "pclk", pclk_edges);
        if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr, "pclk", pclk_edges);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(RESET_LENGTH);
    rst_n   = 1;
    presetn = 1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("XCHECK: %0d clk edges and %0d pclk edges judged, %0d unknown values",
             clk_judged, pclk_judged, unknowns);
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
    end else if (clk_judged < RUN_CYCLES - JUDGE_EDGE || pclk_judged < 20) begin
      $error("XCHECK FAIL: too few edges judged");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
