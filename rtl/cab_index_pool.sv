// ============================================================================
// cab_index_pool.sv : free-index pool with a prefetched head
// ============================================================================

module cab_index_pool #(
  parameter int SIZE  = 128,
  parameter int WIDTH = $clog2(SIZE)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             take,
  input  logic             give,
  input  logic [WIDTH-1:0] give_index,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_index
);

  // ---------------------------------------------------------------------------
  // Lowest free index
  // ---------------------------------------------------------------------------
  // The head index sits in its own register and is already cleared from the
  // free vector, so a take needs no search in its own cycle.
  logic [SIZE-1:0]  free;
  logic [SIZE-1:0]  first;
  logic             first_any;
  logic [WIDTH-1:0] first_index;
  logic             refill;

  cab_pick_first #(
    .WIDTH (SIZE)
  ) u_first (
    .request (free),
    .grant   (first),
    .any     (first_any)
  );

  always_comb begin
    first_index = '0;
    for (int index = 0; index < SIZE; index++) begin
      if (first[index]) begin
        first_index = first_index | WIDTH'(index);
      end
    end
  end

  assign refill = !head_valid || take;

  // ---------------------------------------------------------------------------
  // Free vector and head
  // ---------------------------------------------------------------------------
  logic [SIZE-1:0]  returned;

  cab_decoder #(.WIDTH(WIDTH)) u_returned (.enable(give), .index(give_index), .select(returned));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= {{(SIZE - 1){1'b1}}, 1'b0};
      head_valid <= 1'b1;
      head_index <= '0;
    end else begin
      free <= (free & ~(first & {SIZE{refill}})) | returned;
      if (refill) begin
        head_valid <= first_any;
        head_index <= first_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  take_from_empty : assert property (
    @(posedge clk) disable iff (!rst_n) !take || head_valid
  );

  give_of_free : assert property (
    @(posedge clk) disable iff (!rst_n) !give || (!free[give_index] && !(head_valid && head_index == give_index))
  );

endmodule
