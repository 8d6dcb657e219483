// ============================================================================
// cab_credit_counter.sv : D2H credits held against the link layer
// ============================================================================

module cab_credit_counter
  import cab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic credit_return,
  input  logic spend,
  output logic available
);

  logic                returned;
  logic                spent;
  logic [CREDIT_W-1:0] count;

  // The return pin is registered at the port and counted a cycle later. A
  // spend is registered too and taken off a cycle later, which keeps the
  // late pick out of the adder; available allows for it at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      spent    <= 1'b0;
      count    <= '0;
    end else begin
      returned <= credit_return;
      spent    <= spend;
      count    <= count + CREDIT_W'(returned) - CREDIT_W'(spent);
    end
  end

  assign available = spent ? (count > CREDIT_W'(1)) : (count != '0);

  // Counter bounds
  assert property (@(posedge clk) disable iff (!rst_n) !spend || available)
    else $error("D2H credit spent with none held");
  assert property (@(posedge clk) disable iff (!rst_n) !(returned && !spent && count == '1))
    else $error("D2H credit counter overflow");

endmodule
