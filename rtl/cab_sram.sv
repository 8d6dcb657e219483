// ============================================================================
// cab_sram.sv : 128x64 macro wrapper with BIST collar
// ============================================================================

module cab_sram
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------
  input  bist_cmd_t             bist_cmd,
  input  logic                  bist_inject,
  output logic                  bist_fail,

  // ---------------------------------------------------------------------------
  // Functional read and write ports
  // ---------------------------------------------------------------------------
  input  logic                  read,
  input  logic [MEM_ADDR_W-1:0] read_addr,
  output logic [MEM_W-1:0]      read_data,
  input  logic                  write,
  input  logic [MEM_ADDR_W-1:0] write_addr,
  input  logic [MEM_W-1:0]      write_data,
  input  logic [MEM_W-1:0]      write_mask
);

  // ---------------------------------------------------------------------------
  // Command stage
  // ---------------------------------------------------------------------------
  bist_cmd_t command;
  logic      inject;

  // The broadcast crosses the die, so it is registered beside the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
      inject  <= 1'b0;
    end else begin
      command <= bist_cmd;
      inject  <= bist_inject;
    end
  end

  // ---------------------------------------------------------------------------
  // Test pattern
  // ---------------------------------------------------------------------------
  logic [MEM_W-1:0] odd_bits;
  logic [MEM_W-1:0] pattern;
  logic [MEM_W-1:0] pattern_mask;

  assign odd_bits     = {(MEM_W / 2){2'b10}};
  assign pattern      = ({MEM_W{command.checkerboard}} & (odd_bits ^ {MEM_W{command.addr[0]}}))
                      ^ {MEM_W{command.invert}}
                      ^ ({MEM_W{command.stripe}} & odd_bits);
  assign pattern_mask = {(MEM_W / 2){command.mask_odd, command.mask_even}};

  // ---------------------------------------------------------------------------
  // Macro input mux
  // ---------------------------------------------------------------------------
  logic                  macro_read;
  logic [MEM_ADDR_W-1:0] macro_read_addr;
  logic                  macro_write;
  logic [MEM_ADDR_W-1:0] macro_write_addr;
  logic [MEM_W-1:0]      macro_write_data;
  logic [MEM_W-1:0]      macro_write_mask;
  logic [MEM_W-1:0]      macro_read_data;

  assign macro_read       = command.active ? command.read : read;
  assign macro_read_addr  = command.active ? command.addr : read_addr;
  assign macro_write      = command.active ? command.write : write;
  assign macro_write_addr = command.active ? command.addr : write_addr;
  assign macro_write_data = command.active ? pattern : write_data;
  assign macro_write_mask = command.active ? pattern_mask : write_mask;

  // ---------------------------------------------------------------------------
  // Port clocks
  // ---------------------------------------------------------------------------
  // Each port's clock is gated by its own strobe, in function and in BIST, so
  // that the macro sees an edge only in a cycle in which that port reads or
  // writes. The gate's latch takes the strobe while the clock is low, the
  // same value that the port samples at the edge. The macro holds no scan
  // flip-flop and needs no edge to shift, so the test enable is tied low and
  // the strobes gate the clock in every mode.
  logic read_clock_enable;
  logic write_clock_enable;
  logic read_port_clk;
  logic write_port_clk;

  assign read_clock_enable  = macro_read;
  assign write_clock_enable = macro_write;

  cab_clock_gate u_rclk_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (read_port_clk)
  );

  cab_clock_gate u_wclk_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (write_port_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_port_clk),
    .wclk      (write_port_clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_addr),
    .rdata_out (macro_read_data),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read;
    end
  end

  cab_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // ---------------------------------------------------------------------------
  // Expected data, aligned with the read data register
  // ---------------------------------------------------------------------------
  logic [1:0] check;
  logic [1:0] check_invert;
  logic [1:0] check_checkerboard;
  logic [1:0] check_stripe;
  logic [1:0] check_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check              <= '0;
      check_invert       <= '0;
      check_checkerboard <= '0;
      check_stripe       <= '0;
      check_row          <= '0;
    end else begin
      check              <= {check[0], command.active & command.read};
      check_invert       <= {check_invert[0], command.invert};
      check_checkerboard <= {check_checkerboard[0], command.checkerboard};
      check_stripe       <= {check_stripe[0], command.stripe};
      check_row          <= {check_row[0], command.addr[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and sticky fail flag
  // ---------------------------------------------------------------------------
  logic [MEM_W-1:0] expected;
  logic             mismatch;

  // An injected fail inverts the expected word, so every compare fails.
  assign expected = ({MEM_W{check_checkerboard[1]}} & (odd_bits ^ {MEM_W{check_row[1]}}))
                  ^ {MEM_W{check_invert[1] ^ inject}}
                  ^ ({MEM_W{check_stripe[1]}} & odd_bits);
  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (command.clear) begin
      bist_fail <= 1'b0;
    end else if (check[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Each port clock must rise at exactly the edges of clk at which its strobe
  // is high. The gate's output rises in the same time step as clk, so its
  // edges are counted on their own, and the count and the strobes are taken
  // again at the falling edge of clk and judged at the next rising edge. A
  // cycle whose edge came in reset is not judged, because the strobes are
  // unknown in four-state simulation until the reset has acted.
  logic [3:0] read_edges  = '0;
  logic [3:0] write_edges = '0;

  always @(posedge read_port_clk) begin
    read_edges <= read_edges + 4'd1;
  end

  always @(posedge write_port_clk) begin
    write_edges <= write_edges + 4'd1;
  end

  // Strobes at the edge
  logic read_strobe;
  logic write_strobe;
  logic edge_out_of_reset;

  always @(posedge clk) begin
    read_strobe       <= macro_read;
    write_strobe      <= macro_write;
    edge_out_of_reset <= rst_n;
  end

  // Edges and strobes of the cycle
  logic [3:0] read_edges_seen;
  logic [3:0] write_edges_seen;
  logic [3:0] read_cycle_edges;
  logic [3:0] write_cycle_edges;
  logic       read_cycle_strobe;
  logic       write_cycle_strobe;
  logic       cycle_out_of_reset = 1'b0;

  always @(negedge clk) begin
    read_cycle_edges   <= read_edges - read_edges_seen;
    write_cycle_edges  <= write_edges - write_edges_seen;
    read_edges_seen    <= read_edges;
    write_edges_seen   <= write_edges;
    read_cycle_strobe  <= read_strobe;
    write_cycle_strobe <= write_strobe;
    cycle_out_of_reset <= edge_out_of_reset;
  end

  read_strobe_meets_edge : assert property (
    @(posedge clk) disable iff (!rst_n) !cycle_out_of_reset || !read_cycle_strobe || read_cycle_edges == 4'd1
  );

  read_edge_only_on_strobe : assert property (
    @(posedge clk) disable iff (!rst_n) !cycle_out_of_reset || read_cycle_strobe || read_cycle_edges == 4'd0
  );

  write_strobe_meets_edge : assert property (
    @(posedge clk) disable iff (!rst_n) !cycle_out_of_reset || !write_cycle_strobe || write_cycle_edges == 4'd1
  );

  write_edge_only_on_strobe : assert property (
    @(posedge clk) disable iff (!rst_n) !cycle_out_of_reset || write_cycle_strobe || write_cycle_edges == 4'd0
  );
`endif

endmodule
