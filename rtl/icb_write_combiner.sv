// Write combiner and single producer of the request queue. Write beats, read
// lines and events enter one in-order pipeline: the line address is compared
// with the 32 line tags in one cycle and resolved in the next, where a beat
// merges into its line, allocates a new one, or waits while a line is closed.
// Closing a line queues its write request, so reads, events and flushes
// queued later never overtake the data written before them.
module icb_write_combiner
  import icb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_cfg_t                   link_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        peer_abort,

  // Write beats from the AXI slave
  input  logic                        wr_valid,
  output logic                        wr_ready,
  input  logic [LINE_ADDR_W-1:0]      wr_line_addr,
  input  logic [1:0]                  wr_word,
  input  logic [DATA_W-1:0]           wr_data,
  input  logic [STRB_W-1:0]           wr_strb,
  input  logic                        wr_line_first,
  input  logic                        wr_line_last,
  input  logic                        wr_burst_last,
  input  logic                        wr_modifiable,
  input  logic                        wr_bufferable,
  input  logic [TAG_W-1:0]            wr_flush_tag,
  input  logic [GEN_W-1:0]            wr_flush_gen,
  input  logic                        wr_flush_stale,

  // Read lines from the AXI slave
  input  logic                        rd_valid,
  output logic                        rd_ready,
  input  logic [LINE_ADDR_W-1:0]      rd_line_addr,
  input  logic [TAG_W-1:0]            rd_tag,
  input  logic [GEN_W-1:0]            rd_gen,

  // Outbound events
  input  logic                        evt_out_valid,
  output logic                        evt_out_ready,
  input  logic [VECTOR_W-1:0]         evt_out_vector,
  input  logic [LEVEL_W-1:0]          evt_out_level,

  // Request queue to the transmitter
  output logic                        req_valid,
  input  logic                        req_ready,
  output request_t                    req,

  // Transmitter reads and releases
  input  logic                        comb_rd_en,
  input  logic [6:0]                  comb_rd_addr,
  output logic [DATA_W-1:0]           comb_rd_data,
  input  logic                        comb_mask_rd_en,
  input  logic [COMB_LINE_W-1:0]      comb_mask_rd_line,
  output logic [63:0]                 comb_mask_rd_data,
  input  logic                        comb_release_valid,
  input  logic [COMB_LINE_W-1:0]      comb_release_line
);

  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    OP_WRITE = 2'd0,
    OP_READ  = 2'd1,
    OP_EVENT = 2'd2
  } op_kind_t;

  typedef struct packed {
    op_kind_t                kind;
    logic [LINE_ADDR_W-1:0]  line_addr;
    logic [1:0]              word;
    logic [DATA_W-1:0]       data;
    logic [STRB_W-1:0]       strb;
    logic                    line_first;
    logic                    line_last;
    logic                    burst_last;
    logic                    modifiable;
    logic                    bufferable;
    logic [TAG_W-1:0]        tag;
    logic [GEN_W-1:0]        gen;
    logic [VECTOR_W-1:0]     vector;
    logic [LEVEL_W-1:0]      level;
  } op_t;

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Round-robin choice between writes, reads and events

  logic [2:0]  source_valid;
  logic [1:0]  last_source;
  logic [1:0]  pick;
  logic        pick_any;
  logic        input_ready;
  logic        accept;
  op_t         op_in;

  assign source_valid = {evt_out_valid, rd_valid, wr_valid};

  always_comb begin
    pick = 2'd0;
    pick_any = 1'b0;
    for (int offset = 3; offset >= 1; offset--) begin
      if (source_valid[(int'(last_source) + offset) % 3]) begin
        pick = 2'((int'(last_source) + offset) % 3);
        pick_any = 1'b1;
      end
    end
  end

  assign accept = input_ready && pick_any;
  assign wr_ready = input_ready && pick_any && pick == 2'd0;
  assign rd_ready = input_ready && pick_any && pick == 2'd1;
  assign evt_out_ready = input_ready && pick_any && pick == 2'd2;

  always_comb begin
    op_in.kind = OP_WRITE;
    op_in.line_addr = wr_line_addr;
    op_in.word = wr_word;
    op_in.data = wr_data;
    op_in.strb = wr_strb;
    op_in.line_first = wr_line_first;
    op_in.line_last = wr_line_last;
    op_in.burst_last = wr_burst_last;
    op_in.modifiable = wr_modifiable;
    op_in.bufferable = wr_bufferable;
    op_in.tag = wr_flush_tag;
    op_in.gen = wr_flush_gen;
    op_in.vector = evt_out_vector;
    op_in.level = evt_out_level;
    if (pick == 2'd1) begin
      op_in.kind = OP_READ;
      op_in.line_addr = rd_line_addr;
      op_in.tag = rd_tag;
      op_in.gen = rd_gen;
    end else if (pick == 2'd2) begin
      op_in.kind = OP_EVENT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last_source <= 2'd2;
    end else if (accept) begin
      last_source <= pick;
    end
  end

  // Input skid buffer; its main register is the compare stage

  op_t   spare;
  logic  spare_valid;
  op_t   compare;
  logic  compare_valid;
  logic  compare_take;
  logic  compare_load;
  logic  spare_load;
  logic  compare_clk;
  logic  spare_clk;

  assign compare_load = !compare_valid || compare_take;
  assign spare_load = accept && !compare_load;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      compare_valid <= 1'b0;
      spare_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      if (compare_load) begin
        compare_valid <= spare_valid || accept;
      end
      if (spare_valid) begin
        spare_valid <= !compare_load;
        input_ready <= compare_load;
      end else begin
        spare_valid <= spare_load;
        input_ready <= !spare_load;
      end
    end
  end

  icb_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (compare_load && (spare_valid || accept)),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare <= spare_valid ? spare : op_in;
  end

  icb_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= op_in;
  end

  // Line state

  logic [COMB_LINES-1:0][LINE_ADDR_W-1:0]  line_tag;
  logic [COMB_LINES-1:0]                   line_open;
  logic [COMB_LINES-1:0]                   line_draining;
  logic [COMB_LINES-1:0][3:0]              line_words_full;
  logic [COMB_LINES-1:0][1:0]              line_age;
  logic [COMB_LINES-1:0]                   line_expired;
  logic [COMB_LINE_W-1:0]                  alloc_line;

  // Stage 1: compare against the open lines and the op ahead

  op_t                     resolve;
  logic                    resolve_valid;
  logic                    resolve_second;
  logic [COMB_LINES-1:0]   resolve_hits;
  logic                    resolve_same;
  logic [COMB_LINES-1:0]   compare_hits;
  logic                    compare_same;
  logic                    resolve_accept;
  logic                    resolve_clk;

  always_comb begin
    for (int line = 0; line < COMB_LINES; line++) begin
      compare_hits[line] = line_open[line] && line_tag[line] == compare.line_addr;
    end
  end

  // The op ahead may be allocating this very line in this cycle, before
  // the tag is written, so the new op follows it to the same entry.
  assign compare_same = resolve_valid
                        && resolve.kind == OP_WRITE
                        && !resolve_second
                        && resolve.line_addr == compare.line_addr;

  assign compare_take = compare_valid && resolve_accept;

  icb_clock_gate u_resolve_gate (
    .clk     (clk),
    .enable  (compare_take),
    .scan_en (scan_en),
    .gclk    (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve <= compare;
    resolve_hits <= compare_hits;
    resolve_same <= compare_same;
  end

  // Stage 2: resolve and act. At most one request is queued per cycle. Lines
  // are handled as one-hot vectors here, and line numbers are only encoded
  // for the SRAM address and the request.

  logic [COMB_LINES-1:0]   prev_hot;
  logic [COMB_LINES-1:0]   candidate;
  logic [COMB_LINES-1:0]   hit_lines;
  logic                    hit_any;
  logic [3:0]              hit_words_full;
  logic [3:0]              beat_words_full;
  logic [COMB_LINES-1:0]   full_lines;
  logic [COMB_LINES-1:0]   room_lines;
  logic [COMB_LINES-1:0]   age_lines;
  logic [COMB_LINES-1:0]   age_first;
  logic                    age_any;
  logic                    age_waiting;
  logic [COMB_LINES-1:0]   open_first;
  logic                    open_any;
  logic [COMB_LINES-1:0]   alloc_next;
  logic                    alloc_free;
  logic                    queue_room;

  assign candidate = resolve_same ? prev_hot : resolve_hits;
  assign hit_lines = candidate & line_open;
  assign hit_any = hit_lines != '0;

  always_comb begin
    hit_words_full = '0;
    for (int line = 0; line < COMB_LINES; line++) begin
      hit_words_full = hit_words_full | (line_words_full[line] & {4{hit_lines[line]}});
      full_lines[line] = line_words_full[line] == '1;
    end
  end

  always_comb begin
    beat_words_full = '0;
    beat_words_full[resolve.word] = resolve.strb == '1;
  end

  assign age_lines = line_expired & line_open;
  assign age_any = age_lines != '0;

  // At least two lines waiting, from a tree of pairs
  logic age_more;

  always_comb begin
    logic [COMB_LINES-1:0] level_any;
    logic [COMB_LINES-1:0] level_more;
    level_any = age_lines;
    level_more = '0;
    for (int width = COMB_LINES / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        level_more[node] = level_more[2*node] || level_more[2*node+1] || (level_any[2*node] && level_any[2*node+1]);
        level_any[node] = level_any[2*node] || level_any[2*node+1];
      end
    end
    age_more = level_more[0];
  end
  assign open_any = line_open != '0;

  // Oldest expired and lowest open line, one-hot. Lines from the allocation
  // pointer up are older than those below it, so an expired line there goes
  // first. Each search takes the lines in groups of four so that the priority
  // logic stays a shallow tree.
  localparam int PICK_OLDER = 0;
  localparam int PICK_AGE = 1;
  localparam int PICK_OPEN = 2;

  logic [COMB_LINES-1:0]   line_older;
  logic [2:0][COMB_LINES-1:0] pick_lines;
  logic [2:0][COMB_LINES-1:0] pick_first;
  logic [2:0][COMB_LINES/4-2:0] pick_groups;
  logic                    age_older;

  assign pick_lines[PICK_OLDER] = age_lines & line_older;
  assign pick_lines[PICK_AGE] = age_lines;
  assign pick_lines[PICK_OPEN] = line_open;
  assign age_older = pick_lines[PICK_OLDER] != '0;

  for (genvar search = 0; search < 3; search++) begin : g_search
    for (genvar group = 0; group < COMB_LINES / 4 - 1; group++) begin : g_group
      assign pick_groups[search][group] = pick_lines[search][4*group +: 4] != '0;
    end

    for (genvar line = 0; line < COMB_LINES; line++) begin : g_first
      localparam int GROUP = line / 4;
      localparam int PLACE = line % 4;
      logic earlier;

      if (GROUP == 0 && PLACE == 0) begin : g_none
        assign earlier = 1'b0;
      end else if (GROUP == 0) begin : g_place
        assign earlier = pick_lines[search][PLACE-1:0] != '0;
      end else if (PLACE == 0) begin : g_group
        assign earlier = pick_groups[search][GROUP-1:0] != '0;
      end else begin : g_both
        assign earlier = pick_groups[search][GROUP-1:0] != '0 || pick_lines[search][4*GROUP +: PLACE] != '0;
      end

      assign pick_first[search][line] = pick_lines[search][line] && !earlier;
    end
  end

  assign age_first = age_older ? pick_first[PICK_OLDER] : pick_first[PICK_AGE];
  assign open_first = pick_first[PICK_OPEN];

  always_comb begin
    alloc_next = '0;
    alloc_next[alloc_line] = 1'b1;
  end

  assign alloc_free = !line_open[alloc_line] && !line_draining[alloc_line];

  logic                    close;
  logic [COMB_LINES-1:0]   close_lines;
  logic                    close_full;
  logic [COMB_LINE_W-1:0]  hit_line;
  logic                    hit_full;
  logic                    age_full;
  logic                    open_full;
  logic                    push_op;
  logic                    write;
  logic [COMB_LINES-1:0]   write_lines;
  logic                    alloc;
  logic                    complete;
  logic                    second_next;
  logic                    must_close;
  logic                    merge_full;

  assign merge_full = (hit_words_full | beat_words_full) == '1;
  assign hit_full = (hit_lines & full_lines) != '0;
  assign age_full = (age_first & full_lines) != '0;
  assign open_full = (open_first & full_lines) != '0;

  always_comb begin
    close = 1'b0;
    close_lines = hit_lines;
    close_full = hit_full;
    push_op = 1'b0;
    write = 1'b0;
    write_lines = hit_lines;
    alloc = 1'b0;
    complete = 1'b0;
    second_next = resolve_second;
    must_close = 1'b0;

    // An expired line goes first while the queue has room, and the op waits.
    // Without room the op goes on, so that writes keep opening lines while the
    // transmitter drains the queue. The registered flag keeps the op's
    // decision short; the close itself uses the current lines.
    if (age_waiting && queue_room) begin
      close = age_any;
      close_lines = age_first;
      close_full = age_full;
    end else if (resolve_valid) begin
      case (resolve.kind)
        OP_WRITE: begin
          if (resolve_second) begin
            // Flush request behind the data of a non-bufferable write
            if (queue_room) begin
              push_op = 1'b1;
              complete = 1'b1;
            end
          end else if (hit_any && !(resolve.line_first && !resolve.modifiable)) begin
            must_close = merge_full || (resolve.line_last && !(resolve.modifiable && resolve.bufferable));
            if (queue_room || !must_close) begin
              write = 1'b1;
              close = must_close;
              close_full = merge_full;
              second_next = resolve.burst_last && !resolve.bufferable;
              complete = !(resolve.burst_last && !resolve.bufferable);
            end
          end else if (hit_any) begin
            // A non-modifiable write never merges: close the old line first
            if (queue_room) begin
              close = 1'b1;
            end
          end else if (alloc_free) begin
            must_close = resolve.line_last && !(resolve.modifiable && resolve.bufferable);
            if (queue_room || !must_close) begin
              alloc = 1'b1;
              write = 1'b1;
              write_lines = alloc_next;
              close = must_close;
              close_lines = alloc_next;
              close_full = 1'b0;
              second_next = resolve.burst_last && !resolve.bufferable;
              complete = !(resolve.burst_last && !resolve.bufferable);
            end
          end
        end
        OP_READ: begin
          if (resolve_second || !hit_any) begin
            if (queue_room) begin
              push_op = 1'b1;
              complete = 1'b1;
            end
          end else if (queue_room) begin
            // Drain the line first, then the read
            close = 1'b1;
            second_next = 1'b1;
          end
        end
        default: begin
          // An event drains every open line before it
          if (open_any) begin
            if (queue_room) begin
              close = 1'b1;
              close_lines = open_first;
              close_full = open_full;
            end
          end else if (queue_room) begin
            push_op = 1'b1;
            complete = 1'b1;
          end
        end
      endcase
    end
  end

  // The hit is encoded alongside the decision, not after it
  always_comb begin
    hit_line = '0;
    for (int line = 0; line < COMB_LINES; line++) begin
      if (hit_lines[line]) begin
        hit_line = hit_line | COMB_LINE_W'(line);
      end
    end
  end


  assign resolve_accept = !resolve_valid || complete;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      resolve_valid <= 1'b0;
      resolve_second <= 1'b0;
      age_waiting <= 1'b0;
    end else begin
      // A close leaves the flag set only if another line waits, so that each
      // close costs the op a single cycle
      age_waiting <= (age_waiting && queue_room) ? age_more : age_any;
      if (resolve_accept) begin
        resolve_valid <= compare_valid;
      end
      resolve_second <= (compare_take || complete) ? 1'b0 : second_next;
    end
  end

  // The line of the last write, for the op behind it. It is only read when
  // that op's address matched a write, so it needs no reset.
  logic prev_clk;

  icb_clock_gate u_prev_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_hot <= write_lines;
  end

  // Line state updates

  logic [COMB_LINES-1:0]  alloc_hot;
  logic [COMB_LINES-1:0]  write_hot;
  logic [COMB_LINES-1:0]  close_hot;
  logic [COMB_LINES-1:0]  release_hot;
  logic [15:0]            age_period;
  logic [15:0]            age_count;
  logic                   age_tick;

  always_comb begin
    alloc_hot = alloc_next & {COMB_LINES{alloc}};
    write_hot = write_lines & {COMB_LINES{write}};
    close_hot = close_lines & {COMB_LINES{close}};
    release_hot = '0;
    release_hot[comb_release_line] = comb_release_valid;
  end

  // Age ticks come every quarter of COMBINE_AGE, and a line drains on the
  // fourth tick after it was opened.
  always_ff @(posedge clk) begin
    age_period <= (link_cfg.combine_age >> 2) == '0 ? '0 : (link_cfg.combine_age >> 2) - 1'b1;
  end

  // The count runs up, so a shorter period takes effect at once
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      age_count <= '0;
      age_tick <= 1'b0;
    end else begin
      age_tick <= age_count >= age_period;
      age_count <= age_count >= age_period ? '0 : age_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      line_open <= '0;
      line_draining <= '0;
      line_expired <= '0;
      line_age <= '0;
      line_words_full <= '0;
      alloc_line <= '0;
    end else begin
      for (int line = 0; line < COMB_LINES; line++) begin
        if (alloc_hot[line]) begin
          line_open[line] <= 1'b1;
          line_words_full[line] <= beat_words_full;
          line_age[line] <= '0;
          line_expired[line] <= 1'b0;
        end else begin
          if (write_hot[line]) begin
            line_words_full[line] <= line_words_full[line] | beat_words_full;
          end
          if (age_tick && line_open[line]) begin
            line_age[line] <= line_age[line] + 1'b1;
            if (line_age[line] == 2'd3) begin
              line_expired[line] <= 1'b1;
            end
          end
          if (room_lines[line]) begin
            line_expired[line] <= 1'b1;
          end
        end
        if (close_hot[line]) begin
          line_open[line] <= 1'b0;
          line_draining[line] <= 1'b1;
        end
        if (release_hot[line]) begin
          line_draining[line] <= 1'b0;
        end
      end
      if (alloc) begin
        alloc_line <= alloc_line + 1'b1;
      end
    end
  end

  // Lines at and above the allocation pointer, kept beside it
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      line_older <= '1;
    end else if (alloc) begin
      line_older <= line_older[COMB_LINES-1] && !line_older[COMB_LINES-2] ? '1 : line_older << 1;
    end
  end

  // The lines at the allocation pointer and the three after it are the
  // oldest, and they are marked expired. A stream that drains for room then
  // finds its next slots already free, instead of closing a line and waiting
  // for it to leave in series with its own beats. The window turns with the
  // pointer.
  localparam int ROOM_AHEAD = 4;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      room_lines <= COMB_LINES'((1 << ROOM_AHEAD) - 1);
    end else if (alloc) begin
      room_lines <= {room_lines[COMB_LINES-2:0], room_lines[COMB_LINES-1]};
    end
  end

  for (genvar line = 0; line < COMB_LINES; line++) begin : g_tag
    logic [LINE_ADDR_W-1:0]  address;
    logic                    tag_clk;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (alloc_hot[line]),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      address <= resolve.line_addr;
    end

    assign line_tag[line] = address;
  end

  // Stage 3: SRAM writes

  logic                    store_valid;
  logic [COMB_LINE_W-1:0]  store_hit_line;
  logic [COMB_LINE_W-1:0]  store_alloc_line;
  logic [COMB_LINE_W-1:0]  store_line;
  logic [1:0]              store_word;
  logic [DATA_W-1:0]       store_data;
  logic [STRB_W-1:0]       store_strb;
  logic                    store_new;
  logic                    store_clk;
  logic [DATA_W-1:0]       store_mask;
  logic [63:0]             store_valid_bits;
  logic [63:0]             store_valid_mask;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write;
    end
  end

  icb_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_hit_line <= hit_line;
    store_alloc_line <= alloc_line;
    store_word <= resolve.word;
    store_data <= resolve.data;
    store_strb <= resolve.strb;
    store_new <= alloc;
  end

  // The line is picked after the register, to keep the late allocate
  // decision off the SRAM address
  assign store_line = store_new ? store_alloc_line : store_hit_line;

  always_comb begin
    for (int lane = 0; lane < STRB_W; lane++) begin
      store_mask[8*lane +: 8] = {8{store_strb[lane]}};
    end
    store_valid_bits = 64'(store_strb) << (16 * store_word);
    store_valid_mask = store_new ? '1 : store_valid_bits;
  end

  icb_sram_2p_128x64 u_data_low (
    .clk     (clk),
    .wr_en   (store_valid),
    .wr_addr ({store_line, store_word}),
    .wr_data (store_data[63:0]),
    .wr_mask (store_mask[63:0]),
    .rd_en   (comb_rd_en),
    .rd_addr (comb_rd_addr),
    .rd_data (comb_rd_data[63:0])
  );

  icb_sram_2p_128x64 u_data_high (
    .clk     (clk),
    .wr_en   (store_valid),
    .wr_addr ({store_line, store_word}),
    .wr_data (store_data[127:64]),
    .wr_mask (store_mask[127:64]),
    .rd_en   (comb_rd_en),
    .rd_addr (comb_rd_addr),
    .rd_data (comb_rd_data[127:64])
  );

  // Byte valids, 32 per macro. A newly opened line writes all of its bits,
  // which clears what the previous occupant left. The upper 14 bits of each
  // word are not used.

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][45:0] valid_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar half = 0; half < 2; half++) begin : g_valid
    icb_sram_2p_32x46 u_valid (
      .clk     (clk),
      .wr_en   (store_valid),
      .wr_addr (store_line),
      .wr_data ({14'd0, store_valid_bits[32*half +: 32]}),
      .wr_mask ({14'd0, store_valid_mask[32*half +: 32]}),
      .rd_en   (comb_mask_rd_en),
      .rd_addr (comb_mask_rd_line),
      .rd_data (valid_rd_data[half])
    );
  end

  assign comb_mask_rd_data = {valid_rd_data[1][31:0], valid_rd_data[0][31:0]};

  // Reads and flushes whose tags a peer reset has failed are marked on their
  // way through, and dropped as they leave the request queue

  logic  in_stale;
  logic  spare_stale;
  logic  compare_stale;
  logic  resolve_stale;

  assign in_stale = pick == 2'd0 && wr_flush_stale;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      spare_stale <= 1'b0;
      compare_stale <= 1'b0;
      resolve_stale <= 1'b0;
    end else begin
      if (spare_load) begin
        spare_stale <= in_stale || peer_abort;
      end else if (peer_abort) begin
        spare_stale <= 1'b1;
      end
      if (compare_load) begin
        compare_stale <= (spare_valid ? spare_stale : in_stale) || peer_abort;
      end else if (peer_abort) begin
        compare_stale <= 1'b1;
      end
      if (compare_take) begin
        resolve_stale <= compare_stale || peer_abort;
      end else if (peer_abort) begin
        resolve_stale <= 1'b1;
      end
    end
  end

  // Request queue. Every entry passes the array and the output register, so
  // a line's request appears no earlier than the cycle after its last SRAM
  // write. Write entries keep their line one-hot, and the address is read
  // from the line tag on the way out, which holds until the transmitter
  // releases the line.

  request_t                                queue_in;
  request_t [QUEUE_DEPTH-1:0]              queue;
  logic [QUEUE_DEPTH-1:0][COMB_LINES-1:0]  queue_line_hot;
  logic [QUEUE_DEPTH-1:0]                  queue_stale;
  logic                                    head_drop;
  logic [QUEUE_W-1:0]                      queue_head;
  logic [QUEUE_W-1:0]                      queue_tail;
  logic [QUEUE_W:0]                        queue_count;
  logic                                    queue_push;
  logic                                    queue_pop;
  request_t                                queue_out;
  logic [COMB_LINES-1:0]                   head_line_hot;
  logic [LINE_ADDR_W-1:0]                  head_line_addr;
  logic                                    out_clk;

  assign queue_push = close || push_op;

  always_comb begin
    queue_in = '0;
    if (close) begin
      queue_in.kind = close_full ? PKT_WRITE_FULL : PKT_WRITE_PARTIAL;
    end else begin
      queue_in.line_addr = resolve.line_addr;
      queue_in.tag = resolve.tag;
      queue_in.gen = resolve.gen;
      queue_in.vector = resolve.vector;
      queue_in.level = resolve.level;
      case (resolve.kind)
        OP_WRITE: queue_in.kind = PKT_FLUSH;
        OP_READ: queue_in.kind = PKT_READ;
        default: queue_in.kind = PKT_EVENT;
      endcase
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    request_t               stored;
    logic [COMB_LINES-1:0]  line_hot;
    logic                   stale;
    logic                   entry_clk;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_push && queue_tail == QUEUE_W'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= queue_in;
      line_hot <= close_hot;
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        stale <= 1'b0;
      end else if (queue_push && queue_tail == QUEUE_W'(entry)) begin
        stale <= resolve_stale || peer_abort;
      end else if (peer_abort) begin
        stale <= 1'b1;
      end
    end

    assign queue[entry] = stored;
    assign queue_line_hot[entry] = line_hot;
    assign queue_stale[entry] = stale;
  end

  assign queue_pop = queue_count != '0 && (!req_valid || req_ready);
  assign head_drop = (queue_stale[queue_head] || peer_abort) && has_tag(queue[queue_head].kind);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_room <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(queue_pop);
      queue_room <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(queue_pop) != (QUEUE_W+1)'(QUEUE_DEPTH);
      if (queue_pop) begin
        req_valid <= !head_drop;
      end else if (req_ready || (peer_abort && has_tag(req.kind))) begin
        req_valid <= 1'b0;
      end
    end
  end

  assign head_line_hot = queue_line_hot[queue_head];

  always_comb begin
    head_line_addr = '0;
    for (int line = 0; line < COMB_LINES; line++) begin
      head_line_addr = head_line_addr | (line_tag[line] & {LINE_ADDR_W{head_line_hot[line]}});
    end
    queue_out = queue[queue_head];
    queue_out.line_addr = queue_out.line_addr | head_line_addr;
    for (int line = 0; line < COMB_LINES; line++) begin
      if (head_line_hot[line]) begin
        queue_out.line = queue_out.line | COMB_LINE_W'(line);
      end
    end
  end

  icb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (queue_pop),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    req <= queue_out;
  end

endmodule
