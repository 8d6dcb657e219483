// ============================================================================
// cab_pick_first.sv : lowest set bit by parallel prefix
// ============================================================================

module cab_pick_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  // A written-out prefix keeps the depth at LEVELS gates; a loop that ORs
  // bit by bit would give a chain as long as the vector.
  wire [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
      if (((index >> level) & 1) == 1) begin : gen_join
        assign prefix[level+1][index] = prefix[level][index] | prefix[level][((index >> level) << level) - 1];
      end else begin : gen_pass
        assign prefix[level+1][index] = prefix[level][index];
      end
    end
  end

  // Grant where nothing lower is requested
  assign grant[0] = request[0];
  for (genvar index = 1; index < WIDTH; index++) begin : gen_grant
    assign grant[index] = request[index] & !prefix[LEVELS][index-1];
  end

  assign any = prefix[LEVELS][WIDTH-1];

endmodule
