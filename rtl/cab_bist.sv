// ============================================================================
// cab_bist.sv : March C- memory BIST controller
// ============================================================================

module cab_bist
  import cab_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic              test_scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------------
  // Start and bridge state
  // ---------------------------------------------------------------------------
  input  logic              test_mbist_en,
  input  logic              test_mbist_start,
  input  logic              bist_start,
  input  logic              tracker_empty,
  input  logic              axi_empty,

  // ---------------------------------------------------------------------------
  // Collars
  // ---------------------------------------------------------------------------
  output bist_cmd_t         bist_cmd,
  input  logic [MACROS-1:0] macro_fail,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  output logic              bist_busy,
  output logic [15:0]       bist_cycles,
  output logic              test_mbist_done,
  output logic              test_mbist_fail
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Elements for each background, P being the background word:
  //   0 up(wP)  1 up(rP,w~P)  2 up(r~P,wP)  3 down(rP,w~P)  4 down(r~P,wP)
  //   5 up(rP)  6 up(w~P odd bits)  7 up(rP^odd, w~P^odd even bits)  8 up(r~P)
  localparam int ARM_CYCLES   = 8;
  localparam int FLUSH_CYCLES = 5;
  localparam int LAST_ELEMENT = 8;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ARM,
    PHASE_RUN,
    PHASE_FLUSH
  } phase_t;

  phase_t                phase;
  logic [3:0]            wait_count;
  logic                  background;
  logic [3:0]            element;
  logic                  step;
  logic [MEM_ADDR_W-1:0] index;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  logic start_pin;
  logic start_pin_last;
  logic bridge_idle;
  logic start;

  // Both reset to 1, so a pin held high through reset starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pin      <= 1'b1;
      start_pin_last <= 1'b1;
    end else begin
      start_pin      <= test_mbist_start;
      start_pin_last <= start_pin;
    end
  end

  assign bridge_idle = tracker_empty & axi_empty;
  assign start       = (bist_start | (start_pin & ~start_pin_last)) & (phase == PHASE_IDLE) & bridge_idle;

  // ---------------------------------------------------------------------------
  // Operation of the current step
  // ---------------------------------------------------------------------------
  logic two_steps;
  logic descending;
  logic op_write;
  logic op_invert;
  logic op_stripe;
  logic op_mask_odd;
  logic op_mask_even;
  logic last_index;
  logic last_step;
  logic last_element;

  always_comb begin
    two_steps    = 1'b0;
    op_write     = 1'b0;
    op_invert    = 1'b0;
    op_stripe    = 1'b0;
    op_mask_odd  = 1'b1;
    op_mask_even = 1'b1;
    case (element)
      4'd0: begin
        op_write = 1'b1;
      end
      4'd1, 4'd3: begin
        two_steps = 1'b1;
        op_write  = step;
        op_invert = step;
      end
      4'd2, 4'd4: begin
        two_steps = 1'b1;
        op_write  = step;
        op_invert = ~step;
      end
      4'd6: begin
        op_write     = 1'b1;
        op_invert    = 1'b1;
        op_mask_even = 1'b0;
      end
      4'd7: begin
        two_steps   = 1'b1;
        op_write    = step;
        op_invert   = step;
        op_stripe   = 1'b1;
        op_mask_odd = ~step;
      end
      4'd8: begin
        op_invert = 1'b1;
      end
      default: begin
        // element 5, read of P
      end
    endcase
  end

  assign descending   = (element == 4'd3) | (element == 4'd4);
  assign last_index   = &index;
  assign last_step    = ~two_steps | step;
  assign last_element = element == LAST_ELEMENT[3:0];

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element    <= '0;
      step       <= 1'b0;
      index      <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          wait_count <= '0;
          if (start) begin
            phase <= PHASE_ARM;
          end
        end
        PHASE_ARM: begin
          if (wait_count != 4'(ARM_CYCLES - 1)) begin
            wait_count <= wait_count + 4'd1;
          end else if (bridge_idle) begin
            phase      <= PHASE_RUN;
            wait_count <= '0;
            background <= 1'b0;
            element    <= '0;
            step       <= 1'b0;
            index      <= '0;
          end
        end
        PHASE_RUN: begin
          step <= two_steps & ~step;
          if (last_step) begin
            index <= index + 1'b1;
          end
          if (last_step && last_index) begin
            element <= last_element ? 4'd0 : element + 4'd1;
          end
          if (last_step && last_index && last_element) begin
            background <= 1'b1;
          end
          if (last_step && last_index && last_element && background) begin
            phase <= PHASE_FLUSH;
          end
        end
        PHASE_FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(FLUSH_CYCLES - 1)) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  logic running;
  logic first_op;

  assign running  = phase == PHASE_RUN;
  assign first_op = running & ~background & (element == 4'd0) & (index == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd.active       <= running | (phase == PHASE_FLUSH) | test_mbist_en;
      bist_cmd.clear        <= first_op;
      bist_cmd.write        <= running & op_write;
      bist_cmd.read         <= running & ~op_write;
      bist_cmd.invert       <= op_invert;
      bist_cmd.checkerboard <= background;
      bist_cmd.stripe       <= op_stripe;
      bist_cmd.mask_odd     <= op_mask_odd;
      bist_cmd.mask_even    <= op_mask_even;
      bist_cmd.addr         <= descending ? ~index : index;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic finish;

  assign finish    = (phase == PHASE_FLUSH) & (wait_count == 4'(FLUSH_CYCLES - 1));
  assign bist_busy = phase != PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cycles     <= '0;
      test_mbist_done <= 1'b0;
      test_mbist_fail <= 1'b0;
    end else begin
      if (start) begin
        bist_cycles <= '0;
      end else if (bist_busy && !(&bist_cycles)) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
      if (start) begin
        test_mbist_done <= 1'b0;
        test_mbist_fail <= 1'b0;
      end else if (finish) begin
        test_mbist_done <= 1'b1;
        test_mbist_fail <= |macro_fail;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  one_operation : assert property (
    @(posedge clk) disable iff (!rst_n) !(bist_cmd.read && bist_cmd.write)
  );

  done_after_run : assert property (
    @(posedge clk) disable iff (!rst_n) !(test_mbist_done && bist_busy)
  );

endmodule
