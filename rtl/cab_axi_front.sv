// ============================================================================
// cab_axi_front.sv : AXI port registers, burst split and line issue
// ============================================================================

module cab_axi_front
  import cab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // ---------------------------------------------------------------------------
  // AXI write address
  // ---------------------------------------------------------------------------
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [ID_W-1:0]       axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_awlock,
  input  logic [3:0]            axi_awcache,
  input  logic [2:0]            axi_awprot,
  input  logic [3:0]            axi_awqos,

  // ---------------------------------------------------------------------------
  // AXI write data
  // ---------------------------------------------------------------------------
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [DATA_W-1:0]     axi_wdata,
  input  logic [STRB_W-1:0]     axi_wstrb,
  input  logic                  axi_wlast,

  // ---------------------------------------------------------------------------
  // AXI read address
  // ---------------------------------------------------------------------------
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [ID_W-1:0]       axi_arid,
  input  logic [ADDR_W-1:0]     axi_araddr,
  input  logic [7:0]            axi_arlen,
  input  logic [2:0]            axi_arsize,
  input  logic [1:0]            axi_arburst,
  input  logic                  axi_arlock,
  input  logic [3:0]            axi_arcache,
  input  logic [2:0]            axi_arprot,
  input  logic [3:0]            axi_arqos,

  // ---------------------------------------------------------------------------
  // Read order: burst word and ROB run
  // ---------------------------------------------------------------------------
  output logic                  ar_push,
  output logic [ID_W-1:0]       ar_push_id,
  output logic [7:0]            ar_push_len,
  output logic                  ar_push_unsupported,
  input  logic                  ar_word_valid,
  input  logic [BURST_W-1:0]    ar_word,
  input  logic [ROB_SLOT_W:0]   ar_free_slots,
  input  logic [ROB_SLOT_W-1:0] ar_first_slot,

  // ---------------------------------------------------------------------------
  // Write order: burst word and dropped bursts
  // ---------------------------------------------------------------------------
  output logic                  aw_push,
  output logic [ID_W-1:0]       aw_push_id,
  output logic [BEAT_W:0]       aw_push_lines,
  output logic                  aw_push_unsupported,
  input  logic                  aw_word_valid,
  input  logic [BURST_W-1:0]    aw_word,
  output logic                  w_drop_done_valid,
  output logic [BURST_W-1:0]    w_drop_done_burst,

  // ---------------------------------------------------------------------------
  // Line requests to the tracker
  // ---------------------------------------------------------------------------
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [1:0]            req_kind,
  output logic [LINE_W-1:0]     req_line,
  output logic [ID_W-1:0]       req_id,
  output logic [ROB_SLOT_W-1:0] req_slot,
  output logic [BURST_W-1:0]    req_burst,
  input  logic                  mb_free_valid,
  input  logic [MB_SLOT_W-1:0]  mb_free_slot,
  input  logic                  mb_host_write_next,

  // ---------------------------------------------------------------------------
  // Merge-buffer and mask write
  // ---------------------------------------------------------------------------
  output logic                  mb_axi_write,
  output logic [MB_SLOT_W-1:0]  mb_axi_slot,
  output logic [DATA_W-1:0]     mb_axi_data,
  output logic [STRB_W-1:0]     mb_axi_strb,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  input  logic                  drain,
  input  logic                  read_idle,
  input  logic                  write_idle,
  output logic                  axi_empty,
  output logic                  event_unsupported
);

  // ===========================================================================
  // R0: port registers
  // ===========================================================================
  localparam int AX_W = ID_W + LINE_W + 8 + 3 + 2;

  logic                  aw_valid;
  logic                  aw_take;
  logic [AX_W-1:0]       aw_fields;
  logic [ID_W-1:0]       aw_id;
  logic [LINE_W-1:0]     aw_line;
  logic [7:0]            aw_len;
  logic [2:0]            aw_size;
  logic [1:0]            aw_burst;

  logic aw_block;
  logic w_block;

  cab_skid_buffer #(
    .WIDTH (AX_W)
  ) u_aw_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .block     (aw_block),
    .in_valid  (axi_awvalid),
    .in_ready  (axi_awready),
    .in_data   ({axi_awid, axi_awaddr[ADDR_W-1:6], axi_awlen, axi_awsize, axi_awburst}),
    .out_valid (aw_valid),
    .out_ready (aw_take),
    .out_data  (aw_fields)
  );

  assign {aw_id, aw_line, aw_len, aw_size, aw_burst} = aw_fields;

  logic                  ar_valid;
  logic                  ar_take;
  logic [AX_W-1:0]       ar_fields;
  logic [ID_W-1:0]       ar_id;
  logic [LINE_W-1:0]     ar_line;
  logic [7:0]            ar_len;
  logic [2:0]            ar_size;
  logic [1:0]            ar_burst;

  cab_skid_buffer #(
    .WIDTH (AX_W)
  ) u_ar_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .block     (drain),
    .in_valid  (axi_arvalid),
    .in_ready  (axi_arready),
    .in_data   ({axi_arid, axi_araddr[ADDR_W-1:6], axi_arlen, axi_arsize, axi_arburst}),
    .out_valid (ar_valid),
    .out_ready (ar_take),
    .out_data  (ar_fields)
  );

  assign {ar_id, ar_line, ar_len, ar_size, ar_burst} = ar_fields;

  logic                  w_valid;
  logic                  w_take;
  logic [DATA_W-1:0]     w_data;
  logic [STRB_W-1:0]     w_strb;

  cab_skid_buffer #(
    .WIDTH (DATA_W + STRB_W)
  ) u_w_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .block     (w_block),
    .in_valid  (axi_wvalid),
    .in_ready  (axi_wready),
    .in_data   ({axi_wdata, axi_wstrb}),
    .out_valid (w_valid),
    .out_ready (w_take),
    .out_data  ({w_data, w_strb})
  );

  // ===========================================================================
  // R0: W beats owed under drain
  // ===========================================================================
  // owed counts the W beats that AW bursts taken at the port still need, less
  // the beats taken at the W port, so it is negative while beats wait ahead
  // of their AW. Under drain the W port takes only beats that are owed, and
  // the AW port only the AW of beats taken ahead, so every burst and beat
  // handed over completes and the front end empties. A burst is counted in
  // the cycle after its handshake, so a second AW waits for that count.
  localparam int OWED_W = 11;

  logic                     aw_handshake;
  logic                     w_handshake;
  logic                     aw_counted;
  logic [7:0]               aw_counted_len;
  logic signed [OWED_W-1:0] owed;
  logic signed [OWED_W-1:0] owed_base;
  logic                     owed_none;
  logic                     owed_one;
  logic                     owed_ahead;
  logic                     w_open_next;
  logic                     aw_open_next;

  assign aw_handshake = axi_awvalid && axi_awready;
  assign w_handshake  = axi_wvalid && axi_wready;
  assign owed_base    = owed + (aw_counted ? OWED_W'(aw_counted_len) + 1'b1 : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_counted <= 1'b0;
      owed       <= '0;
    end else begin
      aw_counted <= aw_handshake;
      owed       <= owed_base - OWED_W'(w_handshake);
    end
  end

  always_ff @(posedge clk) begin
    aw_counted_len <= axi_awlen;
  end

  // The port readies are registered, so the count after this cycle's W
  // handshake decides; the compares come before the handshake's select.
  assign owed_none    = owed_base <= 0;
  assign owed_one     = owed_base <= 1;
  assign owed_ahead   = owed_base < 0;
  assign w_open_next  = w_handshake ? !owed_one : !owed_none;
  assign aw_open_next = (w_handshake ? owed_none : owed_ahead) && !aw_handshake;
  assign w_block      = drain && !w_open_next;
  assign aw_block     = drain && !aw_open_next;

  // ===========================================================================
  // R1: acceptance
  // ===========================================================================
  logic       ar_unsupported;
  logic       aw_unsupported;
  logic [8:0] ar_page_end;
  logic [8:0] aw_page_end;

  // Line bits 5:0 are address bits 11:6, the line within its 4 KB page.
  assign ar_page_end    = {3'b000, ar_line[5:0]} + {1'b0, ar_len};
  assign aw_page_end    = {3'b000, aw_line[5:0]} + {1'b0, aw_len};
  assign ar_unsupported = ar_burst != AXI_BURST_INCR || ar_size != AXI_SIZE_LINE || ar_page_end > 9'd63;
  assign aw_unsupported = aw_burst != AXI_BURST_INCR || aw_size != AXI_SIZE_LINE || aw_page_end > 9'd63;

  // Read split register
  logic                  split_read_valid;
  logic [LINE_W-1:0]     split_read_line;
  logic [BEAT_W-1:0]     split_read_left;
  logic [ROB_SLOT_W-1:0] split_read_slot;
  logic [ID_W-1:0]       split_read_id;
  logic [BURST_W-1:0]    split_read_burst;

  // Write split register
  logic                  split_write_valid;
  logic [LINE_W-1:0]     split_write_line;
  logic [7:0]            split_write_left;
  logic                  split_write_last;
  logic [ID_W-1:0]       split_write_id;
  logic [BURST_W-1:0]    split_write_burst;
  logic                  split_write_unsupported;

  logic grant_read;
  logic grant_write;
  logic choose_write;
  logic drop_beat;
  logic split_read_open;
  logic split_write_open;

  assign split_read_open  = !split_read_valid || (grant_read && split_read_left == '0);
  assign split_write_open = !split_write_valid || ((grant_write || drop_beat) && split_write_last);

  // A supported read needs its whole ROB run; an unsupported one needs only
  // its order word and never enters the split register.
  assign ar_take = ar_valid
                && ar_word_valid
                && (ar_unsupported || (ar_free_slots > {1'b0, ar_len} && split_read_open));
  assign aw_take = aw_valid && aw_word_valid && split_write_open;

  assign ar_push             = ar_take;
  assign ar_push_id          = ar_id;
  assign ar_push_len         = ar_len;
  assign ar_push_unsupported = ar_unsupported;

  assign aw_push             = aw_take;
  assign aw_push_id          = aw_id;
  assign aw_push_lines       = aw_unsupported ? (BEAT_W + 1)'(1) : {1'b0, aw_len[BEAT_W-1:0]} + 1'b1;
  assign aw_push_unsupported = aw_unsupported;

  // ===========================================================================
  // R1: split and arbitration
  // ===========================================================================
  logic host_merge;
  logic issue_open;
  logic read_line_ready;
  logic write_line_ready;
  logic prefer_write;
  logic slot_valid;
  logic [MB_SLOT_W-1:0] slot_index;
  logic full_line;

  // The host merge owns the merge-buffer write port in the cycle after
  // mb_host_write_next, so an AXI line waits in the W register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_merge <= 1'b0;
    end else begin
      host_merge <= mb_host_write_next;
    end
  end

  assign read_line_ready  = split_read_valid;
  assign write_line_ready = split_write_valid && !split_write_unsupported && w_valid && slot_valid && !host_merge;
  assign choose_write     = write_line_ready && (!read_line_ready || prefer_write);
  assign grant_write      = issue_open && choose_write;
  assign grant_read       = issue_open && read_line_ready && !grant_write;
  assign drop_beat        = split_write_valid && split_write_unsupported && w_valid;
  assign w_take           = grant_write || drop_beat;
  assign full_line        = &w_strb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write <= 1'b0;
    end else if (grant_read || grant_write) begin
      prefer_write <= grant_read;
    end
  end

  // Merge-buffer slots
  cab_index_pool #(
    .SIZE (MB_SLOTS)
  ) u_slot_pool (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (grant_write),
    .give       (mb_free_valid),
    .give_index (mb_free_slot),
    .head_valid (slot_valid),
    .head_index (slot_index)
  );

  // Read split
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_read_valid <= 1'b0;
    end else if (split_read_open) begin
      split_read_valid <= ar_take && !ar_unsupported;
    end
  end

  // Lines of a burst stay in one 4 KB page, so only address bits 11:6 count.
  always_ff @(posedge clk) begin
    if (split_read_open) begin
      split_read_line  <= ar_line;
      split_read_left  <= ar_len[BEAT_W-1:0];
      split_read_slot  <= ar_first_slot;
      split_read_id    <= ar_id;
      split_read_burst <= ar_word;
    end else if (grant_read) begin
      split_read_line[5:0] <= split_read_line[5:0] + 1'b1;
      split_read_left      <= split_read_left - 1'b1;
      split_read_slot      <= split_read_slot + 1'b1;
    end
  end

  // Write split
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_write_valid <= 1'b0;
    end else if (split_write_open) begin
      split_write_valid <= aw_take;
    end
  end

  always_ff @(posedge clk) begin
    if (split_write_open) begin
      split_write_line        <= aw_line;
      split_write_left        <= aw_len;
      split_write_id          <= aw_id;
      split_write_burst       <= aw_word;
      split_write_unsupported <= aw_unsupported;
      split_write_last        <= aw_len == '0;
    end else if (grant_write || drop_beat) begin
      split_write_line[5:0] <= split_write_line[5:0] + 1'b1;
      split_write_left      <= split_write_left - 1'b1;
      split_write_last      <= split_write_left == 8'd1;
    end
  end

  // Merge-buffer write of the issued line
  assign mb_axi_write = grant_write;
  assign mb_axi_slot  = slot_index;
  assign mb_axi_data  = w_data;
  assign mb_axi_strb  = w_strb;

  // ===========================================================================
  // R2: issue register toward the tracker
  // ===========================================================================
  // A spare place lets the grant depend on local registers alone; req_ready
  // comes from the far side of the block.
  localparam int REQ_W = 2 + LINE_W + ID_W + ROB_SLOT_W + BURST_W;

  logic [REQ_W-1:0] issue_line;
  logic             issue_valid;
  logic             spare_valid;
  logic [REQ_W-1:0] spare_line;
  logic             main_open;
  logic [1:0]       write_kind;

  assign write_kind  = full_line ? REQ_WRITE_FULL : REQ_WRITE_PART;
  assign issue_valid = grant_read || grant_write;
  assign issue_open  = !spare_valid;
  assign main_open   = !req_valid || req_ready;

  // The line is chosen without issue_open, which keeps its wide select off
  // the grant that decides the AW acceptance.
  assign issue_line = choose_write
                    ? {write_kind, split_write_line, split_write_id, {1'b0, slot_index}, split_write_burst}
                    : {REQ_READ, split_read_line, split_read_id, split_read_slot, split_read_burst};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_open) begin
        req_valid   <= spare_valid || issue_valid;
        spare_valid <= 1'b0;
      end else if (issue_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_open) begin
      if (spare_valid) begin
        {req_kind, req_line, req_id, req_slot, req_burst} <= spare_line;
      end else if (issue_valid) begin
        {req_kind, req_line, req_id, req_slot, req_burst} <= issue_line;
      end
    end
    if (issue_valid && !main_open) begin
      spare_line <= issue_line;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_drop_done_valid <= 1'b0;
      event_unsupported <= 1'b0;
      axi_empty         <= 1'b0;
    end else begin
      w_drop_done_valid <= drop_beat && split_write_last;
      event_unsupported <= (ar_take && ar_unsupported) || (aw_take && aw_unsupported);
      axi_empty         <= !aw_valid
                        && !ar_valid
                        && !w_valid
                        && !split_read_valid
                        && !split_write_valid
                        && !req_valid
                        && read_idle
                        && write_idle;
    end
  end

  always_ff @(posedge clk) begin
    w_drop_done_burst <= split_write_burst;
  end

  // ===========================================================================
  // Unused inputs
  // ===========================================================================
  // AxLOCK is served as a normal access; AxCACHE, AxPROT and AxQOS carry no
  // meaning for host memory behind the tile, and W beats are counted from
  // AWLEN, so WLAST is not read. Address bits 5:0 fall inside the line. No
  // register here is wide enough to be clock-gated.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_inputs = ^{axi_awlock, axi_awcache, axi_awprot, axi_awqos, axi_awaddr[5:0],
                           axi_arlock, axi_arcache, axi_arprot, axi_arqos, axi_araddr[5:0],
                           axi_wlast, test_scan_en};

  // ===========================================================================
  // Assertions
  // ===========================================================================
  logic [REQ_W-1:0] request;

  assign request = {req_kind, req_line, req_id, req_slot, req_burst};

  no_write_in_host_merge : assert property (
    @(posedge clk) disable iff (!rst_n) !host_merge || !mb_axi_write
  );

  request_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(rst_n && req_valid && !req_ready) || (req_valid && request == $past(request))
  );

  write_last_flag : assert property (
    @(posedge clk) disable iff (!rst_n) !split_write_valid || split_write_last == (split_write_left == '0)
  );

  owed_in_range : assert property (
    @(posedge clk) disable iff (!rst_n) owed >= -2 && owed <= 768
  );

  read_run_reserved : assert property (
    @(posedge clk) disable iff (!rst_n) !ar_take || ar_unsupported || ar_len < 8'd64
  );

endmodule
