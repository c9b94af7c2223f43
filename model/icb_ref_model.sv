// Transaction-level model of the bridge, as seen at its ports and on the link
package icb_ref_model;

  import icb_pkg::*;

  localparam int MAX_WINDOWS = 12;

  typedef struct {
    bit enable;
    bit [1:0] swap;
    bit [PAGE_W-1:0] base;
    bit [PAGE_W-1:0] mask;
    bit [PAGE_W-1:0] translation;
  } window_t;

  typedef struct {
    bit hit;
    int window;
    bit [ADDR_W-1:0] address;
    bit [1:0] swap;
  } translation_t;

  // One R beat as the fabric must see it
  typedef struct {
    bit [DATA_W-1:0] data;
    bit [STRB_W-1:0] lanes;
    bit [1:0] resp;
    bit last;
    bit [LINE_ADDR_W-1:0] remote_line;
  } read_beat_t;

  // One line write on the master port, as the local memory must receive it
  typedef struct {
    bit [LINE_ADDR_W-1:0] line;
    bit [511:0] data;
    bit [63:0] mask;
  } line_write_t;

  // Byte permutation of a swap mode: byte b of the beat moves to byte swap_position(b)
  function automatic int swap_position(input int b, input bit [1:0] mode);
    int unit;
    unit = (mode == SWAP_16) ? 2 : (mode == SWAP_32) ? 4 : (mode == SWAP_64) ? 8 : 1;
    return b - (b % unit) + unit - 1 - (b % unit);
  endfunction

  function automatic bit [DATA_W-1:0] swap_data(input bit [DATA_W-1:0] data, input bit [1:0] mode);
    bit [DATA_W-1:0] result;
    for (int b = 0; b < STRB_W; b++) begin
      result[8*swap_position(b, mode) +: 8] = data[8*b +: 8];
    end
    return result;
  endfunction

  function automatic bit [STRB_W-1:0] swap_strobes(input bit [STRB_W-1:0] strobes, input bit [1:0] mode);
    bit [STRB_W-1:0] result;
    for (int b = 0; b < STRB_W; b++) begin
      result[swap_position(b, mode)] = strobes[b];
    end
    return result;
  endfunction

  // AXI4 INCR beat addresses and byte lanes
  function automatic bit [ADDR_W-1:0] beat_address(input bit [ADDR_W-1:0] start, input bit [2:0] size, input int beat);
    bit [ADDR_W-1:0] aligned;
    if (beat == 0) begin
      return start;
    end
    aligned = (start >> size) << size;
    return aligned + ADDR_W'(beat << size);
  endfunction

  function automatic bit [STRB_W-1:0] beat_lanes(input bit [ADDR_W-1:0] address, input bit [2:0] size);
    bit [STRB_W-1:0] lanes;
    int first;
    int last;
    first = int'(address[3:0]);
    last = int'((address[3:0] >> size) << size) + (1 << size) - 1;
    for (int b = 0; b < STRB_W; b++) begin
      lanes[b] = (b >= first) && (b <= last);
    end
    return lanes;
  endfunction

  // Contents of local memory that no inbound write has touched yet
  function automatic bit [511:0] local_initial(input bit [LINE_ADDR_W-1:0] line);
    bit [511:0] data;
    bit [63:0] word;
    word = {line[31:0], ~line[31:0]} ^ 64'h5A3C_96E1_0F87_D2B4;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = word ^ {8{8'(k * 37 + 11)}};
      word = {word[50:0], word[63:51]} ^ {22'h0, line};
    end
    return data;
  endfunction

  // Fabric transactions with what the model expects of them

  class axi_write;
    bit [ID_W-1:0] id;
    bit [ADDR_W-1:0] address;
    bit [7:0] length;
    bit [2:0] size = 3'd4;
    bit [1:0] burst = 2'b01;
    bit [3:0] cache = 4'b0011;
    bit [DATA_W-1:0] data [$];
    bit [STRB_W-1:0] strobes [$];
    bit [LINE_ADDR_W-1:0] lines [$];
    bit [1:0] expected_resp;
    bit allow_error;
    longint ready_cycle;
    longint accepted_cycle = -1;
    longint last_beat_cycle = -1;
    longint response_cycle = -1;
    bit [1:0] resp;
    bit done;
    bit abandoned;
  endclass

  class axi_read;
    bit [ID_W-1:0] id;
    bit [ADDR_W-1:0] address;
    bit [7:0] length;
    bit [2:0] size = 3'd4;
    bit [1:0] burst = 2'b01;
    bit [3:0] cache = 4'b0011;
    read_beat_t beats [$];
    bit allow_error;
    bit skip_data;
    longint ready_cycle;
    longint accepted_cycle = -1;
    longint first_beat_cycle = -1;
    longint done_cycle = -1;
    int beats_seen;
    int error_beats;
    bit [DATA_W-1:0] seen [$];
    bit [1:0] seen_resp [$];
    bit done;
    bit abandoned;
  endclass

  // A line write that the local memory must receive on the master port
  class inbound_write_expect;
    line_write_t write;
    bit optional;
  endclass

  class icb_model;

    window_t outbound [MAX_WINDOWS];
    window_t inbound [INBOUND_WINDOWS];
    int windows = 8;

    // Expected memory of the peer and of the local side; a byte set in the
    // unknown mask may hold either value after a reset lost its write
    bit [511:0] remote [bit [LINE_ADDR_W-1:0]];
    bit [63:0] remote_unknown [bit [LINE_ADDR_W-1:0]];
    bit [511:0] local_mem [bit [LINE_ADDR_W-1:0]];
    bit [63:0] local_unknown [bit [LINE_ADDR_W-1:0]];

    // Lines that the peer answers with SLVERR
    bit bad_remote [bit [LINE_ADDR_W-1:0]];
    bit bad_written;

    // Inbound events: pending vectors and their levels
    bit [LEVEL_W-1:0] pending_level [VECTORS];

    // Expected counters
    int event_drops;
    int inbound_misses;

    function new();
      foreach (outbound[w]) begin
        outbound[w] = '{default: 0};
      end
      foreach (inbound[w]) begin
        inbound[w] = '{default: 0};
      end
      foreach (pending_level[v]) begin
        pending_level[v] = 0;
      end
    endfunction

    // Window translation

    function translation_t translate_out(input bit [ADDR_W-1:0] address);
      translation_t result;
      bit [PAGE_W-1:0] page;
      result = '{default: 0};
      page = address[ADDR_W-1:12];
      for (int w = 0; w < windows; w++) begin
        if (outbound[w].enable && ((page & outbound[w].mask) == (outbound[w].base & outbound[w].mask))) begin
          result.hit = 1;
          result.window = w;
          result.swap = outbound[w].swap;
          result.address = {(outbound[w].translation & outbound[w].mask) | (page & ~outbound[w].mask), address[11:0]};
          return result;
        end
      end
      return result;
    endfunction

    function translation_t translate_in(input bit [LINE_ADDR_W-1:0] line);
      translation_t result;
      bit [PAGE_W-1:0] page;
      result = '{default: 0};
      page = line[LINE_ADDR_W-1:6];
      for (int w = 0; w < INBOUND_WINDOWS; w++) begin
        if (inbound[w].enable && ((page & inbound[w].mask) == (inbound[w].base & inbound[w].mask))) begin
          result.hit = 1;
          result.window = w;
          result.address = {(inbound[w].translation & inbound[w].mask) | (page & ~inbound[w].mask), line[5:0], 6'h0};
          return result;
        end
      end
      return result;
    endfunction

    // Remote memory

    function bit [511:0] remote_line(input bit [LINE_ADDR_W-1:0] line);
      if (remote.exists(line)) begin
        return remote[line];
      end
      return '0;
    endfunction

    function bit [63:0] remote_unknown_bytes(input bit [LINE_ADDR_W-1:0] line);
      if (remote_unknown.exists(line)) begin
        return remote_unknown[line];
      end
      return '0;
    endfunction

    function void preload_remote(input bit [LINE_ADDR_W-1:0] line, input bit [511:0] data);
      remote[line] = data;
      remote_unknown.delete(line);
    endfunction

    // Outbound write burst in acceptance order; returns the expected B
    // response and the remote lines it writes
    function bit [1:0] write_burst(input bit [ADDR_W-1:0] address, input bit [7:0] length, input bit [2:0] size,
                                   input bit [1:0] burst, input bit [3:0] cache,
                                   input bit [DATA_W-1:0] data [$], input bit [STRB_W-1:0] strobes [$],
                                   ref bit [LINE_ADDR_W-1:0] lines [$]);
      translation_t target;
      bit [1:0] resp;
      lines.delete();
      target = translate_out(address);
      if (!target.hit) begin
        return RESP_DECERR;
      end
      if (burst != 2'b01) begin
        return RESP_SLVERR;
      end
      resp = RESP_OKAY;
      for (int beat = 0; beat <= int'(length); beat++) begin
        bit [ADDR_W-1:0] local_address;
        bit [ADDR_W-1:0] remote_address;
        bit [STRB_W-1:0] enables;
        bit [DATA_W-1:0] swapped;
        bit [LINE_ADDR_W-1:0] line;
        bit [511:0] contents;
        bit [63:0] unknown;
        int slot;
        local_address = beat_address(address, size, beat);
        remote_address = {target.address[ADDR_W-1:12], local_address[11:0]};
        enables = swap_strobes(strobes[beat] & beat_lanes(local_address, size), target.swap);
        swapped = swap_data(data[beat], target.swap);
        line = remote_address[ADDR_W-1:6];
        slot = int'(remote_address[5:4]);
        contents = remote_line(line);
        unknown = remote_unknown_bytes(line);
        for (int b = 0; b < STRB_W; b++) begin
          if (enables[b]) begin
            contents[128*slot + 8*b +: 8] = swapped[8*b +: 8];
            unknown[16*slot + b] = 0;
          end
        end
        remote[line] = contents;
        remote_unknown[line] = unknown;
        if (enables != 0 && bad_remote.exists(line)) begin
          bad_written = 1;
        end
        if (lines.size() == 0 || lines[lines.size()-1] != line) begin
          lines.push_back(line);
        end
      end
      // A non-bufferable write returns the status of the flush behind it
      if (!cache[0]) begin
        if (bad_written) begin
          resp = RESP_SLVERR;
        end
        bad_written = 0;
      end
      return resp;
    endfunction

    // Expected R beats of an outbound read burst
    function void read_burst(input bit [ADDR_W-1:0] address, input bit [7:0] length, input bit [2:0] size,
                             input bit [1:0] burst, ref read_beat_t beats [$]);
      translation_t target;
      beats.delete();
      target = translate_out(address);
      for (int beat = 0; beat <= int'(length); beat++) begin
        read_beat_t expected;
        bit [ADDR_W-1:0] local_address;
        bit [ADDR_W-1:0] remote_address;
        bit [511:0] contents;
        bit [63:0] unknown;
        bit [STRB_W-1:0] known;
        int slot;
        local_address = beat_address(address, size, beat);
        expected.last = (beat == int'(length));
        expected.lanes = beat_lanes(local_address, size);
        expected.data = '0;
        expected.remote_line = '0;
        if (!target.hit) begin
          expected.resp = RESP_DECERR;
          expected.lanes = '0;
        end else if (burst != 2'b01) begin
          expected.resp = RESP_SLVERR;
          expected.lanes = '0;
        end else begin
          remote_address = {target.address[ADDR_W-1:12], local_address[11:0]};
          expected.remote_line = remote_address[ADDR_W-1:6];
          slot = int'(remote_address[5:4]);
          contents = remote_line(expected.remote_line);
          unknown = remote_unknown_bytes(expected.remote_line);
          expected.data = swap_data(contents[128*slot +: 128], target.swap);
          known = swap_strobes(~unknown[16*slot +: 16], target.swap);
          expected.lanes = expected.lanes & known;
          expected.resp = bad_remote.exists(expected.remote_line) ? RESP_SLVERR : RESP_OKAY;
          if (expected.resp != RESP_OKAY) begin
            expected.lanes = '0;
          end
        end
        beats.push_back(expected);
      end
    endfunction

    // Writes that a reset may have lost: their bytes may hold old or new data
    function void forget_remote(input bit [LINE_ADDR_W-1:0] line, input bit [63:0] bytes);
      remote_unknown[line] = remote_unknown_bytes(line) | bytes;
    endfunction

    // Local memory behind the master port

    function bit [511:0] local_line(input bit [LINE_ADDR_W-1:0] line);
      if (local_mem.exists(line)) begin
        return local_mem[line];
      end
      return local_initial(line);
    endfunction

    function bit [63:0] local_unknown_bytes(input bit [LINE_ADDR_W-1:0] line);
      if (local_unknown.exists(line)) begin
        return local_unknown[line];
      end
      return '0;
    endfunction

    // Inbound write in link order; returns 0 when it misses the inbound windows
    function bit inbound_write(input bit [LINE_ADDR_W-1:0] remote_address_line, input bit [511:0] data,
                               input bit [63:0] mask, output line_write_t issued);
      translation_t target;
      bit [LINE_ADDR_W-1:0] line;
      bit [511:0] contents;
      bit [63:0] unknown;
      target = translate_in(remote_address_line);
      issued = '{default: 0};
      if (!target.hit) begin
        inbound_misses++;
        return 0;
      end
      line = target.address[ADDR_W-1:6];
      contents = local_line(line);
      unknown = local_unknown_bytes(line);
      for (int b = 0; b < 64; b++) begin
        if (mask[b]) begin
          contents[8*b +: 8] = data[8*b +: 8];
          unknown[b] = 0;
        end
      end
      local_mem[line] = contents;
      local_unknown[line] = unknown;
      issued.line = line;
      issued.data = data;
      issued.mask = mask;
      return 1;
    endfunction

    // Applies a write that was only possibly carried out, once it is seen
    function void inbound_write_seen(input line_write_t write);
      bit [511:0] contents;
      bit [63:0] unknown;
      contents = local_line(write.line);
      unknown = local_unknown_bytes(write.line);
      for (int b = 0; b < 64; b++) begin
        if (write.mask[b]) begin
          contents[8*b +: 8] = write.data[8*b +: 8];
          unknown[b] = 0;
        end
      end
      local_mem[write.line] = contents;
      local_unknown[write.line] = unknown;
    endfunction

    // Inbound read: the line it reads, with status and data as the peer must see them
    function bit [1:0] inbound_read(input bit [LINE_ADDR_W-1:0] remote_address_line, output bit [LINE_ADDR_W-1:0] line,
                                    output bit [511:0] data, output bit [63:0] known);
      translation_t target;
      target = translate_in(remote_address_line);
      line = '0;
      data = '0;
      known = '0;
      if (!target.hit) begin
        inbound_misses++;
        return RESP_DECERR;
      end
      line = target.address[ADDR_W-1:6];
      data = local_line(line);
      known = ~local_unknown_bytes(line);
      return RESP_OKAY;
    endfunction

    // Outbound events: level 0 is accepted and dropped
    function bit outbound_event(input bit [LEVEL_W-1:0] level);
      if (level == 0) begin
        event_drops++;
        return 0;
      end
      return 1;
    endfunction

    // Inbound events: one pending bit per vector, at the higher level
    function void inbound_event(input bit [VECTOR_W-1:0] vector, input bit [LEVEL_W-1:0] level);
      if (level > pending_level[vector]) begin
        pending_level[vector] = level;
      end
    endfunction

    function bit [7:1] irq_lines();
      bit [7:1] lines;
      lines = '0;
      foreach (pending_level[v]) begin
        if (pending_level[v] != 0) begin
          lines[pending_level[v]] = 1;
        end
      end
      return lines;
    endfunction

    // The offered vector: highest level, then lowest number
    function bit offered(output bit [VECTOR_W-1:0] vector, output bit [LEVEL_W-1:0] level);
      level = 0;
      vector = 0;
      for (int v = 0; v < VECTORS; v++) begin
        if (pending_level[v] > level) begin
          level = pending_level[v];
          vector = VECTOR_W'(v);
        end
      end
      return level != 0;
    endfunction

    function void take(input bit [VECTOR_W-1:0] vector);
      pending_level[vector] = 0;
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (pending_level[v]) begin
        if (pending_level[v] != 0) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
