// Reorder buffer: completion data by tag, released to the R channel in the
// order the tags were allocated. The head tag's context is fetched from the
// tag context SRAM into a short line queue, the head line waits there for
// its completion or its deadline, and its beats are then read from the data
// SRAM, swapped and queued for the AXI slave.
module icb_reorder
  import icb_pkg::*;
#(
  parameter int TIME_W = 17
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Read tags
  input  logic                        alloc_valid,
  input  logic [TAG_W-1:0]            alloc_tag,
  input  logic [TAGS-1:0]             tag_busy,
  input  logic [TAGS-1:0][1:0]        tag_status,
  input  logic [TIME_W-1:0]           time_now,
  output logic                        ctx_rd_en,
  output logic [TAG_W-1:0]            ctx_rd_tag,
  input  logic                        ctx_pending_valid,
  input  logic [TAG_W-1:0]            ctx_pending_tag,
  input  logic [ID_W-1:0]             ctx_id,
  input  logic [5:0]                  ctx_offset,
  input  logic [2:0]                  ctx_size,
  input  logic [5:0]                  ctx_beats,
  input  logic                        ctx_last,
  input  logic [1:0]                  ctx_swap,
  input  logic [TIME_W-1:0]           ctx_deadline,
  output logic                        free_valid,
  output logic [TAG_W-1:0]            free_tag,
  output logic                        timeout_valid,
  output logic [TAG_W-1:0]            timeout_tag,

  // Receiver
  input  logic                        cpl_wr_en,
  input  logic [7:0]                  cpl_wr_addr,
  input  logic [DATA_W-1:0]           cpl_wr_data,

  // R beats to the AXI slave
  output logic                        r_valid,
  input  logic                        r_ready,
  output logic [ID_W-1:0]             r_id,
  output logic [DATA_W-1:0]           r_data,
  output logic [1:0]                  r_resp,
  output logic                        r_last
);

  localparam int LINE_DEPTH = 4;
  localparam int OUT_DEPTH = 3;

  typedef struct packed {
    logic [TAG_W-1:0]   tag;
    logic [ID_W-1:0]    id;
    logic [5:0]         offset;
    logic [2:0]         size;
    logic [5:0]         beats;
    logic               last;
    logic [1:0]         swap;
    logic [TIME_W-1:0]  deadline;
  } line_t;

  typedef struct packed {
    logic [ID_W-1:0]    id;
    logic [DATA_W-1:0]  data;
    logic [1:0]         resp;
    logic               last;
  } beat_t;

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Tags in allocation order

  logic [TAGS-1:0][TAG_W-1:0]  order_list;
  logic [TAG_W-1:0]            order_next;
  logic [TAG_W-1:0]            order_tail;
  logic [TAG_W:0]              order_count;
  logic [TAG_W:0]              order_count_next;
  logic                        order_one;
  logic                        order_none;
  logic                        head_valid;
  logic [TAG_W-1:0]            head_tag;
  logic                        fetch;

  assign order_count_next = order_count + (TAG_W+1)'(alloc_valid) - (TAG_W+1)'(fetch);

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      order_list[order_tail] <= alloc_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      order_next <= TAG_W'(1);
      order_tail <= '0;
      order_count <= '0;
      order_one <= 1'b0;
      order_none <= 1'b1;
      head_valid <= 1'b0;
      head_tag <= '0;
    end else begin
      if (alloc_valid) begin
        order_tail <= order_tail + 1'b1;
      end
      if (fetch) begin
        order_next <= order_next + 1'b1;
      end
      order_count <= order_count_next;
      order_one <= order_count_next == (TAG_W+1)'(1);
      order_none <= order_count_next == '0;
      head_valid <= order_count_next != '0;
      if (fetch) begin
        head_tag <= order_one ? alloc_tag : order_list[order_next];
      end else if (order_none) begin
        head_tag <= alloc_tag;
      end
    end
  end

  // Context fetch. A tag whose context is still in the write queue is at the
  // head of that queue, because both follow the grant order.

  logic [$clog2(LINE_DEPTH):0]  line_slots;
  logic                         line_pop;
  logic                         fetch_1;
  logic                         fetch_2;
  logic [TAG_W-1:0]             fetch_tag_1;
  logic [TAG_W-1:0]             fetch_tag_2;

  assign fetch = head_valid
                 && line_slots != '0
                 && !(ctx_pending_valid && ctx_pending_tag == head_tag);
  assign ctx_rd_en = fetch;
  assign ctx_rd_tag = head_tag;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      line_slots <= ($clog2(LINE_DEPTH)+1)'(LINE_DEPTH);
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
    end else begin
      line_slots <= line_slots - ($clog2(LINE_DEPTH)+1)'(fetch) + ($clog2(LINE_DEPTH)+1)'(line_pop);
      fetch_1 <= fetch;
      fetch_2 <= fetch_1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag_1 <= head_tag;
    fetch_tag_2 <= fetch_tag_1;
  end

  // Line queue, head in entry 0

  line_t [LINE_DEPTH-1:0]  line_queue;
  logic [LINE_DEPTH-1:0]   line_valid;
  line_t                   line_in;
  logic [LINE_DEPTH-1:0]   line_load;
  logic [LINE_DEPTH-1:0]   line_from_input;

  assign line_in.tag = fetch_tag_2;
  assign line_in.id = ctx_id;
  assign line_in.offset = ctx_offset;
  assign line_in.size = ctx_size;
  assign line_in.beats = ctx_beats;
  assign line_in.last = ctx_last;
  assign line_in.swap = ctx_swap;
  assign line_in.deadline = ctx_deadline;

  always_comb begin
    for (int entry = 0; entry < LINE_DEPTH; entry++) begin
      if (line_pop) begin
        line_from_input[entry] = fetch_2 && (entry == LINE_DEPTH - 1 || !line_valid[entry + 1])
                                 && (entry == 0 || line_valid[entry]);
        line_load[entry] = line_valid[entry];
      end else begin
        line_from_input[entry] = fetch_2 && !line_valid[entry] && (entry == 0 || line_valid[entry - 1]);
        line_load[entry] = line_from_input[entry];
      end
    end
  end

  for (genvar entry = 0; entry < LINE_DEPTH; entry++) begin : g_line
    line_t  stored;
    line_t  shifted;
    logic   entry_clk;

    if (entry == LINE_DEPTH - 1) begin : g_top
      assign shifted = line_in;
    end else begin : g_below
      assign shifted = line_queue[entry + 1];
    end

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (line_load[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= line_from_input[entry] ? line_in : shifted;
    end

    assign line_queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      line_valid <= '0;
    end else begin
      for (int entry = 0; entry < LINE_DEPTH; entry++) begin
        if (line_pop) begin
          line_valid[entry] <= (entry == LINE_DEPTH - 1 ? 1'b0 : line_valid[entry + 1]) || line_from_input[entry];
        end else begin
          line_valid[entry] <= line_valid[entry] || line_from_input[entry];
        end
      end
    end
  end

  // Head line: done, or past its deadline. The deadline check is registered,
  // so it only counts when the head has not changed since.

  logic [TIME_W-1:0]  head_age;
  logic               head_late;
  logic               head_done;
  logic               head_timeout;
  logic               beat_active;
  logic               beat_finish;

  assign head_age = time_now - line_queue[0].deadline;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_late <= 1'b0;
    end else begin
      head_late <= line_valid[0] && !line_pop && !head_age[TIME_W-1];
    end
  end

  assign head_done = !tag_busy[line_queue[0].tag];
  assign head_timeout = head_late && !head_done;
  assign line_pop = line_valid[0] && (head_done || head_timeout) && (!beat_active || beat_finish);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      timeout_valid <= 1'b0;
    end else begin
      timeout_valid <= line_pop && !head_done;
    end
  end

  always_ff @(posedge clk) begin
    timeout_tag <= line_queue[0].tag;
  end

  // Beat stage

  logic [TAG_W-1:0]        beat_tag;
  logic [ID_W-1:0]         beat_id;
  logic [2:0]              beat_size;
  logic                    beat_last_line;
  logic [3:0][1:0]         beat_swap;
  logic [1:0]              beat_resp;
  logic                    beat_read;
  logic                    beat_free;
  logic [5:0]              beat_addr;
  logic [5:0]              beat_left;
  logic [5:0]              size_mask;
  logic [5:0]              size_step;
  logic                    issue;
  logic [$clog2(OUT_DEPTH):0] out_slots;
  logic                    out_pop;
  logic                    line_clk;
  logic                    step_clk;

  // A beat may take the slot that this cycle's R transfer frees
  assign issue = beat_active && (out_slots != '0 || out_pop);
  assign beat_finish = issue && beat_left == '0;

  icb_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_pop),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    beat_tag <= line_queue[0].tag;
    beat_id <= line_queue[0].id;
    beat_size <= line_queue[0].size;
    beat_last_line <= line_queue[0].last;
    for (int group = 0; group < 4; group++) begin
      beat_swap[group] <= line_queue[0].swap;
    end
    beat_resp <= head_done ? tag_status[line_queue[0].tag] : RESP_SLVERR;
    beat_read <= head_done && tag_status[line_queue[0].tag] == RESP_OKAY;
    beat_free <= head_done;
  end

  always_comb begin
    size_mask = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      size_mask[bit_index] = 3'(bit_index) < beat_size;
    end
    size_step = 6'd1 << beat_size;
  end

  icb_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (line_pop || issue),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (line_pop) begin
      beat_addr <= line_queue[0].offset;
      beat_left <= line_queue[0].beats;
    end else begin
      beat_addr <= (beat_addr & ~size_mask) + size_step;
      beat_left <= beat_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      beat_active <= 1'b0;
      free_valid <= 1'b0;
      out_slots <= ($clog2(OUT_DEPTH)+1)'(OUT_DEPTH);
    end else begin
      if (line_pop) begin
        beat_active <= 1'b1;
      end else if (beat_finish) begin
        beat_active <= 1'b0;
      end
      free_valid <= beat_finish && beat_free;
      out_slots <= out_slots - ($clog2(OUT_DEPTH)+1)'(issue) + ($clog2(OUT_DEPTH)+1)'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= beat_tag;
  end

  // Data SRAM: slot tag*4+beat, bit 7 picks the macro pair

  logic [1:0]          pair_rd_en;
  logic [1:0]          pair_wr_en;
  logic [6:0]          pair_rd_addr;
  logic [1:0][127:0]   pair_rd_data;

  assign pair_rd_addr = {beat_tag[4:0], beat_addr[5:4]};

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_rd_en[pair] = issue && beat_read && beat_tag[5] == 1'(pair);
    assign pair_wr_en[pair] = cpl_wr_en && cpl_wr_addr[7] == 1'(pair);

    icb_sram_2p_128x64 u_low (
      .clk     (clk),
      .wr_en   (pair_wr_en[pair]),
      .wr_addr (cpl_wr_addr[6:0]),
      .wr_data (cpl_wr_data[63:0]),
      .wr_mask ({64{1'b1}}),
      .rd_en   (pair_rd_en[pair]),
      .rd_addr (pair_rd_addr),
      .rd_data (pair_rd_data[pair][63:0])
    );

    icb_sram_2p_128x64 u_high (
      .clk     (clk),
      .wr_en   (pair_wr_en[pair]),
      .wr_addr (cpl_wr_addr[6:0]),
      .wr_data (cpl_wr_data[127:64]),
      .wr_mask ({64{1'b1}}),
      .rd_en   (pair_rd_en[pair]),
      .rd_addr (pair_rd_addr),
      .rd_data (pair_rd_data[pair][127:64])
    );
  end

  // Beat attributes follow the SRAM read by two cycles

  logic              meta_valid_1;
  logic              meta_valid_2;
  logic [ID_W-1:0]   meta_id_1;
  logic [ID_W-1:0]   meta_id_2;
  logic [1:0]        meta_resp_1;
  logic [1:0]        meta_resp_2;
  logic              meta_last_1;
  logic              meta_last_2;
  logic              meta_pair_1;
  logic              meta_pair_2;
  logic [3:0][1:0]   meta_swap_1;
  logic [3:0][1:0]   meta_swap_2;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      meta_valid_1 <= 1'b0;
      meta_valid_2 <= 1'b0;
    end else begin
      meta_valid_1 <= issue;
      meta_valid_2 <= meta_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    meta_id_1 <= beat_id;
    meta_resp_1 <= beat_resp;
    meta_last_1 <= beat_last_line && beat_left == '0;
    meta_pair_1 <= beat_tag[5];
    meta_swap_1 <= beat_swap;
    meta_id_2 <= meta_id_1;
    meta_resp_2 <= meta_resp_1;
    meta_last_2 <= meta_last_1;
    meta_pair_2 <= meta_pair_1;
    meta_swap_2 <= meta_swap_1;
  end

  logic [DATA_W-1:0]  read_word;
  logic [DATA_W-1:0]  swapped_word;
  beat_t              beat_in;

  assign read_word = pair_rd_data[meta_pair_2];

  icb_swap #(
    .LANE_W (8)
  ) u_swap (
    .mode      (meta_swap_2),
    .lanes_in  (read_word),
    .lanes_out (swapped_word)
  );

  assign beat_in.id = meta_id_2;
  assign beat_in.data = swapped_word;
  assign beat_in.resp = meta_resp_2;
  assign beat_in.last = meta_last_2;

  // Output queue, head in entry 0. Issue reserves a slot, so the queue can
  // never overflow while the SRAM read is in flight.

  beat_t [OUT_DEPTH-1:0]  out_queue;
  logic [OUT_DEPTH-1:0]   out_valid;
  logic [OUT_DEPTH-1:0]   out_load;
  logic [OUT_DEPTH-1:0]   out_from_input;

  assign out_pop = out_valid[0] && r_ready;

  always_comb begin
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (out_pop) begin
        out_from_input[entry] = meta_valid_2 && (entry == OUT_DEPTH - 1 || !out_valid[entry + 1])
                                && (entry == 0 || out_valid[entry]);
        out_load[entry] = out_valid[entry];
      end else begin
        out_from_input[entry] = meta_valid_2 && !out_valid[entry] && (entry == 0 || out_valid[entry - 1]);
        out_load[entry] = out_from_input[entry];
      end
    end
  end

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out
    beat_t  stored;
    beat_t  shifted;
    logic   entry_clk;

    if (entry == OUT_DEPTH - 1) begin : g_top
      assign shifted = beat_in;
    end else begin : g_below
      assign shifted = out_queue[entry + 1];
    end

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (out_load[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= out_from_input[entry] ? beat_in : shifted;
    end

    assign out_queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= '0;
    end else begin
      for (int entry = 0; entry < OUT_DEPTH; entry++) begin
        if (out_pop) begin
          out_valid[entry] <= (entry == OUT_DEPTH - 1 ? 1'b0 : out_valid[entry + 1]) || out_from_input[entry];
        end else begin
          out_valid[entry] <= out_valid[entry] || out_from_input[entry];
        end
      end
    end
  end

  assign r_valid = out_valid[0];
  assign r_id = out_queue[0].id;
  assign r_data = out_queue[0].data;
  assign r_resp = out_queue[0].resp;
  assign r_last = out_queue[0].last;

endmodule
