// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS        = 12;
  localparam int EXTRA_CYCLES  = 128;
  localparam int MESSAGE_LIMIT = 4;

  // ---------------------------------------------------------------------------
  // Shift clock, 10 ns
  // ---------------------------------------------------------------------------
  logic clk = 0;

  always #5.0 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Ports, shift mode
  // ---------------------------------------------------------------------------
  logic         pclk = 0, rst_n = 1, presetn = 1;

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

  logic         test_mode = 1, test_scan_en = 1, test_mbist_en = 0, test_mbist_start = 0;
  logic [11:0]  test_scan_in = '0;
  logic [11:0]  test_scan_out;
  logic         test_mbist_done, test_mbist_fail;

  // The block under test, ishigaki_cab unless CAB_DUT names the derivative
`ifndef CAB_DUT
`define CAB_DUT ishigaki_cab
`endif
  `CAB_DUT dut (.*);

  // ---------------------------------------------------------------------------
  // Expected chains, from the netlist trace
  // ---------------------------------------------------------------------------
  int length    [CHAINS];
  int inverting [CHAINS];
  int longest = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverting_%0d=%%d", chain), inverting[chain])
          || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length or polarity for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Each chain gets its own pseudo-random sequence, so a chain that is joined
  // to another, or is one flop short or long, shows as a mismatch.
  bit          pattern [CHAINS][$];
  logic [31:0] state   [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  task automatic drive_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value = next_bit(chain);
      pattern[chain].push_back(value);
      test_scan_in[chain] = value;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // A bit driven after falling edge k is captured by the first flop at rising
  // edge k + 1 and is seen at the output after falling edge k + length.
  int first_known [CHAINS];
  int matched     [CHAINS];
  int mismatched  [CHAINS];

  initial begin
    automatic int faults = 0;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]       = 32'h9E3779B9 * (chain + 1);
      first_known[chain] = -1;
      matched[chain]     = 0;
      mismatched[chain]  = 0;
    end
    drive_bits();

    for (int cycle = 1; cycle <= longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic seen = test_scan_out[chain];
        if (!$isunknown(seen) && first_known[chain] < 0) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          automatic logic expected = pattern[chain][cycle - length[chain]] ^ inverting[chain][0];
          if (seen === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= MESSAGE_LIMIT) begin
              $display("SCAN: chain %0d: cycle %0d: test_scan_out = %b, expected %b", chain, cycle, seen, expected);
            end
          end
        end
      end
      drive_bits();
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN: chain %2d: %5d flops, %s, first known output after %0d cycles, %0d of %0d bits matched",
               chain, length[chain], inverting[chain] ? "inverting" : "non-inverting",
               first_known[chain], matched[chain], matched[chain] + mismatched[chain]);
      if (mismatched[chain] != 0 || first_known[chain] != length[chain] || matched[chain] < EXTRA_CYCLES) begin
        faults++;
      end
    end
    if (faults != 0) begin
      $error("SCAN FAIL: %0d chains do not shift as traced", faults);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
