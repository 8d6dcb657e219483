// ============================================================================
// cab_clock_gate.sv : integrated clock gate
// ============================================================================

module cab_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Library cell, instantiated so that synthesis keeps the latch and gate
  // together and the timer checks the enable against the clock.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
