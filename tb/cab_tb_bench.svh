// ============================================================================
// cab_tb_bench.svh : testbench body shared by the bench tops
// ============================================================================

  localparam int WATCHDOG_CYCLES = 6000;
  localparam int RUN_LIMIT       = 200000;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_ERROR        = 12'h00C;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h010;
  localparam logic [11:0] REG_BIST_RESULT  = 12'h014;
  localparam logic [11:0] REG_BIST_CYCLES  = 12'h018;
  localparam logic [11:0] REG_BIST_INJECT  = 12'h01C;

  // ID: block 0x1CAB, register map 0x01, tracker entries above 48
  localparam logic [31:0] ID_VALUE         = {16'h1CAB, 8'h01, 8'(ENTRIES - 48)};

  localparam int STROBE_FULL    = 0;
  localparam int STROBE_PARTIAL = 1;
  localparam int STROBE_MIXED   = 2;
  localparam int STROBE_NONE    = 3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic    clk        = 0;
  logic    pclk       = 0;
  logic    rst_n      = 1;
  logic    presetn    = 1;
  logic    link_rst_n = 1;
  real     period_ns  = 0.833;
  realtime half_low   = 0.417;
  realtime half_high  = 0.416;
  realtime clock_period = 0.833;
  realtime last_rise  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    half_low     = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_high    = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - half_low;
    clock_period = half_low + half_high;
    forever begin
      #(half_low) clk = 1;
      #(half_high) clk = 0;
    end
  end

  // pclk runs at 10 ns from an offset that is no multiple of the clk period
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Block ports
  // ---------------------------------------------------------------------------
  logic         axi_awvalid, axi_awready, axi_awlock, axi_wvalid, axi_wready, axi_wlast;
  logic [5:0]   axi_awid, axi_bid, axi_arid, axi_rid;
  logic [51:0]  axi_awaddr, axi_araddr;
  logic [7:0]   axi_awlen, axi_arlen;
  logic [2:0]   axi_awsize, axi_arsize, axi_awprot, axi_arprot;
  logic [1:0]   axi_awburst, axi_arburst, axi_bresp, axi_rresp;
  logic [3:0]   axi_awcache, axi_arcache, axi_awqos, axi_arqos;
  logic [511:0] axi_wdata, axi_rdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_arlock;
  logic         axi_rvalid, axi_rready, axi_rlast;

  logic         d2h_req_valid, d2h_req_crd_rtn, d2h_rsp_valid, d2h_rsp_crd_rtn;
  logic [4:0]   d2h_req_opcode, d2h_rsp_opcode;
  logic [6:0]   d2h_req_cqid, h2d_rsp_cqid, h2d_data_cqid;
  logic [45:0]  d2h_req_addr, h2d_req_addr;
  logic [11:0]  d2h_rsp_uqid, d2h_data_uqid, h2d_req_uqid, h2d_rsp_rspdata;
  logic         d2h_data_valid, d2h_data_bogus, d2h_data_poison, d2h_data_crd_rtn;
  logic [511:0] d2h_data_data, h2d_data_data;
  logic         h2d_req_valid, h2d_req_crd_rtn, h2d_rsp_valid, h2d_rsp_crd_rtn;
  logic [2:0]   h2d_req_opcode;
  logic [3:0]   h2d_rsp_opcode;
  logic         h2d_data_valid, h2d_data_goerr, h2d_data_poison, h2d_data_crd_rtn;

  logic         apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;

  logic         test_mode        = 0;
  logic         test_scan_en     = 0;
  logic [11:0]  test_scan_in     = '0;
  logic [11:0]  test_scan_out;
  logic         test_mbist_en    = 0;
  logic         test_mbist_start = 0;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  // ---------------------------------------------------------------------------
  // Fabric master, host and APB master
  // ---------------------------------------------------------------------------
  cab_tb_axi_master u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  cab_tb_host #(
    .ENTRIES (ENTRIES)
  ) u_host (
    .clk              (clk),
    .link_rst_n       (link_rst_n),
    .core_rst_n       (rst_n),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_opcode   (d2h_req_opcode),
    .d2h_req_cqid     (d2h_req_cqid),
    .d2h_req_addr     (d2h_req_addr),
    .d2h_req_crd_rtn  (d2h_req_crd_rtn),
    .d2h_rsp_valid    (d2h_rsp_valid),
    .d2h_rsp_opcode   (d2h_rsp_opcode),
    .d2h_rsp_uqid     (d2h_rsp_uqid),
    .d2h_rsp_crd_rtn  (d2h_rsp_crd_rtn),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_uqid    (d2h_data_uqid),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_poison  (d2h_data_poison),
    .d2h_data_data    (d2h_data_data),
    .d2h_data_crd_rtn (d2h_data_crd_rtn),
    .h2d_req_valid    (h2d_req_valid),
    .h2d_req_opcode   (h2d_req_opcode),
    .h2d_req_addr     (h2d_req_addr),
    .h2d_req_uqid     (h2d_req_uqid),
    .h2d_req_crd_rtn  (h2d_req_crd_rtn),
    .h2d_rsp_valid    (h2d_rsp_valid),
    .h2d_rsp_opcode   (h2d_rsp_opcode),
    .h2d_rsp_rspdata  (h2d_rsp_rspdata),
    .h2d_rsp_cqid     (h2d_rsp_cqid),
    .h2d_rsp_crd_rtn  (h2d_rsp_crd_rtn),
    .h2d_data_valid   (h2d_data_valid),
    .h2d_data_cqid    (h2d_data_cqid),
    .h2d_data_goerr   (h2d_data_goerr),
    .h2d_data_poison  (h2d_data_poison),
    .h2d_data_data    (h2d_data_data),
    .h2d_data_crd_rtn (h2d_data_crd_rtn)
  );

  cab_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .pready  (apb_pready),
    .prdata  (apb_prdata),
    .pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Sample at the rising edge, drive after the falling edge
  // ---------------------------------------------------------------------------
  // Every agent samples in this one process and drives in the next, so their
  // order is fixed and no input changes near a clock edge of the netlist.
  always @(posedge clk) begin
    now++;
    last_rise = $realtime;
    u_axi.sample();
    u_host.sample();
  end

  always @(negedge clk) begin
    u_axi.drive();
    u_host.drive();
  end

  // ---------------------------------------------------------------------------
  // Ports held while a reset is asserted
  // ---------------------------------------------------------------------------
  function automatic void check_core_ports(string when);
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
      fail($sformatf("AXI ready or valid high %s rst_n is low (AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d)",
                     when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (d2h_req_valid || d2h_rsp_valid || d2h_data_valid)
      fail($sformatf("D2H valid high %s rst_n is low", when));
    if (h2d_req_crd_rtn || h2d_rsp_crd_rtn || h2d_data_crd_rtn)
      fail($sformatf("H2D credit return high %s rst_n is low", when));
  endfunction

  always @(posedge clk)
    if (!rst_n && now > 2)
      check_core_ports("at a clock edge while");

  always @(negedge rst_n)
    if (now > 2) begin
      #0.05;
      check_core_ports("just after");
    end

  always @(posedge pclk)
    if (!presetn && now > 2 && (apb_pready || apb_pslverr))
      fail("APB PREADY or PSLVERR high while presetn is low");

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (now - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: %0d bursts outstanding, %0d queued, %0d CQIDs live at the host",
                     WATCHDOG_CYCLES, model.outstanding(), u_axi.pending(), u_host.live()));
      $display("BENCH FAIL watchdog at cycle %0d", now);
      $finish;
    end
    if (now > RUN_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_LIMIT));
      $display("BENCH FAIL run limit at cycle %0d", now);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Common tasks
  // ---------------------------------------------------------------------------
  line_addr_t next_line = '0;

  function automatic line_addr_t fresh(int count);
    line_addr_t line;
    if (int'(next_line[5:0]) + count > 64)
      next_line = {next_line[45:6] + 40'd1, 6'd0};
    line      = next_line;
    next_line = next_line + line_addr_t'(count);
    return line;
  endfunction

  function automatic logic [51:0] address(line_addr_t line);
    return {line, 6'd0};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_done();
    return u_axi.pending() == 0 && model.outstanding() == 0 && u_host.quiet();
  endfunction

  task automatic drain(int limit = 20000);
    longint started = now;
    while (!traffic_done()) begin
      @(posedge clk);
      if (now - started > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d queued, %0d bursts, %0d CQIDs live",
                       limit, u_axi.pending(), model.outstanding(), u_host.live()));
        return;
      end
    end
  endtask

  task automatic wait_requests(line_addr_t line, int count, string what);
    longint started = now;
    while (u_host.count_of(line) < count) begin
      @(posedge clk);
      if (now - started > 500) begin
        fail($sformatf("no %s for line %h", what, line));
        return;
      end
    end
  endtask

  task automatic wait_evicts(line_addr_t line, int count);
    longint started = now;
    while (!u_host.evicts_of.exists(line) || u_host.evicts_of[line] < count) begin
      @(posedge clk);
      if (now - started > 500) begin
        fail($sformatf("no DirtyEvict for line %h", line));
        return;
      end
    end
  endtask

  task automatic wait_gone(line_addr_t line);
    longint started = now;
    while (u_host.entry_of(line) != null) begin
      @(posedge clk);
      if (now - started > 1000) begin
        fail($sformatf("line %h never retired", line));
        return;
      end
    end
  endtask

  // Waits for the answer, and for the forward when there is one.
  task automatic wait_snoop(line_addr_t line, longint since, output snoop_record snoop);
    longint started = now;
    forever begin
      snoop = u_host.last_snoop(line);
      if (snoop != null && snoop.sent > since && snoop.answered >= 0 && !snoop.forward_due)
        return;
      @(posedge clk);
      if (now - started > 500) begin
        fail($sformatf("snoop to line %h never completed", line));
        snoop = null;
        return;
      end
    end
  endtask

  task automatic wait_burst(int index);
    longint started = now;
    while (!model.bursts[index].answered) begin
      @(posedge clk);
      if (now - started > 3000) begin
        fail($sformatf("burst %0d (ID %0d) never completed", index, model.bursts[index].id));
        return;
      end
    end
  endtask

  function automatic void expect_read_value(int index, line_data_t value, string what);
    burst_record burst = model.bursts[index];
    if (burst.read_data.size() == 0)
      fail($sformatf("%s: read of line %h returned no data", what, burst.addr[51:6]));
    else if (burst.read_data[0] != value)
      fail($sformatf("%s: read of line %h returned %h, expected %h", what, burst.addr[51:6],
                     burst.read_data[0][63:0], value[63:0]));
  endfunction

  // Keeps the AXI queues full with traffic on fresh lines. With reuse_percent
  // above 0, that share of the read bursts reads the lines of the last write
  // burst queued instead.
  int         reuse_percent = 0;
  line_addr_t reuse_line    = '0;
  int         reuse_len     = -1;

  task automatic feed(int count, int read_percent, int strobe_kind, int longest, int ids);
    repeat (count) begin
      while (u_axi.ar_queue.size() < 3 && read_percent > 0) begin
        int len = $urandom_range(longest - 1, 0);
        if (reuse_percent > 0 && reuse_len >= 0 && $urandom_range(99, 0) < reuse_percent)
          void'(u_axi.read($urandom_range(ids - 1, 0), address(reuse_line), reuse_len));
        else
          void'(u_axi.read($urandom_range(ids - 1, 0), address(fresh(len + 1)), len));
      end
      while (u_axi.aw_queue.size() < 3 && read_percent < 100) begin
        int len = $urandom_range(longest - 1, 0);
        line_addr_t line = fresh(len + 1);
        void'(u_axi.write(ids + $urandom_range(ids - 1, 0), address(line), len, strobe_kind));
        reuse_line = line;
        reuse_len  = len;
      end
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The release lands just after a rising edge of clk (or of pclk), so that
  // a transfer driven after the next falling edge is offered in the first
  // cycle after release.
  task automatic reset_pulse(bit core, bit apb, int link_skew, realtime length, bit on_pclk);
    realtime release_at;
    if (on_pclk)
      @(posedge pclk);
    else
      @(posedge clk);
    release_at = $realtime + 0.1;
    while (release_at - length < $realtime + 0.01)
      release_at += on_pclk ? 10.0 : clock_period;
    #(release_at - length - $realtime);
    if (core) begin
      rst_n      = 0;
      link_rst_n = 0;
      u_axi.flush();
      model.core_reset();
    end
    if (apb)
      presetn = 0;
    fork
      begin
        #(length);
        if (core)
          rst_n = 1;
        if (apb)
          presetn = 1;
      end
      begin
        if (core) begin
          #(length + link_skew * clock_period);
          link_rst_n = 1;
        end
      end
    join
  endtask

  task automatic power_on_reset();
    #0.1;
    rst_n      = 0;
    presetn    = 0;
    link_rst_n = 0;
    #60.0;
    @(posedge clk);
    #0.1;
    rst_n      = 1;
    presetn    = 1;
    link_rst_n = 1;
    cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------
  // One write sets DRAIN and COPY_OFF together. The model takes COPY_OFF as
  // set once the write has completed, and as unknown from the start of a
  // write that clears it.
  task automatic write_control(bit drain_bit, bit copy_off_bit, string what);
    if (!copy_off_bit)
      model.copy_off_clearing();
    u_apb.expect_write(REG_CONTROL, {30'd0, copy_off_bit, drain_bit}, 4'hF, 0, what);
    if (copy_off_bit)
      model.copy_off_set();
  endtask

  // ---------------------------------------------------------------------------
  // Run end
  // ---------------------------------------------------------------------------
  // With DRAIN set, STATUS.IDLE must rise once the traffic is done: no entry,
  // burst, snoop or credit may still be held. ERROR must hold every bit due
  // since the last clear and no bit that no event could set. DRAIN is written
  // with the COPY_OFF value that the run left.
  task automatic idle_check(string name);
    logic [31:0] value;
    bit          error;
    longint      started;
    bit          copy_off = model.copy_off_known;
    write_control(1, copy_off, "DRAIN at the end of the run");
    if (copy_off)
      u_apb.expect_read(REG_CONTROL, 32'h3, '1, 0, "CONTROL with DRAIN and COPY_OFF at the end of the run");
    started = now;
    do
      u_apb.read(REG_STATUS, value, error);
    while (!value[0] && now - started < 1500);
    if (error || !value[0])
      fail($sformatf("STATUS.IDLE still 0 under DRAIN %0d cycles after the traffic ended (STATUS %08h)", now - started, value));
    u_apb.read(REG_ERROR, value, error);
    if (error || (value[2:0] & error_must) != error_must || (value & ~{29'd0, error_must | error_may}) != 0)
      fail($sformatf("ERROR is %08h at the end of the run, expected %03b with %03b possible", value, error_must, error_may));
    $display("run %s: STATUS.IDLE under DRAIN after %0d cycles, ERROR %03b (due %03b, possible %03b)", name, now - started,
             value[2:0], error_must, error_may);
    write_control(0, copy_off, "DRAIN cleared at the end of the run");
  endtask

  task automatic finish_run(string name);
    drain();
    cycles(40);
    u_host.final_check();
    model.final_check();
    idle_check(name);
    $display("run %s: %0d cycles, %0d bursts completed, %0d R beats, %0d B, host requests RdCurr %0d RdOwn %0d ItoMWr %0d DirtyEvict %0d, %0d snoops",
             name, now, model.bursts_done, u_axi.r_count, u_axi.b_count, u_host.requests[D2H_RDCURR], u_host.requests[D2H_RDOWN],
             u_host.requests[D2H_ITOMWR], u_host.requests[D2H_DIRTYEVICT], u_host.snoops_sent);
    if (u_host.run_spend_count > 0)
      $display("run %s: D2H Data credits spent at most %0d cycles after their return with data waiting, over %0d returns",
               name, u_host.run_spend_max, u_host.run_spend_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  `include "tb/cab_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  // +test takes one test or several separated by commas, run in turn in one
  // simulation with one end-of-run check, because sign-off allows twelve runs.
  initial begin : main
    string name;
    string tests[$];
    int    start = 0;
    model = new;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    trace = $test$plusargs("trace");
    for (int c = 0; c <= name.len(); c++)
      if (c == name.len() || name[c] == ",") begin
        tests.push_back(name.substr(start, c - 1));
        start = c + 1;
      end
    next_line = {14'h2A5, 20'($urandom()), 6'd0};
    if (tests[0] == "snoop")
      u_host.d2h_target[CHANNEL_REQ] = 1;
    power_on_reset();
    $display("run %s: clk period %.3f ns", name, clock_period);
    foreach (tests[t])
      case (tests[t])
        "workload":    test_workload();
        "partial":     test_partial();
        "collide":     test_collide();
        "snoop":       test_snoop();
        "reissue":     test_reissue();
        "order":       test_order();
        "errors":      test_errors();
        "apb":         test_apb();
        "bist":        test_bist();
        "reset_core":  test_reset_core();
        "reset_apb":   test_reset_apb();
        "random":      test_random();
        "copy_off":    test_copy_off();
        "drain":       test_drain();
        default:       fail($sformatf("no test named %s", tests[t]));
      endcase
    finish_run(name);
  end

