// ============================================================================
// cab_apb.sv : APB4 slave and request side of the crossing
// ============================================================================

module cab_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------------
  // APB4 slave
  // ---------------------------------------------------------------------------
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // ---------------------------------------------------------------------------
  // Crossing to the register file
  // ---------------------------------------------------------------------------
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobes,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic       core_running;
  logic       acknowledge_seen;
  logic       acknowledge_stable;
  logic [1:0] settled;

  cab_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  cab_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // core_running reads 0 until the synchronizer has taken two real samples
  // after this domain's reset, so no access starts before then. An access in
  // the first cycles after presetn rises gets wait states, not PSLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  // A core reset clears the acknowledge one clk cycle after core_rst_n falls,
  // which can look like an answer. The acknowledge is used one cycle late, so
  // that core_running has fallen first even if its synchronizer resolves late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_stable <= 1'b0;
    end else begin
      acknowledge_stable <= acknowledge_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t state;
  logic   begin_access;
  logic   issue;
  logic   refuse;
  logic   abandon;
  logic   answer;
  logic   complete;

  // A transfer starts on PSEL alone, so one whose setup cycle fell in the
  // last cycles of this domain's reset is still served. PENABLE is not used.
  assign begin_access = (state == STATE_IDLE) & apb_psel & settled[1];
  assign issue        = begin_access & core_running;
  assign refuse       = begin_access & ~core_running;
  assign abandon      = (state == STATE_WAIT) & ~core_running;
  assign answer       = (state == STATE_WAIT) & core_running & (acknowledge_stable == request_toggle);
  assign complete     = refuse | abandon | answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (issue) begin
            state <= STATE_WAIT;
          end else if (refuse) begin
            state <= STATE_DONE;
          end
        end
        STATE_WAIT: begin
          if (complete) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request, held until the acknowledge returns
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle     <= 1'b0;
      request_write      <= 1'b0;
      request_address    <= '0;
      request_write_data <= '0;
      request_strobes    <= '0;
    end else begin
      if (!core_running) begin
        request_toggle <= 1'b0;
      end else if (issue) begin
        request_toggle <= ~request_toggle;
      end
      if (issue) begin
        request_write      <= apb_pwrite;
        request_address    <= apb_paddr;
        request_write_data <= apb_pwdata;
        request_strobes    <= apb_pstrb;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= complete;
      apb_pslverr <= complete & (~answer | response_error);
      if (complete) begin
        apb_prdata <= answer ? response_read_data : '0;
      end
    end
  end

endmodule
