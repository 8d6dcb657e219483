// ============================================================================
// clock_gate_fault.sv : one register-file port clock gate held
// ============================================================================

`timescale 1ns/1ps

module clock_gate_fault;

  localparam realtime FAULT_FROM = 200.0;
  localparam realtime FAULT_HOLD = 100.0;

  string fault;

  // The enable is forced at the gate wrapper's pin, so the strobe and the
  // enable that the register file's own logic drives keep their values and
  // only the port clock shows the fault. In the workload run lane 0's ROB
  // bank 0 reads and writes from about cycle 225 on, so the window holds
  // strobes and idle cycles of both ports. The run ends with the window.
  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    #(FAULT_FROM);
    $display("clock gate fault %s at %0.1f ns", fault, $realtime);
    case (fault)
      "read_low":   force ishigaki_cab_tb.dut.u_lanes.gen_lane[0].u_lane.u_rob0_mem.u_rclk_gate.enable = 1'b0;
      "read_high":  force ishigaki_cab_tb.dut.u_lanes.gen_lane[0].u_lane.u_rob0_mem.u_rclk_gate.enable = 1'b1;
      "write_low":  force ishigaki_cab_tb.dut.u_lanes.gen_lane[0].u_lane.u_rob0_mem.u_wclk_gate.enable = 1'b0;
      "write_high": force ishigaki_cab_tb.dut.u_lanes.gen_lane[0].u_lane.u_rob0_mem.u_wclk_gate.enable = 1'b1;
      default:      ;
    endcase

    #(FAULT_HOLD);
    $display("clock gate fault %s ends the run at %0.1f ns", fault, $realtime);
    $finish;
  end

endmodule
