// ============================================================================
// cab_credit_return.sv : H2D buffer advertisement and credit return
// ============================================================================

module cab_credit_return #(
  parameter int CREDITS = 8,
  parameter int DELAY   = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic arrive,
  input  logic consume,
  output logic credit_return,
  output logic quiet
);

  localparam int WAIT_W    = $clog2(DELAY);
  localparam int PENDING_W = $clog2(CREDITS + 1);

  logic [WAIT_W-1:0]    wait_count;
  logic                 started;
  logic [PENDING_W-1:0] pending;
  logic                 send;

  // Credits go out from the DELAY-th cycle after reset release, one a cycle
  assign started = wait_count == WAIT_W'(DELAY - 1);
  assign send    = started && (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count    <= '0;
      pending       <= PENDING_W'(CREDITS);
      credit_return <= 1'b0;
    end else begin
      if (!started) begin
        wait_count <= wait_count + 1'b1;
      end
      pending       <= pending + PENDING_W'(consume) - PENDING_W'(send);
      credit_return <= send;
    end
  end

  assign quiet = started && (pending == '0);

  // ---------------------------------------------------------------------------
  // Credits held by the link layer, for the checks only
  // ---------------------------------------------------------------------------
  logic [PENDING_W-1:0] link_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credits <= '0;
    end else begin
      link_credits <= link_credits + PENDING_W'(credit_return) - PENDING_W'(arrive);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !arrive || (link_credits != '0))
    else $error("H2D message arrived without a buffer");
  assert property (@(posedge clk) disable iff (!rst_n) !(consume && !send && pending == PENDING_W'(CREDITS)))
    else $error("H2D credit returned twice");

endmodule
