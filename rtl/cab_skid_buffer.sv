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

  localparam int SLICE_W = 32;
  localparam int SLICES  = (WIDTH + SLICE_W - 1) / SLICE_W;

  logic              take;
  logic              leave;
  logic [1:0]        place_valid;
  logic [1:0]        place_valid_next;
  logic              fill;
  logic              drain;
  logic              drain_next;
  logic [SLICES-1:0] drain_copy;

  assign take       = in_valid && in_ready;
  assign leave      = out_valid && out_ready;
  assign drain_next = drain ^ leave;

  always_comb begin
    for (int place = 0; place < 2; place++) begin
      place_valid_next[place] = (place_valid[place] && !(leave && drain == place[0]))
                             || (take && fill == place[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Valid flags and ready
  // ---------------------------------------------------------------------------
  // The ready is taken from the next state, so a beat offered while a place
  // drains is never refused and the port runs every cycle. Every slice of
  // the data has its own copy of the drain pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      fill        <= 1'b0;
      drain       <= 1'b0;
      drain_copy  <= '0;
      out_valid   <= 1'b0;
      in_ready    <= 1'b1;
    end else begin
      place_valid <= place_valid_next;
      out_valid   <= place_valid_next[drain_next];
      in_ready    <= !(&place_valid_next) && !block;
      if (take) begin
        fill <= !fill;
      end
      if (leave) begin
        drain      <= !drain;
        drain_copy <= ~drain_copy;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data places
  // ---------------------------------------------------------------------------
  // An empty place samples the port in every cycle, so the wide enables come
  // from the valid flags and never from in_valid.
  logic [WIDTH-1:0] place_data [2];

  always_ff @(posedge clk) begin
    for (int place = 0; place < 2; place++) begin
      if (!place_valid[place]) begin
        place_data[place] <= in_data;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice

    localparam int LOW  = slice * SLICE_W;
    localparam int HIGH = (LOW + SLICE_W < WIDTH) ? LOW + SLICE_W - 1 : WIDTH - 1;

    assign out_data[HIGH:LOW] = drain_copy[slice] ? place_data[1][HIGH:LOW] : place_data[0][HIGH:LOW];

  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  drain_copies_agree : assert property (
    @(posedge clk) disable iff (!rst_n) drain_copy == {SLICES{drain}}
  );

endmodule
