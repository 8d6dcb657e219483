// ============================================================================
// ishigaki_cab_e112_tb.sv : testbench top of ishigaki_cab_e112
// ============================================================================

`timescale 1ns/1ps

module ishigaki_cab_e112_tb;

  import cab_pkg::*;
  import cab_reference::*;
  import cab_tb_pkg::*;

  // Tracker entries that ishigaki_cab_e112 sets at its own top
  localparam int ENTRIES = 112;

  `include "tb/cab_tb_bench.svh"

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  ishigaki_cab_e112 dut (.*);

endmodule
