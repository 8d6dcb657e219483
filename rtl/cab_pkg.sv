// ============================================================================
// cab_pkg.sv : sizes, message codes and shared types
// ============================================================================

package cab_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int ENTRIES      = 48;    // tracker entries, 48 to 128
  localparam int CQID_W       = 7;
  localparam int ADDR_W       = 52;
  localparam int LINE_W       = 46;    // line address, bits 51:6
  localparam int ID_W         = 6;
  localparam int IDS          = 64;
  localparam int DATA_W       = 512;
  localparam int STRB_W       = 64;
  localparam int UQID_W       = 12;
  localparam int LANES        = 8;
  localparam int LANE_W       = 64;
  localparam int MB_SLOTS     = 128;
  localparam int MB_SLOT_W    = 7;
  localparam int ROB_SLOTS    = 256;
  localparam int ROB_SLOT_W   = 8;
  localparam int BURSTS       = 128;   // order-queue words per direction
  localparam int BURST_W      = 7;
  localparam int BEAT_W       = 6;     // line in burst, at most 64 lines
  localparam int MACROS       = 29;
  localparam int MEM_DEPTH    = 128;
  localparam int MEM_ADDR_W   = 7;
  localparam int MEM_W        = 64;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  localparam int H2D_REQ_CREDITS  = 8;
  localparam int H2D_RSP_CREDITS  = 8;
  localparam int H2D_DATA_CREDITS = 8;
  localparam int CREDIT_W         = 8;   // D2H credit counters
  localparam int CREDIT_DELAY     = 16;  // cycles after reset release before credits are returned

  // ---------------------------------------------------------------------------
  // D2H Req opcodes
  // ---------------------------------------------------------------------------
  localparam logic [4:0] D2H_RDCURR      = 5'b00001;
  localparam logic [4:0] D2H_RDOWN       = 5'b00010;
  localparam logic [4:0] D2H_ITOMWR      = 5'b00110;
  localparam logic [4:0] D2H_DIRTYEVICT  = 5'b01010;

  // ---------------------------------------------------------------------------
  // D2H Rsp opcodes
  // ---------------------------------------------------------------------------
  localparam logic [4:0] RSP_IHITI       = 5'b00100;
  localparam logic [4:0] RSP_VHITV       = 5'b00110;
  localparam logic [4:0] RSP_IHITSE      = 5'b00101;
  localparam logic [4:0] RSP_IFWDM       = 5'b01111;
  localparam logic [4:0] RSP_VFWDV       = 5'b10110;

  // ---------------------------------------------------------------------------
  // H2D Req opcodes
  // ---------------------------------------------------------------------------
  localparam logic [2:0] SNP_DATA        = 3'b001;
  localparam logic [2:0] SNP_INV         = 3'b010;
  localparam logic [2:0] SNP_CUR         = 3'b011;

  // ---------------------------------------------------------------------------
  // H2D Rsp opcodes and GO states
  // ---------------------------------------------------------------------------
  localparam logic [3:0] H2D_WRITEPULL        = 4'b0001;
  localparam logic [3:0] H2D_GO               = 4'b0100;
  localparam logic [3:0] H2D_GO_WRITEPULL     = 4'b0101;
  localparam logic [3:0] H2D_GO_WRITEPULL_DROP = 4'b1000;
  localparam logic [3:0] H2D_GO_ERR_WRITEPULL = 4'b1111;

  localparam logic [3:0] GO_STATE_S      = 4'b0001;
  localparam logic [3:0] GO_STATE_E      = 4'b0010;
  localparam logic [3:0] GO_STATE_I      = 4'b0011;
  localparam logic [3:0] GO_STATE_ERR    = 4'b0100;
  localparam logic [3:0] GO_STATE_M      = 4'b0110;

  // ---------------------------------------------------------------------------
  // AXI
  // ---------------------------------------------------------------------------
  localparam logic [1:0] AXI_BURST_INCR  = 2'b01;
  localparam logic [2:0] AXI_SIZE_LINE   = 3'd6;
  localparam logic [1:0] AXI_RESP_OKAY   = 2'b00;
  localparam logic [1:0] AXI_RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Request kinds on the tracker request path
  // ---------------------------------------------------------------------------
  localparam logic [1:0] REQ_READ        = 2'd0;
  localparam logic [1:0] REQ_WRITE_FULL  = 2'd1;
  localparam logic [1:0] REQ_WRITE_PART  = 2'd2;

  // ---------------------------------------------------------------------------
  // Memory BIST command, broadcast to every collar
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                   active;       // collar selects the BIST side
    logic                   clear;        // clear the fail flag
    logic                   write;        // write the pattern at addr
    logic                   read;         // read addr, compared in the collar two cycles later
    logic                   invert;       // pattern is the inverted background
    logic                   checkerboard; // checkerboard background, else solid
    logic                   stripe;       // odd bits of the pattern inverted as well
    logic                   mask_odd;     // write enables of the odd bits
    logic                   mask_even;    // write enables of the even bits
    logic [MEM_ADDR_W-1:0]  addr;
  } bist_cmd_t;

endpackage
