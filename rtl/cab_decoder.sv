// ============================================================================
// cab_decoder.sv : binary to one-hot decoder with predecoding
// ============================================================================

module cab_decoder #(
  parameter int WIDTH = 7
) (
  input  logic                   enable,
  input  logic [WIDTH-1:0]       index,
  output logic [(1<<WIDTH)-1:0]  select
);

  localparam int LOW_W  = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  // Both halves are decoded first, so each output is one two-input gate.
  logic [(1<<LOW_W)-1:0]  low;
  logic [(1<<HIGH_W)-1:0] high;

  always_comb begin
    for (int value = 0; value < (1 << LOW_W); value++) begin
      low[value] = index[LOW_W-1:0] == LOW_W'(value);
    end
    for (int value = 0; value < (1 << HIGH_W); value++) begin
      high[value] = enable && index[WIDTH-1:LOW_W] == HIGH_W'(value);
    end
    for (int value = 0; value < (1 << WIDTH); value++) begin
      select[value] = high[value >> LOW_W] && low[value & ((1 << LOW_W) - 1)];
    end
  end

endmodule
