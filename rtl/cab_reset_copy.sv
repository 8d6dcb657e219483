// ============================================================================
// cab_reset_copy.sv : retimed copy of a synchronized reset
// ============================================================================

module cab_reset_copy (
  input  logic clk,
  input  logic async_rst_n,
  input  logic rst_n_in,
  output logic rst_n
);

  // Asserted with the raw reset at once, released one edge after rst_n_in,
  // which is already synchronized, so every copy releases on the same edge.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= rst_n_in;
    end
  end

endmodule
