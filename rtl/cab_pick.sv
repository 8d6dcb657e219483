// ============================================================================
// cab_pick.sv : lowest-first picker with optional rotating start
// ============================================================================

module cab_pick #(
  parameter int WIDTH  = 128,
  parameter bit ROTATE = 1'b1
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] start,
  output logic [WIDTH-1:0]         grant,
  output logic                     any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] plain_grant;

  cab_pick_first #(.WIDTH(WIDTH)) u_plain (
    .request (request),
    .grant   (plain_grant),
    .any     (any)
  );

  if (ROTATE) begin : gen_rotate

    logic [WIDTH-1:0] upper;
    logic [WIDTH-1:0] upper_grant;
    logic             upper_any;

    // Requests at or above the start; the top index of a full power of
    // two is above every start
    for (genvar index = 0; index < WIDTH; index++) begin : gen_upper
      if (index == (1 << LEVELS) - 1) begin : gen_top
        assign upper[index] = request[index];
      end else begin : gen_compare
        assign upper[index] = request[index] & (LEVELS'(index) >= start);
      end
    end

    cab_pick_first #(.WIDTH(WIDTH)) u_upper (
      .request (upper),
      .grant   (upper_grant),
      .any     (upper_any)
    );

    assign grant = upper_any ? upper_grant : plain_grant;

  end else begin : gen_fixed

    // The start is not used by a fixed-priority picker
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LEVELS-1:0] unused_start;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_start = start;
    assign grant = plain_grant;

  end

endmodule
