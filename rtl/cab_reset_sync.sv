// ============================================================================
// cab_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module cab_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first;

  // The only asynchronous reset of the block. Assertion reaches rst_n at
  // once, and release waits for two clock edges.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n <= first;
    end
  end

endmodule
