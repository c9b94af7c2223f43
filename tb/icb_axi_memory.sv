// Local memory behind the bridge's master port, with protocol checks
module icb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [7:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic         arvalid,
  output logic         arready,
  output logic [7:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import icb_pkg::*;
  import icb_ref_model::*;
  import icb_tb_pkg::*;

  // Values decided at the rising edge and driven at the falling edge
  logic awready_q;
  logic wready_q;
  logic [7:0] bid_q;
  logic [1:0] bresp_q;
  logic bvalid_q;
  logic arready_q;
  logic [7:0] rid_q;
  logic [127:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;
  logic rvalid_q;

  always @(negedge clk) begin
    awready <= awready_q;
    wready <= wready_q;
    bid <= bid_q;
    bresp <= bresp_q;
    bvalid <= bvalid_q;
    arready <= arready_q;
    rid <= rid_q;
    rdata <= rdata_q;
    rresp <= rresp_q;
    rlast <= rlast_q;
    rvalid <= rvalid_q;
  end

  // Knobs
  int write_latency = 2;
  int read_latency = 8;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  bit stall_writes;
  bit stall_reads;
  bit b_out_of_order;
  bit ready_waits_for_valid;
  bit bad_line [bit [LINE_ADDR_W-1:0]];
  bit [7:0] beat_resp [bit [LINE_ADDR_W-1:0]];

  bit [511:0] mem [bit [LINE_ADDR_W-1:0]];

  // What was done, for the scoreboard
  line_write_t write_log [$];
  longint write_log_cycle [$];
  longint writes_responded;
  longint reads_accepted;
  longint reads_responded;
  int reads_outstanding;
  int reads_outstanding_peak;

  typedef struct {
    bit [7:0] id;
    bit [LINE_ADDR_W-1:0] line;
  } request_t;

  typedef struct {
    bit [7:0] id;
    bit [LINE_ADDR_W-1:0] line;
    bit [1:0] resp;
    longint due;
  } response_t;

  typedef struct {
    bit [7:0] id;
    bit [LINE_ADDR_W-1:0] line;
    bit [1:0] resp;
    bit [7:0] beat_resp;
    longint due;
  } read_job_t;

  request_t aw_pending [$];
  response_t b_pending [$];
  read_job_t r_pending [$];
  bit [LINE_ADDR_W-1:0] unanswered_writes [$];
  bit [127:0] w_beats [$];
  bit [15:0] w_strobes [$];
  bit in_reset;
  int r_beat;
  bit r_busy;
  bit b_busy;
  bit [LINE_ADDR_W-1:0] b_line;

  // Held-request checks
  bit aw_waiting;
  bit [47:0] aw_held;
  bit w_waiting;
  bit [127:0] w_held_data;
  bit [15:0] w_held_strobes;
  bit ar_waiting;
  bit [47:0] ar_held;

  function automatic bit [511:0] line_data(input bit [LINE_ADDR_W-1:0] line);
    if (mem.exists(line)) begin
      return mem[line];
    end
    return local_initial(line);
  endfunction

  function automatic bit line_written_unanswered(input bit [LINE_ADDR_W-1:0] line);
    foreach (unanswered_writes[i]) begin
      if (unanswered_writes[i] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_burst(input string channel, input bit [47:0] address, input bit [7:0] length,
                                      input bit [2:0] size, input bit [1:0] burst, input bit [3:0] cache);
    if (length != 3 || size != 4 || burst != 2'b01 || cache != 4'b0011 || address[5:0] != 0) begin
      error($sformatf("m_axi %s burst addr %h len %0d size %0d burst %0d cache %b: expected a line-aligned INCR 4 x 16 bytes, cache 0011",
                      channel, address, length, size, burst, cache));
    end
  endfunction

  // Write address and data; a burst is written when its last beat is in
  always @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 0;
      wready_q <= 0;
      if (!in_reset) begin
        aw_pending.delete();
        w_beats.delete();
        w_strobes.delete();
        b_pending.delete();
        r_pending.delete();
        unanswered_writes.delete();
        reads_outstanding = 0;
        aw_waiting = 0;
        w_waiting = 0;
        ar_waiting = 0;
      end
      in_reset = 1;
    end else begin
      in_reset = 0;
      if (aw_waiting && (!awvalid || awaddr != aw_held)) begin
        error("m_axi AW changed before it was taken");
      end
      if (w_waiting && (!wvalid || wdata != w_held_data || wstrb != w_held_strobes)) begin
        error("m_axi W changed before it was taken");
      end
      aw_waiting = awvalid && !awready_q;
      aw_held = awaddr;
      w_waiting = wvalid && !wready_q;
      w_held_data = wdata;
      w_held_strobes = wstrb;

      if (awvalid && awready_q) begin
        request_t request;
        check_burst("AW", awaddr, awlen, awsize, awburst, awcache);
        request.id = awid;
        request.line = awaddr[47:6];
        aw_pending.push_back(request);
        unanswered_writes.push_back(awaddr[47:6]);
      end
      if (wvalid && wready_q) begin
        w_beats.push_back(wdata);
        w_strobes.push_back(wstrb);
        if (wlast != (w_beats.size() == 4)) begin
          error($sformatf("m_axi WLAST %0b on beat %0d", wlast, w_beats.size()));
        end
      end
      if (aw_pending.size() > 0 && w_beats.size() >= 4) begin
        request_t request;
        line_write_t write;
        bit [511:0] contents;
        response_t response;
        request = aw_pending.pop_front();
        write.line = request.line;
        write.data = '0;
        write.mask = '0;
        for (int k = 0; k < 4; k++) begin
          write.data[128*k +: 128] = w_beats.pop_front();
          write.mask[16*k +: 16] = w_strobes.pop_front();
        end
        response.id = request.id;
        response.line = request.line;
        response.resp = bad_line.exists(request.line) ? RESP_SLVERR : RESP_OKAY;
        response.due = cycle + write_latency;
        if (!bad_line.exists(request.line)) begin
          contents = line_data(request.line);
          for (int b = 0; b < 64; b++) begin
            if (write.mask[b]) begin
              contents[8*b +: 8] = write.data[8*b +: 8];
            end
          end
          mem[request.line] = contents;
        end
        write_log.push_back(write);
        write_log_cycle.push_back(cycle);
        b_pending.push_back(response);
      end
      awready_q <= !stall_writes && ($urandom_range(99) < aw_ready_percent) && (awvalid || !ready_waits_for_valid);
      wready_q <= !stall_writes && ($urandom_range(99) < w_ready_percent) && (wvalid || !ready_waits_for_valid);
    end
  end

  // Write response
  always @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 0;
      b_busy = 0;
    end else begin
      if (b_busy && bready) begin
        writes_responded++;
        foreach (unanswered_writes[i]) begin
          if (unanswered_writes[i] == b_line) begin
            unanswered_writes.delete(i);
            break;
          end
        end
        b_busy = 0;
      end
      if (!b_busy && b_pending.size() > 0 && b_pending[0].due <= cycle) begin
        response_t response;
        int pick;
        pick = 0;

        // Out of order: any due response whose ID has no older response waiting, as AXI allows
        if (b_out_of_order) begin
          for (int i = 1; i < b_pending.size(); i++) begin
            bit older_same_id;
            older_same_id = 0;
            for (int j = 0; j < i; j++) begin
              older_same_id = older_same_id || b_pending[j].id == b_pending[i].id;
            end
            if (b_pending[i].due <= cycle && !older_same_id && $urandom_range(1) == 1) begin
              pick = i;
            end
          end
        end
        response = b_pending[pick];
        b_pending.delete(pick);
        bid_q <= response.id;
        bresp_q <= response.resp;
        b_line = response.line;
        b_busy = 1;
      end
      bvalid_q <= b_busy;
    end
  end

  // Read address
  always @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 0;
    end else begin
      if (ar_waiting && (!arvalid || araddr != ar_held)) begin
        error("m_axi AR changed before it was taken");
      end
      ar_waiting = arvalid && !arready_q;
      ar_held = araddr;
      if (arvalid && arready_q) begin
        read_job_t job;
        check_burst("AR", araddr, arlen, arsize, arburst, arcache);
        if (line_written_unanswered(araddr[47:6])) begin
          error($sformatf("m_axi read of line %h issued while an earlier write to it has no B response", araddr[47:6]));
        end
        job.id = arid;
        job.line = araddr[47:6];
        job.resp = bad_line.exists(job.line) ? RESP_SLVERR : RESP_OKAY;
        job.beat_resp = {4{job.resp}};
        if (beat_resp.exists(job.line)) job.beat_resp = beat_resp[job.line];
        job.due = cycle + read_latency;
        r_pending.push_back(job);
        reads_accepted++;
        reads_outstanding++;
        if (reads_outstanding > reads_outstanding_peak) begin
          reads_outstanding_peak = reads_outstanding;
        end
        if (reads_outstanding > 16) begin
          error($sformatf("m_axi has %0d reads outstanding, at most 16 allowed", reads_outstanding));
        end
      end
      arready_q <= !stall_reads && ($urandom_range(99) < ar_ready_percent) && (arvalid || !ready_waits_for_valid);
    end
  end

  // Read data, in order
  always @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 0;
      r_busy = 0;
      r_beat = 0;
    end else begin
      if (r_busy && rready) begin
        if (r_beat == 3) begin
          void'(r_pending.pop_front());
          reads_outstanding--;
          reads_responded++;
          r_busy = 0;
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
      if (!r_busy && r_pending.size() > 0 && r_pending[0].due <= cycle) begin
        r_busy = 1;
        r_beat = 0;
      end
      if (r_busy) begin
        bit [511:0] contents;
        contents = line_data(r_pending[0].line);
        rid_q <= r_pending[0].id;
        rdata_q <= contents[128*r_beat +: 128];
        rresp_q <= r_pending[0].beat_resp[2*r_beat +: 2];
        rlast_q <= (r_beat == 3);
      end
      rvalid_q <= r_busy;
    end
  end

endmodule
