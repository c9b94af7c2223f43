// Requests from the peer to the AXI4 master. Flits come from the receive
// buffer in link order through a register slice, the inbound window compare
// and the translation into one issue stage, which applies the ordering rules.
// Write data flits stream straight into W, reads use their table index as ARID
// and fill completion slots, and events and flushes wait for every earlier B.
module icb_inbound
  import icb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        peer_reset,

  // Receive buffer
  input  logic                        rxb_valid,
  output logic                        rxb_ready,
  input  logic [FLIT_W-1:0]           rxb_flit,
  input  logic                        rxb_first,
  input  logic                        rxb_last,
  input  logic                        rxb_stale,

  input  window_cfg_t [INBOUND_WINDOWS-1:0] inbound_cfg,

  // AXI4 master
  output logic [ID_W-1:0]             m_axi_awid,
  output logic [ADDR_W-1:0]           m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic [2:0]                  m_axi_awsize,
  output logic [1:0]                  m_axi_awburst,
  output logic [3:0]                  m_axi_awcache,
  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [DATA_W-1:0]           m_axi_wdata,
  output logic [STRB_W-1:0]           m_axi_wstrb,
  output logic                        m_axi_wlast,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  // Only IDs 0 to 15 are issued, so the upper ID bits of B and R are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ID_W-1:0]             m_axi_bid,
  input  logic [1:0]                  m_axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,
  output logic [ID_W-1:0]             m_axi_arid,
  output logic [ADDR_W-1:0]           m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  output logic [3:0]                  m_axi_arcache,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ID_W-1:0]             m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]           m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,

  // Completion queue
  input  logic                        slot_available,
  input  logic [CPLQ_SLOT_W-1:0]      slot_free,
  output logic                        slot_take,
  output logic [CPLQ_SLOT_W-1:0]      slot_take_slot,
  output logic                        slot_return_valid,
  output logic [CPLQ_SLOT_W-1:0]      slot_return,
  output logic                        data_wr_en,
  output logic [6:0]                  data_wr_addr,
  output logic [FLIT_W-1:0]           data_wr_data,
  output logic                        desc_valid,
  input  logic                        desc_ready,
  output completion_t                 desc,

  // Events
  output logic                        rx_event_valid,
  output logic [VECTOR_W-1:0]         rx_event_vector,
  output logic [LEVEL_W-1:0]          rx_event_level,

  output logic                        stat_inbound_miss
);

  localparam int IDS = 16;
  localparam int IDX_W = 4;
  localparam int HAZARD_W = 16;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // A flit that entered before the last peer reset is stale even when the
  // receive buffer had not marked it yet, so each flit carries the epoch.
  logic epoch;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      epoch <= 1'b0;
    end else if (peer_reset) begin
      epoch <= ~epoch;
    end
  end

  //--------------------------------------------------------------------------
  // Flit pipeline
  //--------------------------------------------------------------------------

  logic                advance;
  logic                consume;

  // Stage 0, register slice on the receive buffer
  logic                s0_valid;
  logic [FLIT_W-1:0]   s0_flit;
  logic                s0_first;
  logic                s0_last;
  logic                s0_stale;
  logic                s0_epoch;

  icb_register_slice #(.WIDTH(FLIT_W + 4)) u_in_slice (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (rxb_valid),
    .in_ready  (rxb_ready),
    .in_data   ({rxb_flit, rxb_first, rxb_last, rxb_stale, epoch}),
    .out_valid (s0_valid),
    .out_ready (advance),
    .out_data  ({s0_flit, s0_first, s0_last, s0_stale, s0_epoch})
  );

  // Stage 1, window compare on the page of the header's line address
  localparam int PAGE_LO = LINE_ADDR_W - PAGE_W;

  logic [PAGE_W-1:0]          s0_page;
  logic [INBOUND_WINDOWS-1:0] s0_hits;

  assign s0_page = (s0_flit[3:0] == PKT_READ) ? s0_flit[H_READ_ADDR_LO + PAGE_LO +: PAGE_W]
                                              : s0_flit[H_WRITE_ADDR_LO + PAGE_LO +: PAGE_W];

  always_comb begin
    for (int w = 0; w < INBOUND_WINDOWS; w++) begin
      s0_hits[w] = inbound_cfg[w].enable
                 & (((s0_page ^ inbound_cfg[w].base) & inbound_cfg[w].mask) == '0);
    end
  end

  logic                       s1_valid;
  logic [FLIT_W-1:0]          s1_flit;
  logic                       s1_first;
  logic                       s1_last;
  logic                       s1_stale;
  logic                       s1_epoch;
  logic [INBOUND_WINDOWS-1:0] s1_hits;
  logic                       s1_gclk;

  icb_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (advance & s0_valid),
    .scan_en (scan_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_flit <= s0_flit;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_stale <= s0_stale;
    s1_epoch <= s0_epoch;
    s1_hits <= s0_hits;
  end

  // Stage 2, the lowest hit translates the page
  logic [LINE_ADDR_W-1:0] s1_line;
  logic [PAGE_W-1:0]      s1_remote;

  assign s1_line = (s1_flit[3:0] == PKT_READ) ? s1_flit[H_READ_ADDR_LO +: LINE_ADDR_W]
                                              : s1_flit[H_WRITE_ADDR_LO +: LINE_ADDR_W];

  always_comb begin
    s1_remote = '0;
    for (int w = INBOUND_WINDOWS - 1; w >= 0; w--) begin
      if (s1_hits[w]) begin
        s1_remote = (inbound_cfg[w].translation & inbound_cfg[w].mask)
                  | (s1_line[PAGE_LO +: PAGE_W] & ~inbound_cfg[w].mask);
      end
    end
  end

  logic                   s2_valid;
  logic [FLIT_W-1:0]      s2_flit;
  logic                   s2_first;
  logic                   s2_last;
  logic                   s2_stale_mark;
  logic                   s2_epoch;
  logic                   s2_hit;
  logic [LINE_ADDR_W-1:0] s2_line;
  logic                   s2_gclk;

  icb_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (advance & s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_flit <= s1_flit;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_stale_mark <= s1_stale;
    s2_epoch <= s1_epoch;
    s2_hit <= |s1_hits;
    s2_line <= {s1_remote, s1_line[PAGE_LO-1:0]};
  end

  assign advance = ~s2_valid | consume;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  //--------------------------------------------------------------------------
  // Write and read tables, indexed by AWID and ARID
  //--------------------------------------------------------------------------

  logic [IDS-1:0]                write_busy;
  logic [IDS-1:0]                write_stale;
  logic [IDS-1:0][HAZARD_W-1:0]  write_line;
  logic [IDX_W-1:0]              write_id;
  logic                          write_id_ok;

  logic [IDS-1:0]                read_busy;
  logic [IDS-1:0]                read_stale;
  logic [IDS-1:0]                read_has_slot;
  logic [IDS-1:0][CPLQ_SLOT_W-1:0] read_slot;
  logic [IDS-1:0][TAG_W-1:0]     read_tag;
  logic [IDS-1:0][GEN_W-1:0]     read_gen;
  logic [IDS-1:0]                read_error;
  logic [IDS-1:0][1:0]           read_status;
  logic [IDS-1:0][1:0]           read_beat;
  logic [IDX_W-1:0]              read_id;
  logic                          read_id_ok;

  // Lowest free index, one cycle behind the tables. Two writes or two reads
  // are never issued in consecutive cycles, so the lag is never seen.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_id <= '0;
      write_id_ok <= 1'b0;
      read_id <= '0;
      read_id_ok <= 1'b0;
    end else begin
      write_id_ok <= ~&write_busy;
      read_id_ok <= ~&read_busy;
      for (int i = IDS - 1; i >= 0; i--) begin
        if (!write_busy[i]) begin
          write_id <= IDX_W'(i);
        end
        if (!read_busy[i]) begin
          read_id <= IDX_W'(i);
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Issue stage
  //--------------------------------------------------------------------------

  logic [3:0] s2_kind;
  logic       s2_stale;
  logic       writes_idle;

  assign s2_kind = s2_flit[3:0];
  assign s2_stale = s2_stale_mark | (s2_epoch != epoch);
  assign writes_idle = ~|write_busy;

  // Packet state, set by each header
  logic        packet_drop;
  logic        packet_full;
  logic        packet_need_mask;
  logic [1:0]  packet_beat;
  logic [63:0] packet_mask;

  // Read hazard against the writes still waiting for B, compared on the
  // translated line bits 15:0. An alias only delays the read.
  logic hazard_now;
  logic hazard_q;
  logic hazard_ready;

  always_comb begin
    hazard_now = 1'b0;
    for (int i = 0; i < IDS; i++) begin
      if (write_busy[i] && write_line[i] == s2_line[HAZARD_W-1:0]) begin
        hazard_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hazard_q <= 1'b0;
      hazard_ready <= 1'b0;
    end else begin
      hazard_q <= hazard_now;
      hazard_ready <= s2_valid & ~advance;
    end
  end

  // Write channel state, see the AW register below
  logic aw_loaded;
  logic w_ready;
  logic ar_ready;
  logic r_needs_desc;

  // Decisions
  logic is_header;
  logic is_write;
  logic aw_load;
  logic w_push;
  logic ar_push;
  logic issue_desc;
  logic event_raise;
  logic window_miss;
  logic flush_done;
  logic mask_load;

  always_comb begin
    is_header = s2_valid & s2_first;
    is_write = (s2_kind == PKT_WRITE_FULL) | (s2_kind == PKT_WRITE_PARTIAL);
    consume = 1'b0;
    aw_load = 1'b0;
    w_push = 1'b0;
    ar_push = 1'b0;
    issue_desc = 1'b0;
    event_raise = 1'b0;
    window_miss = 1'b0;
    flush_done = 1'b0;
    mask_load = 1'b0;
    if (is_header) begin
      case (s2_kind)
        PKT_WRITE_FULL, PKT_WRITE_PARTIAL: begin
          if (!s2_hit) begin
            consume = 1'b1;
            window_miss = 1'b1;
          end else begin
            consume = ~aw_loaded & write_id_ok;
            aw_load = consume;
          end
        end
        PKT_READ: begin
          if (!s2_hit && s2_stale) begin
            consume = 1'b1;
            window_miss = 1'b1;
          end else if (!s2_hit) begin
            issue_desc = ~r_needs_desc;
            consume = issue_desc & desc_ready;
            window_miss = consume;
          end else begin
            consume = hazard_ready & ~hazard_q & read_id_ok & ar_ready & (s2_stale | slot_available);
            ar_push = consume;
          end
        end
        PKT_EVENT: begin
          consume = writes_idle;
          event_raise = consume;
        end
        PKT_FLUSH: begin
          if (s2_stale) begin
            consume = writes_idle;
          end else begin
            issue_desc = writes_idle & ~r_needs_desc;
            consume = issue_desc & desc_ready;
          end
          flush_done = consume;
        end
        default: begin
          consume = 1'b1;
        end
      endcase
    end else if (s2_valid) begin
      if (packet_drop) begin
        consume = 1'b1;
      end else if (packet_need_mask) begin
        consume = 1'b1;
        mask_load = 1'b1;
      end else begin
        consume = w_ready;
        w_push = consume;
      end
    end
  end

  logic mask_gclk;

  icb_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (mask_load),
    .scan_en (scan_en),
    .gclk    (mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    packet_mask <= s2_flit[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      packet_drop <= 1'b1;
      packet_full <= 1'b0;
      packet_need_mask <= 1'b0;
      packet_beat <= '0;
    end else if (consume && is_header) begin
      packet_drop <= ~(is_write & s2_hit);
      packet_full <= s2_kind == PKT_WRITE_FULL;
      packet_need_mask <= s2_kind == PKT_WRITE_PARTIAL;
      packet_beat <= '0;
    end else if (mask_load) begin
      packet_need_mask <= 1'b0;
    end else if (w_push) begin
      packet_beat <= packet_beat + 2'd1;
    end
  end

  //--------------------------------------------------------------------------
  // AXI write address and data
  //--------------------------------------------------------------------------

  // The next AW is shown only once every W beat of the writes before it has
  // been accepted, so a write is issued after the previous write's address and
  // data. The counters count W beats pushed and accepted, modulo 8.
  logic [2:0]             w_pushed;
  logic [2:0]             w_accepted;
  logic [2:0]             w_accepted_next;
  logic [2:0]             aw_target;
  logic [2:0]             aw_target_next;
  logic                   aw_loaded_next;
  logic                   aw_handshake;
  logic                   w_handshake;
  logic [LINE_ADDR_W-1:0] aw_line;
  logic [IDX_W-1:0]       aw_id;
  logic                   aw_gclk;

  assign aw_handshake = m_axi_awvalid & m_axi_awready;
  assign w_handshake = m_axi_wvalid & m_axi_wready;
  assign w_accepted_next = w_accepted + 3'(w_handshake);
  assign aw_target_next = aw_load ? w_pushed : aw_target;
  assign aw_loaded_next = (aw_loaded & ~aw_handshake) | aw_load;

  icb_clock_gate u_aw_gate (
    .clk     (clk),
    .enable  (aw_load),
    .scan_en (scan_en),
    .gclk    (aw_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    aw_line <= s2_line;
    aw_id <= write_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      aw_loaded <= 1'b0;
      m_axi_awvalid <= 1'b0;
      aw_target <= '0;
      w_pushed <= '0;
      w_accepted <= '0;
    end else begin
      aw_loaded <= aw_loaded_next;
      aw_target <= aw_target_next;
      w_accepted <= w_accepted_next;
      if (w_push) begin
        w_pushed <= w_pushed + 3'd1;
      end
      if (aw_handshake) begin
        m_axi_awvalid <= 1'b0;
      end else if (!m_axi_awvalid) begin
        m_axi_awvalid <= aw_loaded_next & (w_accepted_next == aw_target_next);
      end
    end
  end

  assign m_axi_awid = ID_W'(aw_id);
  assign m_axi_awaddr = {aw_line, 6'd0};
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;

  logic [STRB_W-1:0] w_strobe;

  assign w_strobe = packet_full ? '1 : packet_mask[packet_beat * STRB_W +: STRB_W];

  icb_register_slice #(.WIDTH(DATA_W + STRB_W + 1)) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (w_push),
    .in_ready  (w_ready),
    .in_data   ({s2_flit, w_strobe, s2_last}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  //--------------------------------------------------------------------------
  // Write responses
  //--------------------------------------------------------------------------

  logic             b_valid;
  logic [IDX_W-1:0] b_id;
  logic             b_fail;
  logic             write_error;

  icb_register_slice #(.WIDTH(IDX_W + 1)) u_b_slice (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid[IDX_W-1:0], m_axi_bresp[1]}),
    .out_valid (b_valid),
    .out_ready (1'b1),
    .out_data  ({b_id, b_fail})
  );

  for (genvar i = 0; i < IDS; i++) begin : g_write_entry
    logic [HAZARD_W-1:0] line;
    logic line_gclk;
    logic set;

    assign set = aw_load & (write_id == IDX_W'(i));

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (set),
      .scan_en (scan_en),
      .gclk    (line_gclk)
    );

    always_ff @(posedge line_gclk) begin
      line <= s2_line[HAZARD_W-1:0];
    end

    assign write_line[i] = line;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        write_busy[i] <= 1'b0;
        write_stale[i] <= 1'b0;
      end else if (set) begin
        write_busy[i] <= 1'b1;
        write_stale[i] <= s2_stale | peer_reset;
      end else begin
        if (b_valid && b_id == IDX_W'(i)) begin
          write_busy[i] <= 1'b0;
        end
        if (peer_reset) begin
          write_stale[i] <= 1'b1;
        end
      end
    end
  end

  // Sticky status for the next flush response. A B for a write taken before
  // the last peer reset does not count, and neither does a stale miss.
  logic b_error;

  assign b_error = b_valid & b_fail & write_busy[b_id] & ~write_stale[b_id];

  always_ff @(posedge clk) begin
    if (!rst_q || peer_reset) begin
      write_error <= 1'b0;
    end else if (flush_done && !s2_stale) begin
      write_error <= 1'b0;
    end else if (b_error || (window_miss && is_write && !s2_stale)) begin
      write_error <= 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // AXI read address
  //--------------------------------------------------------------------------

  icb_register_slice #(.WIDTH(LINE_ADDR_W + IDX_W)) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (ar_push),
    .in_ready  (ar_ready),
    .in_data   ({s2_line, read_id}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_araddr[ADDR_W-1:6], m_axi_arid[IDX_W-1:0]})
  );

  assign m_axi_araddr[5:0] = '0;
  assign m_axi_arid[ID_W-1:IDX_W] = '0;
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;

  // Slot reservation is registered. Reads issue at least two cycles apart
  // because of the hazard cycle, so the queue's next free slot has caught up
  // with the previous reservation by the time the next read looks at it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_take <= 1'b0;
      slot_take_slot <= '0;
    end else begin
      slot_take <= ar_push & ~s2_stale;
      slot_take_slot <= slot_free;
    end
  end

  //--------------------------------------------------------------------------
  // Read data
  //--------------------------------------------------------------------------

  logic              r_valid;
  logic              r_accept;
  logic [IDX_W-1:0]  r_id;
  logic [DATA_W-1:0] r_data;
  logic [1:0]        r_resp;
  logic              r_last;
  logic              r_known;
  logic              r_stale;
  logic              r_fail;
  logic [1:0]        r_status;

  icb_register_slice #(.WIDTH(IDX_W + DATA_W + 3)) u_r_slice (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid[IDX_W-1:0], m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (r_valid),
    .out_ready (r_accept),
    .out_data  ({r_id, r_data, r_resp, r_last})
  );

  assign r_known = read_busy[r_id];
  assign r_stale = read_stale[r_id];
  assign r_fail = read_error[r_id] | r_resp[1];
  assign r_status = read_error[r_id] ? read_status[r_id] : r_resp;
  assign r_needs_desc = r_valid & r_last & r_known & ~r_stale;
  assign r_accept = ~r_needs_desc | desc_ready;

  assign data_wr_en = r_valid & r_known & ~r_stale & r_accept;
  assign data_wr_addr = {read_slot[r_id], read_beat[r_id]};
  assign data_wr_data = r_data;

  // Answers to the completion queue; read data win over the issue stage
  always_comb begin
    desc_valid = r_needs_desc | issue_desc;
    desc = '0;
    if (r_needs_desc) begin
      desc.kind = r_fail ? PKT_COMPLETION_ERR : PKT_COMPLETION;
      desc.tag = read_tag[r_id];
      desc.gen = read_gen[r_id];
      desc.status = r_fail ? r_status : RESP_OKAY;
      desc.slot = read_slot[r_id];
    end else if (s2_kind == PKT_READ) begin
      desc.kind = PKT_COMPLETION_ERR;
      desc.tag = s2_flit[H_READ_TAG_LO +: TAG_W];
      desc.gen = s2_flit[H_READ_GEN_LO +: GEN_W];
      desc.status = RESP_DECERR;
    end else begin
      desc.kind = PKT_WRITE_RESP;
      desc.tag = s2_flit[H_SHORT_TAG_LO +: TAG_W];
      desc.gen = s2_flit[H_SHORT_GEN_LO +: GEN_W];
      desc.status = write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // A read that ends without data hands its slot back
  logic r_end;

  assign r_end = r_valid & r_accept & r_known & r_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_return_valid <= 1'b0;
      slot_return <= '0;
    end else begin
      slot_return_valid <= r_end & read_has_slot[r_id] & (r_stale | r_fail);
      slot_return <= read_slot[r_id];
    end
  end

  for (genvar i = 0; i < IDS; i++) begin : g_read_entry
    logic set;
    logic beat_hit;
    logic context_gclk;
    logic [CPLQ_SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;

    assign set = ar_push & (read_id == IDX_W'(i));
    assign beat_hit = r_valid & r_accept & (r_id == IDX_W'(i));

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (set),
      .scan_en (scan_en),
      .gclk    (context_gclk)
    );

    always_ff @(posedge context_gclk) begin
      slot <= slot_free;
      tag <= s2_flit[H_READ_TAG_LO +: TAG_W];
      gen <= s2_flit[H_READ_GEN_LO +: GEN_W];
    end

    assign read_slot[i] = slot;
    assign read_tag[i] = tag;
    assign read_gen[i] = gen;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        read_busy[i] <= 1'b0;
        read_stale[i] <= 1'b0;
        read_has_slot[i] <= 1'b0;
        read_error[i] <= 1'b0;
        read_status[i] <= RESP_OKAY;
        read_beat[i] <= '0;
      end else if (set) begin
        read_busy[i] <= 1'b1;
        read_stale[i] <= s2_stale | peer_reset;
        read_has_slot[i] <= ~s2_stale;
        read_error[i] <= 1'b0;
        read_status[i] <= RESP_OKAY;
        read_beat[i] <= '0;
      end else begin
        if (beat_hit) begin
          read_beat[i] <= read_beat[i] + 2'd1;
          if (r_resp[1] && !read_error[i]) begin
            read_error[i] <= 1'b1;
            read_status[i] <= r_resp;
          end
          if (r_last) begin
            read_busy[i] <= 1'b0;
          end
        end
        if (peer_reset) begin
          read_stale[i] <= 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Events and counters
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rx_event_valid <= 1'b0;
      rx_event_vector <= '0;
      rx_event_level <= '0;
      stat_inbound_miss <= 1'b0;
    end else begin
      rx_event_valid <= event_raise;
      rx_event_vector <= s2_flit[H_EVT_VECTOR_LO +: VECTOR_W];
      rx_event_level <= s2_flit[H_EVT_LEVEL_LO +: LEVEL_W];
      stat_inbound_miss <= window_miss;
    end
  end

endmodule
