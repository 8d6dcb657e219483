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

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 2);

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
  // Entry pointers
  // ---------------------------------------------------------------------------
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 load;
  logic                 from_entry;
  logic                 to_entry;

  assign load       = !out_valid || out_ready;
  assign from_entry = load && (count != '0);
  assign to_entry   = push && !(load && count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (from_entry) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_entry) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_entry != to_entry) begin
        count <= to_entry ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar place = 0; place < DEPTH; place++) begin : gen_entry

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
  // Output port register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= (count != '0) || push;
    end
  end

  always_ff @(posedge clk) begin
    if (from_entry) begin
      out_data <= entry[read_pointer];
    end else if (load && push) begin
      out_data <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  push_reserved : assert property (
    @(posedge clk) disable iff (!rst_n) !to_entry || count < COUNT_W'(DEPTH) || from_entry
  );

  reserve_within_space : assert property (
    @(posedge clk) disable iff (!rst_n) !reserve || space
  );

  if (!GATED) begin : gen_scan_unused
    // The test enable only reaches the entry clock gates.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_test_scan_en;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_test_scan_en = test_scan_en;
  end

endmodule
