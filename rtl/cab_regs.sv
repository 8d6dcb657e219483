// ============================================================================
// cab_regs.sv : control and status registers on the core clock
// ============================================================================

module cab_regs
  import cab_pkg::*;
#(
  // The ID register's value, set by the top (the Ishigaki-CAB Interface
  // Specification, section 6)
  parameter logic [31:0] ID_VALUE = 32'h1CAB_0100
)
(
  input  logic              clk,
  input  logic              rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic              test_scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------------
  // Crossing from the APB slave
  // ---------------------------------------------------------------------------
  input  logic              apb_rst_n,
  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [11:0]       request_address,
  // Bits above those of the widest register field are not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       request_write_data,
  input  logic [3:0]        request_strobes,
  // verilator lint_on UNUSEDSIGNAL
  output logic              acknowledge_toggle,
  output logic [31:0]       response_read_data,
  output logic              response_error,

  // ---------------------------------------------------------------------------
  // Bridge status and events
  // ---------------------------------------------------------------------------
  input  logic              tracker_empty,
  input  logic              host_quiet,
  input  logic              axi_empty,
  input  logic              event_go_error,
  input  logic              event_poison,
  input  logic              event_unsupported,
  output logic              drain,
  output logic              copy_off,

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [15:0]       bist_cycles,
  input  logic [MACROS-1:0] bist_result,
  output logic              bist_start,
  output logic [MACROS-1:0] bist_inject
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [2:0]  REG_ID           = 3'd0;
  localparam logic [2:0]  REG_CONTROL      = 3'd1;
  localparam logic [2:0]  REG_STATUS       = 3'd2;
  localparam logic [2:0]  REG_ERROR        = 3'd3;
  localparam logic [2:0]  REG_BIST_CONTROL = 3'd4;
  localparam logic [2:0]  REG_BIST_RESULT  = 3'd5;
  localparam logic [2:0]  REG_BIST_CYCLES  = 3'd6;
  localparam logic [2:0]  REG_BIST_INJECT  = 3'd7;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic apb_running;
  logic request_seen;

  cab_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  cab_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic        request_taken;
  logic        take;
  logic        access;
  logic        access_write;
  logic [11:0] access_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]  access_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  access_strobes;

  assign take = apb_running & (request_seen != request_taken);

  // The request fields have been stable since before the toggle, so they
  // are captured once the synchronized toggle shows a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken  <= 1'b0;
      access         <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      access_strobes <= '0;
    end else begin
      access <= take;
      if (!apb_running) begin
        request_taken <= 1'b0;
      end else if (take) begin
        request_taken <= request_seen;
      end
      if (take) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_write_data[8:0];
        access_strobes <= request_strobes[1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic       mapped;
  logic [2:0] word;
  logic       write_enable;

  assign mapped       = (access_address[11:5] == '0) & (access_address[1:0] == 2'b00);
  assign word         = access_address[4:2];
  assign write_enable = access & access_write & mapped;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic       drain_control;
  logic [2:0] error_status;
  logic [2:0] error_clear;
  logic [4:0] inject_macro;
  logic       inject_enable;
  logic       idle;

  assign error_clear = (write_enable && word == REG_ERROR && access_strobes[0]) ? access_data[2:0] : 3'b000;
  assign idle        = drain_control & axi_empty & tracker_empty & host_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_control <= 1'b0;
      copy_off      <= 1'b0;
      error_status  <= '0;
      inject_macro  <= '0;
      inject_enable <= 1'b0;
      bist_start    <= 1'b0;
      drain         <= 1'b0;
    end else begin
      if (write_enable && word == REG_CONTROL && access_strobes[0]) begin
        drain_control <= access_data[0];
        copy_off      <= access_data[1];
      end
      error_status <= (error_status & ~error_clear) | {event_unsupported, event_poison, event_go_error};
      if (write_enable && word == REG_BIST_INJECT && access_strobes[0]) begin
        inject_macro <= access_data[4:0];
      end
      if (write_enable && word == REG_BIST_INJECT && access_strobes[1]) begin
        inject_enable <= access_data[8];
      end
      bist_start <= write_enable && word == REG_BIST_CONTROL && access_strobes[0] && access_data[0];
      drain      <= drain_control | bist_busy;
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : gen_inject
    assign bist_inject[i] = inject_enable & (inject_macro == 5'(i));
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (word)
      REG_ID:           read_value = ID_VALUE;
      REG_CONTROL:      read_value = {30'd0, copy_off, drain_control};
      REG_STATUS:       read_value = {28'd0, bist_fail, bist_done, bist_busy, idle};
      REG_ERROR:        read_value = {29'd0, error_status};
      REG_BIST_RESULT:  read_value = {{(32 - MACROS){1'b0}}, bist_result};
      REG_BIST_CYCLES:  read_value = {16'd0, bist_cycles};
      REG_BIST_INJECT:  read_value = {23'd0, inject_enable, 3'd0, inject_macro};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!apb_running) begin
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= request_taken;
    end
  end

  // No reset here. A core reset that falls after the acknowledge has left
  // must not change the response that the APB side is about to take.
  always_ff @(posedge clk) begin
    if (access) begin
      response_read_data <= (access_write || !mapped) ? '0 : read_value;
      response_error     <= ~mapped;
    end
  end

endmodule
