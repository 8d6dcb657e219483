// ============================================================================
// cab_onehot_mux.sv : AND-OR selection by a one-hot word
// ============================================================================

module cab_onehot_mux #(
  parameter int COUNT = 128,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0]            select,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            result
);

  always_comb begin
    result = '0;
    for (int index = 0; index < COUNT; index++) begin
      result = result | (data[index] & {WIDTH{select[index]}});
    end
  end

endmodule
