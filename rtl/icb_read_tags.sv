// Read tags: free list, generations, per-tag completion state and the tag
// context. Free tags sit in a circular FIFO of flops with the next one always
// waiting in a register, so a tag can be granted every cycle. Read contexts
// reach the single-port SRAM through a write queue in the cycles that the
// reorder buffer leaves free, and a timed-out tag is held back until its late
// completion has been dropped or the peer resets.
module icb_read_tags
  import icb_pkg::*;
#(
  parameter int TIME_W = 17
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_cfg_t                   link_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        peer_abort,

  // Grant to the AXI slave
  output logic                        grant_valid,
  output logic [TAG_W-1:0]            grant_tag,
  output logic [GEN_W-1:0]            grant_gen,
  input  logic                        take,
  input  logic                        take_flush,
  input  logic [1:0]                  take_status,
  input  logic [ID_W-1:0]             take_id,
  input  logic [5:0]                  take_offset,
  input  logic [2:0]                  take_size,
  input  logic [5:0]                  take_beats,
  input  logic                        take_last,
  input  logic [1:0]                  take_swap,

  // Flush results to the AXI slave
  output logic                        flush_done_valid,
  output logic [TAG_W-1:0]            flush_done_tag,
  output logic [1:0]                  flush_done_status,
  output logic                        flush_abort,

  // Receiver
  input  logic                        cpl_done_valid,
  input  completion_done_t            cpl_done,
  output logic [TAGS-1:0][GEN_W-1:0]  tag_gen,
  output logic [TAGS-1:0]             tag_busy,

  // Reorder buffer
  output logic                        alloc_valid,
  output logic [TAG_W-1:0]            alloc_tag,
  output logic [TAGS-1:0][1:0]        tag_status,
  output logic [TIME_W-1:0]           time_now,
  input  logic                        ctx_rd_en,
  input  logic [TAG_W-1:0]            ctx_rd_tag,
  output logic                        ctx_pending_valid,
  output logic [TAG_W-1:0]            ctx_pending_tag,
  output logic [ID_W-1:0]             ctx_id,
  output logic [5:0]                  ctx_offset,
  output logic [2:0]                  ctx_size,
  output logic [5:0]                  ctx_beats,
  output logic                        ctx_last,
  output logic [1:0]                  ctx_swap,
  output logic [TIME_W-1:0]           ctx_deadline,
  input  logic                        free_valid,
  input  logic [TAG_W-1:0]            free_tag,
  input  logic                        timeout_valid,
  input  logic [TAG_W-1:0]            timeout_tag,

  output logic                        stat_read_timeout,
  output logic                        stat_dropped_completion
);

  localparam int WQ_CTX_W = ID_W + 6 + 3 + 6 + 1 + 2;
  localparam int CTX_W = WQ_CTX_W + TIME_W;
  localparam int WQ_W = $clog2(CTX_WRITE_QUEUE);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Time base for read deadlines

  logic [TIME_W-1:0] deadline_now;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    deadline_now <= time_now + TIME_W'(link_cfg.read_timeout);
  end

  // Returned tags: the reorder buffer first, then released tags

  logic                push_valid;
  logic [TAG_W-1:0]    push_tag;
  logic                release_valid;
  logic [TAG_W-1:0]    release_tag;

  assign push_valid = free_valid | release_valid;
  assign push_tag = free_valid ? free_tag : release_tag;

  // Free list

  logic [TAGS-1:0][TAG_W-1:0] free_list;
  logic [TAG_W-1:0]           free_head_next;
  logic [TAG_W-1:0]           free_tail;
  logic [TAG_W:0]             free_count;
  logic [TAG_W:0]             free_count_next;
  logic                       free_one;
  logic                       free_none;

  logic [WQ_W:0]              wq_count;
  logic [WQ_W:0]              wq_count_next;
  logic                       wq_push;
  logic                       wq_pop;

  assign free_count_next = free_count + (TAG_W+1)'(push_valid) - (TAG_W+1)'(take);
  assign wq_count_next = wq_count + (WQ_W+1)'(wq_push) - (WQ_W+1)'(wq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        free_list[tag] <= TAG_W'(tag);
      end
      free_head_next <= TAG_W'(1);
      free_tail <= '0;
      free_count <= (TAG_W+1)'(TAGS);
      free_one <= 1'b0;
      free_none <= 1'b0;
      grant_tag <= '0;
      grant_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        free_list[free_tail] <= push_tag;
        free_tail <= free_tail + 1'b1;
      end
      if (take) begin
        free_head_next <= free_head_next + 1'b1;
      end
      free_count <= free_count_next;
      free_one <= free_count_next == (TAG_W+1)'(1);
      free_none <= free_count_next == '0;

      // With one tag left, a tag pushed in the same cycle lands where the
      // next grant is read, so it is taken from the push directly.
      if (take) begin
        grant_tag <= free_one ? push_tag : free_list[free_head_next];
      end else if (free_none) begin
        grant_tag <= push_tag;
      end
      grant_valid <= free_count_next != '0 && wq_count_next != (WQ_W+1)'(CTX_WRITE_QUEUE);
    end
  end

  // Per-tag state

  logic [TAGS-1:0]             waiting;
  logic [TAGS-1:0]             is_flush;
  logic [TAGS-1:0]             quarantined;
  logic [TAGS-1:0]             release_pending;
  logic [TAGS-1:0][1:0]        status;
  logic [TAGS-1:0][GEN_W-1:0]  gen;

  assign tag_busy = waiting;
  assign tag_status = status;
  assign tag_gen = gen;
  assign grant_gen = gen[grant_tag];

  // Completion check

  logic               abort;
  logic               cpl_valid;
  completion_done_t   cpl;
  logic               cpl_is_read;
  logic               cpl_is_flush;
  logic               cpl_match;
  logic               cpl_late;
  logic               cpl_read_done;
  logic               cpl_flush_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      abort <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      abort <= peer_abort;
      cpl_valid <= cpl_done_valid;
    end
  end

  // The tag is also kept one-hot, so the lookups below are AND-OR trees
  // rather than 64-way muxes with a wide select fanout.
  logic [TAGS-1:0] cpl_tag_hot;
  logic [TAGS-1:0] cpl_gen_equal;

  always_ff @(posedge clk) begin
    cpl <= cpl_done;
    cpl_tag_hot <= TAGS'(1) << cpl_done.tag;
  end

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      cpl_gen_equal[tag] = gen[tag] == cpl.gen;
    end
  end

  assign cpl_is_read = cpl.kind == PKT_COMPLETION || cpl.kind == PKT_COMPLETION_ERR;
  assign cpl_is_flush = cpl.kind == PKT_WRITE_RESP;
  assign cpl_match = cpl_valid
                     && !abort
                     && (cpl_tag_hot & waiting & cpl_gen_equal & (cpl_is_flush ? is_flush : ~is_flush)) != '0
                     && (cpl_is_flush || cpl_is_read);
  assign cpl_late = cpl_match && cpl_is_read
                    && ((cpl_tag_hot & quarantined) != '0 || (timeout_valid && timeout_tag == cpl.tag));
  assign cpl_read_done = cpl_match && cpl_is_read && !cpl_late;
  assign cpl_flush_done = cpl_match && cpl_is_flush;

  // State updates

  logic [TAGS-1:0] take_hot;
  logic [TAGS-1:0] cpl_hot;
  logic [TAGS-1:0] timeout_hot;
  logic [TAGS-1:0] push_hot;
  logic [TAGS-1:0] pick_hot;

  always_comb begin
    take_hot = '0;
    cpl_hot = '0;
    timeout_hot = '0;
    push_hot = '0;
    take_hot[grant_tag] = take;
    cpl_hot = cpl_tag_hot & {TAGS{cpl_match}};
    timeout_hot[timeout_tag] = timeout_valid;
    push_hot[push_tag] = push_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      waiting <= '0;
      is_flush <= '0;
      quarantined <= '0;
      release_pending <= '0;
      status <= '0;
      gen <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (pick_hot[tag]) begin
          release_pending[tag] <= 1'b0;
        end

        if (take_hot[tag]) begin
          waiting[tag] <= take_flush || take_status == RESP_OKAY;
          is_flush[tag] <= take_flush;
          quarantined[tag] <= 1'b0;
          status[tag] <= take_status;
        end else begin
          if (push_hot[tag]) begin
            gen[tag] <= gen[tag] + 1'b1;
          end

          // A peer reset fails every read still waiting and gives up on
          // every flush and every held-back tag.
          if (abort && waiting[tag]) begin
            waiting[tag] <= 1'b0;
            quarantined[tag] <= 1'b0;
            if (is_flush[tag] || quarantined[tag]) begin
              release_pending[tag] <= 1'b1;
            end else begin
              status[tag] <= RESP_SLVERR;
            end
          end else if (cpl_hot[tag]) begin
            waiting[tag] <= 1'b0;
            quarantined[tag] <= 1'b0;
            if (cpl_read_done) begin
              status[tag] <= cpl.kind == PKT_COMPLETION_ERR ? cpl.status : RESP_OKAY;
            end else begin
              release_pending[tag] <= 1'b1;
            end
          end

          // The reorder buffer has given up on the line. The tag is held
          // back unless its completion is already in.
          if (timeout_hot[tag]) begin
            if (waiting[tag] && !abort && !cpl_hot[tag]) begin
              quarantined[tag] <= 1'b1;
            end else begin
              release_pending[tag] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Released tags go back one at a time, lowest first. The search runs in
  // groups of eight so that it is a tree, not a chain.

  localparam int PICK_GROUPS = TAGS / 8;

  logic                           pick_any;
  logic [TAG_W-1:0]               pick_tag;
  logic                           pick_enable;
  logic [PICK_GROUPS-1:0]         pick_groups;
  logic [PICK_GROUPS-1:0]         pick_group_first;
  logic [PICK_GROUPS-1:0][2:0]    pick_place;

  for (genvar group = 0; group < PICK_GROUPS; group++) begin : g_pick
    assign pick_groups[group] = release_pending[8*group +: 8] != '0;

    if (group == 0) begin : g_first
      assign pick_group_first[group] = pick_groups[group];
    end else begin : g_later
      assign pick_group_first[group] = pick_groups[group] && pick_groups[group-1:0] == '0;
    end

    always_comb begin
      pick_place[group] = 3'd0;
      for (int place = 7; place >= 0; place--) begin
        if (release_pending[8*group + place]) begin
          pick_place[group] = 3'(place);
        end
      end
    end
  end

  always_comb begin
    pick_tag = '0;
    for (int group = 0; group < PICK_GROUPS; group++) begin
      if (pick_group_first[group]) begin
        pick_tag = pick_tag | {3'(group), pick_place[group]};
      end
    end
  end

  assign pick_any = pick_groups != '0;

  assign pick_enable = !release_valid || !free_valid;

  always_comb begin
    pick_hot = '0;
    pick_hot[pick_tag] = pick_any && pick_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      release_valid <= 1'b0;
      release_tag <= '0;
    end else if (pick_enable) begin
      release_valid <= pick_any;
      release_tag <= pick_tag;
    end
  end

  // Results for the AXI slave and the counters. The receiver already counts
  // a completion whose tag it finds stale or idle, so the drops counted here
  // are only those it cannot see: a late answer to a timed-out read, and an
  // answer that commits in the cycle a peer reset is taken.

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      flush_done_valid <= 1'b0;
      alloc_valid <= 1'b0;
      stat_read_timeout <= 1'b0;
      stat_dropped_completion <= 1'b0;
    end else begin
      flush_done_valid <= cpl_flush_done;
      alloc_valid <= take && !take_flush;
      stat_read_timeout <= timeout_valid;
      stat_dropped_completion <= cpl_late || (cpl_valid && abort);
    end
  end

  always_ff @(posedge clk) begin
    flush_done_tag <= cpl.tag;
    flush_done_status <= cpl.status;
    alloc_tag <= grant_tag;
  end

  assign flush_abort = abort;

  // Context write queue

  logic [CTX_WRITE_QUEUE-1:0][TAG_W-1:0]     wq_tag;
  logic [CTX_WRITE_QUEUE-1:0][WQ_CTX_W-1:0]  wq_ctx;
  logic [WQ_W-1:0]                           wq_head;
  logic [WQ_W-1:0]                           wq_tail;
  logic [WQ_CTX_W-1:0]                       take_ctx;

  assign take_ctx = {take_swap, take_last, take_beats, take_size, take_offset, take_id};
  assign wq_push = take && !take_flush;
  assign wq_pop = wq_count != '0 && !ctx_rd_en;

  for (genvar entry = 0; entry < CTX_WRITE_QUEUE; entry++) begin : g_wq
    logic [TAG_W-1:0]     tag;
    logic [WQ_CTX_W-1:0]  context_word;
    logic                 entry_clk;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (wq_push && wq_tail == WQ_W'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= grant_tag;
      context_word <= take_ctx;
    end

    assign wq_tag[entry] = tag;
    assign wq_ctx[entry] = context_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wq_head <= '0;
      wq_tail <= '0;
      wq_count <= '0;
    end else begin
      if (wq_push) begin
        wq_tail <= wq_tail + 1'b1;
      end
      if (wq_pop) begin
        wq_head <= wq_head + 1'b1;
      end
      wq_count <= wq_count_next;
    end
  end

  assign ctx_pending_valid = wq_count != '0;
  assign ctx_pending_tag = wq_tag[wq_head];

  // Context SRAM: reads have priority, the queue writes in the other cycles.
  // The deadline is stamped as the context is written, at most a few cycles
  // after the grant, so that the queue need not carry it.

  logic [55:0]       sram_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0]       sram_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              sram_en;
  logic [TAG_W-1:0]  sram_addr;

  assign sram_en = ctx_rd_en || wq_pop;
  assign sram_addr = ctx_rd_en ? ctx_rd_tag : wq_tag[wq_head];
  assign sram_wr_data = {(56 - CTX_W)'(0), deadline_now, wq_ctx[wq_head]};

  icb_sram_1p_64x28 u_context_low (
    .clk     (clk),
    .en      (sram_en),
    .wr_en   (wq_pop),
    .addr    (sram_addr),
    .wr_data (sram_wr_data[27:0]),
    .rd_data (sram_rd_data[27:0])
  );

  icb_sram_1p_64x28 u_context_high (
    .clk     (clk),
    .en      (sram_en),
    .wr_en   (wq_pop),
    .addr    (sram_addr),
    .wr_data (sram_wr_data[55:28]),
    .rd_data (sram_rd_data[55:28])
  );

  assign {ctx_deadline, ctx_swap, ctx_last, ctx_beats, ctx_size, ctx_offset, ctx_id} = sram_rd_data[CTX_W-1:0];

endmodule
