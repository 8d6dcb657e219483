// ============================================================================
// cab_out_queue.sv : response queue behind an output port register
// ============================================================================

module cab_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             reserve,
  output logic             space,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  // Two port places and DEPTH - 1 entries hold DEPTH + 1 responses.
  localparam int ENTRIES   = DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W   = $clog2(DEPTH + 2);
  localparam int SLICE_W   = 8;
  localparam int SLICES    = (WIDTH + SLICE_W - 1) / SLICE_W;

  // ---------------------------------------------------------------------------
  // Reservations
  // ---------------------------------------------------------------------------
  // A reservation is made when the read that fills an entry is issued, so
  // every entry in flight has a place when it arrives, whatever out_ready does.
  logic [COUNT_W-1:0] used;
  logic               leave;

  assign leave = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (reserve != leave) begin
      used <= reserve ? used + 1'b1 : used - 1'b1;
    end
  end

  assign space = (used < COUNT_W'(DEPTH + 1));
  assign empty = (used == '0);

  // ---------------------------------------------------------------------------
  // Port places
  // ---------------------------------------------------------------------------
  // The two port places are filled and drained in turn. out_ready moves only
  // the drain pointer and the valid flags; a place loads from registered
  // state alone, so the wide enables never wait for the port.
  logic [1:0]           place_valid;
  logic [1:0]           place_valid_next;
  logic                 fill;
  logic                 drain;
  logic                 drain_next;
  logic [SLICES-1:0]    drain_copy;
  logic                 load;
  logic [COUNT_W-1:0]   count;

  assign load       = !place_valid[fill] && (count != '0 || push);
  assign drain_next = drain ^ leave;

  always_comb begin
    for (int place = 0; place < 2; place++) begin
      place_valid_next[place] = (place_valid[place] && !(leave && drain == place[0]))
                             || (load && fill == place[0]);
    end
  end

  // Every slice of the port data has its own copy of the drain pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      fill        <= 1'b0;
      drain       <= 1'b0;
      drain_copy  <= '0;
      out_valid   <= 1'b0;
    end else begin
      place_valid <= place_valid_next;
      out_valid   <= place_valid_next[drain_next];
      if (load) begin
        fill <= !fill;
      end
      if (leave) begin
        drain      <= !drain;
        drain_copy <= ~drain_copy;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry pointers
  // ---------------------------------------------------------------------------
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic                 from_entry;
  logic                 to_entry;

  assign from_entry = load && (count != '0);
  assign to_entry   = push && !(load && count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (from_entry) begin
        read_pointer <= (read_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_entry) begin
        write_pointer <= (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_entry != to_entry) begin
        count <= to_entry ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] entry [ENTRIES];

  for (genvar place = 0; place < ENTRIES; place++) begin : gen_entry

    logic             write_enable;
    logic [WIDTH-1:0] value;

    assign write_enable = to_entry && write_pointer == POINTER_W'(place);
    assign entry[place] = value;

    if (GATED) begin : gen_gated

      logic entry_clk;

      cab_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end

    end else begin : gen_plain

      always_ff @(posedge clk) begin
        if (write_enable) begin
          value <= push_data;
        end
      end

    end

  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // An empty place takes the queue head in every cycle, and its valid flag
  // says whether that was a response.
  logic [WIDTH-1:0] place_input;
  logic [WIDTH-1:0] place_data [2];

  assign place_input = (count != '0) ? entry[read_pointer] : push_data;

  always_ff @(posedge clk) begin
    for (int place = 0; place < 2; place++) begin
      if (!place_valid[place]) begin
        place_data[place] <= place_input;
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
  push_reserved : assert property (
    @(posedge clk) disable iff (!rst_n) !to_entry || count < COUNT_W'(ENTRIES) || from_entry
  );

  reserve_within_space : assert property (
    @(posedge clk) disable iff (!rst_n) !reserve || space
  );

  drain_copies_agree : assert property (
    @(posedge clk) disable iff (!rst_n) drain_copy == {SLICES{drain}}
  );

  if (!GATED) begin : gen_scan_unused
    // The test enable only reaches the entry clock gates.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_test_scan_en;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_test_scan_en = test_scan_en;
  end

endmodule
