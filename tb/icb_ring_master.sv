// Register ring master: two-word request packets out, every returning packet logged
module icb_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [31:0] ring_data,
  output logic        ring_valid,
  input  logic [31:0] return_data,
  input  logic        return_valid
);

  import icb_tb_pkg::*;

  typedef struct {
    bit [31:0] header;
    bit [31:0] data;
    longint ring_cycle;
  } ring_packet_t;

  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam bit [1:0] KIND_WRITE_RESPONSE = 2'd3;

  // Every variable starts from a stated value, so that a run from a random
  // start (as on a netlist) behaves as one from zero
  ring_packet_t received [$];
  longint ring_cycle = 0;
  longint packets_seen = 0;
  int timeout_cycles = 100;
  bit have_header = 0;
  bit [31:0] header = '0;
  longint last_reset_cycle = -100;

  bit [31:0] send_queue [$];
  longint words_sent = 0;

  initial begin
    ring_data = '0;
    ring_valid = 0;
  end

  // Words leave on the falling edge, half a cycle away from the edge on
  // which the node samples them
  always @(negedge ring_clk) begin
    if (send_queue.size() > 0) begin
      ring_data <= send_queue.pop_front();
      ring_valid <= 1;
      words_sent++;
    end else begin
      ring_data <= $urandom;
      ring_valid <= 0;
    end
  end

  // Returning packets; a reset of the node may cut one short, up to a few
  // cycles after the pin, as the node's reset is synchronized. Nothing is
  // logged before the first ring reset has acted (the pin low for more than
  // three cycles, past the node's reset synchronizer), when the node's
  // registers may still hold whatever they powered up with.
  bit reset_seen = 0;
  int reset_low_cycles = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    reset_low_cycles = ring_rst_n ? 0 : reset_low_cycles + 1;
    if (reset_low_cycles > 3) begin
      reset_seen = 1;
    end
    if (reset_seen && return_valid) begin
      if (!have_header) begin
        header = return_data;
        have_header = 1;
      end else begin
        ring_packet_t packet;
        packet.header = header;
        packet.data = return_data;
        packet.ring_cycle = ring_cycle;
        received.push_back(packet);
        packets_seen++;
        have_header = 0;
      end
    end else if (have_header) begin
      if (ring_cycle - last_reset_cycle > 4) begin
        error($sformatf("ring packet of one word (%h)", header));
      end
      have_header = 0;
    end
    if (!ring_rst_n) begin
      last_reset_cycle = ring_cycle;
    end
  end

  // A reset pulse shorter than a ring cycle is seen by the node's synchronizer
  always @(negedge ring_rst_n) begin
    last_reset_cycle = ring_cycle;
  end

  function automatic bit [31:0] make_header(input bit [3:0] hops, input bit [1:0] kind, input bit [1:0] status,
                                            input bit [15:0] address);
    return {hops, kind, status, 8'h00, address[15:2], 2'b00};
  endfunction

  // Returns on the edge on which the node samples the data word
  task automatic send(input bit [31:0] packet_header, input bit [31:0] packet_data);
    longint target;
    target = words_sent + send_queue.size() + 2;
    send_queue.push_back(packet_header);
    send_queue.push_back(packet_data);
    while (words_sent < target) begin
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // Index of the first logged response to this address, or -1
  function automatic int find_response(input bit [15:0] address);
    foreach (received[i]) begin
      if (received[i].header[27:26] >= KIND_READ_RESPONSE && received[i].header[15:2] == address[15:2]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // One access to the node at hop count zero; answered is 0 after a time-out
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                        output bit [1:0] status, output bit [31:0] read_data, output bit answered);
    int index;
    ring_packet_t packet;
    send(make_header(4'd0, write ? KIND_WRITE : KIND_READ, 2'd0, address), write ? write_data : 32'h0);
    answered = 0;
    status = 0;
    read_data = 0;
    for (int waited = 0; waited < timeout_cycles; waited++) begin
      index = find_response(address);
      if (index >= 0) begin
        packet = received[index];
        received.delete(index);
        answered = 1;
        break;
      end
      @(posedge ring_clk);
    end
    if (answered) begin
      status = packet.header[25:24];
      read_data = packet.data;
      if (packet.header[27:26] != (write ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE)) begin
        error($sformatf("ring response kind %0d to a %s of %h", packet.header[27:26], write ? "write" : "read", address));
      end
      if (packet.header[23:16] != 0 || packet.header[1:0] != 0) begin
        error($sformatf("ring response header %h has bits set in its zero fields", packet.header));
      end
      if (status != 0 && status != 2) begin
        error($sformatf("ring response status %0d to %h", status, address));
      end
      if (write && packet.data != 0) begin
        error($sformatf("ring write response to %h carries data %h", address, packet.data));
      end
    end
  endtask

  // Checks that nothing came back over a while, so every access was answered once
  task automatic expect_quiet(input int cycles, input string context_name);
    repeat (cycles) @(posedge ring_clk);
    while (received.size() > 0) begin
      error($sformatf("%s: unexpected ring packet %h %h", context_name, received[0].header, received[0].data));
      void'(received.pop_front());
    end
  endtask

endmodule
