// ============================================================================
// cab_skid_buffer.sv : two-place port register with registered ready
// ============================================================================

module cab_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_open;
  logic             spare_valid_next;

  assign take      = in_valid && in_ready;
  assign main_open = !out_valid || out_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (main_open) begin
      spare_valid_next = 1'b0;
    end else if (take) begin
      spare_valid_next = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid flags and ready
  // ---------------------------------------------------------------------------
  // The ready is taken from the next state, so a beat offered while the main
  // place drains is never refused and the port runs every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else begin
      if (main_open) begin
        out_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next && !block;
    end
  end

  // ---------------------------------------------------------------------------
  // Data places
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (main_open) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (take) begin
        out_data <= in_data;
      end
    end
    if (take && !main_open) begin
      spare_data <= in_data;
    end
  end

endmodule
