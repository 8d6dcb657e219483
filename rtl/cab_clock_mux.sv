// ============================================================================
// cab_clock_mux.sv : test clock mux
// ============================================================================

module cab_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Library cells, so that the constraints find the mux by name and
  // synthesis cannot merge it into other logic. The select is static
  // within a mode, so no glitch-free switching is needed.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
