// AXI4 master for the bridge's slave port, with response checks against the model
module icb_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   awid,
  output logic [47:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awcache,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [7:0]   arid,
  output logic [47:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arcache,
  output logic         arvalid,
  input  logic         arready,
  input  logic [7:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  import icb_pkg::*;
  import icb_ref_model::*;
  import icb_tb_pkg::*;

  // Values decided at the rising edge and driven at the falling edge, half a
  // cycle away from the edge on which the DUT samples them
  logic [7:0] awid_q;
  logic [47:0] awaddr_q;
  logic [7:0] awlen_q;
  logic [2:0] awsize_q;
  logic [1:0] awburst_q;
  logic [3:0] awcache_q;
  logic awvalid_q;
  logic [127:0] wdata_q;
  logic [15:0] wstrb_q;
  logic wlast_q;
  logic wvalid_q;
  logic bready_q;
  logic [7:0] arid_q;
  logic [47:0] araddr_q;
  logic [7:0] arlen_q;
  logic [2:0] arsize_q;
  logic [1:0] arburst_q;
  logic [3:0] arcache_q;
  logic arvalid_q;
  logic rready_q;

  always @(negedge clk) begin
    awid <= awid_q;
    awaddr <= awaddr_q;
    awlen <= awlen_q;
    awsize <= awsize_q;
    awburst <= awburst_q;
    awcache <= awcache_q;
    awvalid <= awvalid_q;
    wdata <= wdata_q;
    wstrb <= wstrb_q;
    wlast <= wlast_q;
    wvalid <= wvalid_q;
    bready <= bready_q;
    arid <= arid_q;
    araddr <= araddr_q;
    arlen <= arlen_q;
    arsize <= arsize_q;
    arburst <= arburst_q;
    arcache <= arcache_q;
    arvalid <= arvalid_q;
    rready <= rready_q;
  end

  // Knobs
  int w_gap_percent = 0;
  int b_ready_percent = 100;
  int r_ready_percent = 100;

  axi_write aw_queue [$];
  axi_write w_queue [$];
  axi_write b_queue [$];
  axi_read ar_queue [$];
  axi_read r_queue [$];

  axi_write aw_current;
  axi_write w_current;
  axi_read ar_current;
  bit aw_busy;
  bit w_busy;
  bit ar_busy;
  int w_beat;
  bit in_reset;

  // Counters for throughput and progress
  longint writes_accepted;
  longint writes_done;
  longint reads_accepted;
  longint reads_done;
  longint r_beats;
  longint w_beats;

  // Held-response checks
  bit b_waiting;
  bit [7:0] b_held_id;
  bit [1:0] b_held_resp;
  bit r_waiting;
  bit [7:0] r_held_id;
  bit [127:0] r_held_data;
  bit [1:0] r_held_resp;
  bit r_held_last;

  function automatic void push_write(input axi_write tr);
    aw_queue.push_back(tr);
    w_queue.push_back(tr);
  endfunction

  function automatic void push_read(input axi_read tr);
    ar_queue.push_back(tr);
  endfunction

  function automatic int writes_pending();
    return aw_queue.size() + b_queue.size() + (aw_busy ? 1 : 0);
  endfunction

  function automatic int reads_pending();
    return ar_queue.size() + r_queue.size() + (ar_busy ? 1 : 0);
  endfunction

  // Bursts in progress are abandoned at a core reset, as the fabric shares it
  function automatic void abandon();
    foreach (b_queue[i]) b_queue[i].abandoned = 1;
    foreach (r_queue[i]) r_queue[i].abandoned = 1;
    foreach (aw_queue[i]) aw_queue[i].abandoned = 1;
    foreach (ar_queue[i]) ar_queue[i].abandoned = 1;
    if (aw_busy) aw_current.abandoned = 1;
    if (ar_busy) ar_current.abandoned = 1;
    if (w_busy) w_current.abandoned = 1;
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    ar_queue.delete();
    r_queue.delete();
    aw_busy = 0;
    w_busy = 0;
    ar_busy = 0;
    w_beat = 0;
    b_waiting = 0;
    r_waiting = 0;
  endfunction

  // Write address
  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 0;
    end else begin
      if (aw_busy && awready) begin
        aw_current.accepted_cycle = cycle;
        b_queue.push_back(aw_current);
        writes_accepted++;
        aw_busy = 0;
      end
      if (!aw_busy && aw_queue.size() > 0 && aw_queue[0].ready_cycle <= cycle) begin
        aw_current = aw_queue.pop_front();
        awid_q <= aw_current.id;
        awaddr_q <= aw_current.address;
        awlen_q <= aw_current.length;
        awsize_q <= aw_current.size;
        awburst_q <= aw_current.burst;
        awcache_q <= aw_current.cache;
        aw_busy = 1;
      end
      awvalid_q <= aw_busy;
    end
  end

  // Write data, which may run ahead of its address
  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 0;
    end else begin
      if (wvalid_q && wready) begin
        w_beats++;
        if (w_beat == int'(w_current.length)) begin
          w_current.last_beat_cycle = cycle;
          w_busy = 0;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      if (!w_busy && w_queue.size() > 0 && w_queue[0].ready_cycle <= cycle) begin
        w_current = w_queue.pop_front();
        w_busy = 1;
        w_beat = 0;
      end
      if (wvalid_q && !wready) begin
        wvalid_q <= 1;
      end else if (w_busy && ($urandom_range(99) >= w_gap_percent)) begin
        wdata_q <= w_current.data[w_beat];
        wstrb_q <= w_current.strobes[w_beat];
        wlast_q <= (w_beat == int'(w_current.length));
        wvalid_q <= 1;
      end else begin
        wvalid_q <= 0;
        wdata_q <= {4{$urandom}};
        wstrb_q <= 16'($urandom);
        wlast_q <= 1'($urandom);
      end
    end
  end

  // Write response
  always @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 0;
      if (!in_reset) begin
        abandon();
      end
      in_reset = 1;
    end else begin
      in_reset = 0;
      if (b_waiting) begin
        if (!bvalid || bid != b_held_id || bresp != b_held_resp) begin
          error($sformatf("s_axi B changed before it was taken (bvalid %0b bid %0h bresp %0d, held %0h %0d)",
                          bvalid, bid, bresp, b_held_id, b_held_resp));
        end
      end
      b_waiting = bvalid && !bready_q;
      b_held_id = bid;
      b_held_resp = bresp;
      if (bvalid && bready_q) begin
        if (b_queue.size() == 0) begin
          error($sformatf("s_axi B (id %0h resp %0d) with no accepted write burst", bid, bresp));
        end else begin
          axi_write tr;
          tr = b_queue.pop_front();
          if (tr.last_beat_cycle < 0) begin
            error($sformatf("s_axi B for burst at %h before its last W beat", tr.address));
          end
          if (bid != tr.id) begin
            error($sformatf("s_axi BID %0h, expected %0h (burst at %h, responses in acceptance order)", bid, tr.id, tr.address));
          end
          if (bresp != tr.expected_resp && !(tr.allow_error && bresp == RESP_SLVERR)) begin
            error($sformatf("s_axi BRESP %0d, expected %0d (burst at %h)", bresp, tr.expected_resp, tr.address));
          end
          tr.resp = bresp;
          tr.response_cycle = cycle;
          tr.done = 1;
          writes_done++;
        end
      end
      bready_q <= ($urandom_range(99) < b_ready_percent);
    end
  end

  // Read address
  always @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 0;
    end else begin
      if (ar_busy && arready) begin
        ar_current.accepted_cycle = cycle;
        r_queue.push_back(ar_current);
        reads_accepted++;
        ar_busy = 0;
      end
      if (!ar_busy && ar_queue.size() > 0 && ar_queue[0].ready_cycle <= cycle) begin
        ar_current = ar_queue.pop_front();
        arid_q <= ar_current.id;
        araddr_q <= ar_current.address;
        arlen_q <= ar_current.length;
        arsize_q <= ar_current.size;
        arburst_q <= ar_current.burst;
        arcache_q <= ar_current.cache;
        ar_busy = 1;
      end
      arvalid_q <= ar_busy;
    end
  end

  // Read data
  always @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 0;
    end else begin
      if (r_waiting) begin
        if (!rvalid || rid != r_held_id || rdata != r_held_data || rresp != r_held_resp || rlast != r_held_last) begin
          error("s_axi R beat changed before it was taken");
        end
      end
      r_waiting = rvalid && !rready_q;
      r_held_id = rid;
      r_held_data = rdata;
      r_held_resp = rresp;
      r_held_last = rlast;
      if (rvalid && rready_q) begin
        r_beats++;
        if (r_queue.size() == 0) begin
          error($sformatf("s_axi R beat (id %0h) with no accepted read burst", rid));
        end else begin
          axi_read tr;
          read_beat_t expected;
          tr = r_queue[0];
          expected = tr.beats[tr.beats_seen];
          if (tr.beats_seen == 0) begin
            tr.first_beat_cycle = cycle;
          end
          if (rid != tr.id) begin
            error($sformatf("s_axi RID %0h, expected %0h (burst at %h beat %0d)", rid, tr.id, tr.address, tr.beats_seen));
          end
          if (rlast != expected.last) begin
            error($sformatf("s_axi RLAST %0b on beat %0d of burst at %h (length %0d)", rlast, tr.beats_seen, tr.address, tr.length + 1));
          end
          if (tr.allow_error && rresp == RESP_SLVERR) begin
            tr.error_beats++;
          end else if (rresp != expected.resp) begin
            error($sformatf("s_axi RRESP %0d, expected %0d (burst at %h beat %0d)", rresp, expected.resp, tr.address, tr.beats_seen));
          end else if (!tr.skip_data) begin
            for (int b = 0; b < 16; b++) begin
              if (expected.lanes[b] && rdata[8*b +: 8] != expected.data[8*b +: 8]) begin
                error($sformatf("s_axi RDATA burst at %h beat %0d byte %0d: %h, expected %h (remote line %h)",
                                tr.address, tr.beats_seen, b, rdata[8*b +: 8], expected.data[8*b +: 8], expected.remote_line));
                break;
              end
            end
          end
          tr.seen.push_back(rdata);
          tr.seen_resp.push_back(rresp);
          tr.beats_seen++;
          if (rlast || tr.beats_seen == tr.beats.size()) begin
            tr.done = 1;
            tr.done_cycle = cycle;
            reads_done++;
            void'(r_queue.pop_front());
          end
        end
      end
      rready_q <= ($urandom_range(99) < r_ready_percent);
    end
  end

endmodule
