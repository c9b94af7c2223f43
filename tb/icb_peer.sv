// The other chip's bridge, as the testbench sees it on the link lanes.
// We train, number, acknowledge, credit and replay packets as the link protocol
// says, and keep a memory that answers the DUT's requests. Every flit from the
// DUT is checked before any injected error touches it, and a flit or field that
// the protocol does not allow at that point is reported with BENCH FAIL.
module icb_peer (
  input  logic         clk,
  output logic [127:0] to_dut_data,
  output logic [3:0]   to_dut_valid,
  input  logic [127:0] from_dut_data,
  input  logic [3:0]   from_dut_valid
);

  import icb_pkg::*;

  // Knobs
  int one_way_delay = 10;
  int lane_skew [4] = '{0, 0, 0, 0};
  int read_latency = 4;
  int write_latency = 0;
  bit auto_ack = 1;
  int credit_hold = 0;
  int reset_cycles = 8;

  // Lane delays are counted at the pins. A word that one side's output
  // register holds after edge T is taken by the other side's input register
  // at edge T + delay + 1, so a delay of 0 is a plain wire. The lanes from the
  // DUT take one_way_delay too unless from_dut_delay is set. When free_delay
  // is set, a request's buffer flits are freed, and an ack that says so
  // stands in our output register, free_delay cycles after its last flit
  // stood in our input register (0 is the same cycle); otherwise they are
  // freed once it has been served. The buffer size goes to the DUT in our
  // snapshot, so it takes effect at our next reset.
  int from_dut_delay = -1;
  int free_delay = -1;
  int buffer_flits = RXBUF_FLITS;

  // Completions sent twice, the copy as a packet of its own
  int completion_copies = 0;
  localparam int COPY_DELAY = 64;

  // Completions that go out behind an answer with the generation that their
  // tag carried two uses before, and with every data bit inverted
  int stale_generation_answers = 0;
  int stale_generation_sent = 0;

  // Our last acknowledged packet sent again on request, as a duplicate. The
  // first ack or header from the DUT that can answer it is recorded: the
  // path from the pins to an ack on the lanes takes nine cycles at least.
  localparam int ANSWER_MIN_CYCLES = 9;
  bit duplicate_request = 0;

  // An ack flit with a bad CRC, sent on request in or out of a round
  bit bad_header_request = 0;
  longint duplicate_arrival = 0;
  longint duplicate_answer_pin = 0;

  // While a storm is set, bit 4 of every flit in that direction is flipped;
  // from the DUT this happens after the checks.
  bit to_dut_storm = 0;
  bit from_dut_storm = 0;

  // Only for a peer that plays the DUT, with lanes skewed and its own delay
  bit check_lane_valid = 1;
  int check_slack = 0;

  // Memory and what the DUT sent us
  logic [511:0] mem [logic [41:0]];
  bit bad_lines [logic [41:0]];
  int event_count = 0;
  logic [5:0] event_vector [$];
  logic [2:0] event_level [$];
  longint event_cycle [$];
  longint write_cycle [$];
  logic [41:0] write_line [$];
  logic [63:0] write_mask [$];
  logic [3:0] write_kind [$];
  longint completion_cycle [$];
  int read_requests = 0;
  int flush_requests = 0;

  // Counters
  int crc_errors_seen = 0;
  int nacks_sent = 0;
  int nacks_received = 0;
  int replays_done = 0;
  int duplicates_dropped = 0;
  int training_rounds = 0;
  int packets_from_dut = 0;
  int packets_to_dut = 0;
  int protocol_errors = 0;

  // Ack latency
  longint last_word_at_dut_cycle [int];
  longint ack_at_dut_cycle [int];

  longint cycle = 0;

  localparam int RING = 4096;
  localparam int WINDOW = 512;
  localparam int TRAIN_PERIOD = 17;
  localparam int HOST_QUEUE_DEPTH = 32;
  localparam int STARTUP_IDLE = 4;
  localparam int ACK_DEADLINE = 64;
  localparam int TIMER_SLACK = 64;
  localparam int IDLE_ACK_SLACK = 16;
  localparam int REACTION = 16;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic [3:0] kind;
    logic [9:0] seq;
    logic [127:0] header;
    logic [4:0][127:0] body;
    logic [2:0] body_count;
    logic has_tag;
    logic [5:0] tag;
  } packet_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [41:0] line;
    logic [5:0] tag;
    logic [1:0] gen;
    logic [511:0] data;
    logic [63:0] mask;
    logic [5:0] vector;
    logic [2:0] level;
    logic [2:0] flits;
    longint commit_cycle;
    logic stale;
    logic early_free;
  } inbound_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [41:0] line;
    logic [511:0] data;
    logic [63:0] mask;
    logic [5:0] vector;
    logic [2:0] level;
    int handle;
  } command_t;

  typedef struct packed {
    longint due;
    logic stale;
    logic copy;
    logic early_free;
    packet_t packet;
  } scheduled_t;

  typedef struct packed {
    logic [127:0] data;
    logic on_wire;
    logic header;
  } tx_flit_t;

  typedef struct packed {
    logic [31:0] word;
    longint pin;
  } lane_word_t;

  typedef struct packed {
    longint arrival;
    logic [9:0] ack;
    logic nack;
  } delivery_t;

  // Reporting

  function automatic void fail(input string rule, input string detail);
    protocol_errors++;
    $error("BENCH FAIL peer, cycle %0d: %s: %s", cycle, rule, detail);
  endfunction

  // Errors that we cause (injection, storms, our own reset or retraining)
  // excuse nacks, out-of-place sequence numbers and late replays for a while.
  longint excused_until = 0;

  function automatic void excuse();
    longint limit;
    limit = cycle + 3 * REPLAY_TIMEOUT + 4 * one_way_delay + 256;
    if (limit > excused_until) excused_until = limit;
  endfunction

  function automatic bit excused();
    return cycle <= excused_until;
  endfunction

  // A round excuses the replays and late acks around it until the link has
  // been up for a round trip.
  longint settled_from = 0;

  function automatic bit settling();
    return in_round || cycle <= settled_from || excused();
  endfunction

  // Sequence arithmetic, modulo 1024

  function automatic int seq_diff(input logic [9:0] later, input logic [9:0] earlier);
    logic [9:0] difference;
    difference = later - earlier;
    return int'(difference);
  endfunction

  function automatic int max_skew();
    int most;
    most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_skew[lane] > most) most = lane_skew[lane];
    end
    return most;
  endfunction

  function automatic longint arrival_at_dut(input int later);
    return cycle + later + one_way_delay + max_skew();
  endfunction

  // Flit formats

  function automatic packet_t new_packet(input logic [3:0] kind);
    packet_t packet;
    packet = '0;
    packet.kind = kind;
    packet.header[3:0] = kind;
    packet.body_count = packet_flits(kind) - 3'd1;
    return packet;
  endfunction

  // Fills in both CRCs of a header; the CRC-32 runs over the data flits and then
  // the header with its CRC fields zero.
  function automatic logic [127:0] seal(input logic [127:0] header, input logic [4:0][127:0] body,
                                        input int body_count);
    logic [127:0] bare;
    logic [31:0] crc;
    bare = header;
    bare[H_CRC32_LO +: 32] = '0;
    if (has_data(header[3:0])) bare[H_CRC16_LO +: 16] = '0;
    crc = CRC32_INIT;
    for (int flit = 0; flit < body_count; flit++) crc = crc32_flit(crc, body[flit]);
    crc = crc32_flit(crc, bare);
    seal = bare;
    seal[H_CRC32_LO +: 32] = crc;
    if (has_data(header[3:0])) seal[H_CRC16_LO +: 16] = crc16_flit(CRC16_INIT, bare);
  endfunction

  // The check made in the header's own cycle
  function automatic bit header_check_ok(input logic [127:0] flit);
    logic [127:0] bare;
    bare = flit;
    bare[H_CRC32_LO +: 32] = '0;
    if (has_data(flit[3:0])) begin
      bare[H_CRC16_LO +: 16] = '0;
      return crc16_flit(CRC16_INIT, bare) == flit[H_CRC16_LO +: 16];
    end
    return crc32_flit(CRC32_INIT, bare) == flit[H_CRC32_LO +: 32];
  endfunction

  function automatic bit packet_crc_ok(input logic [127:0] header, input logic [4:0][127:0] body,
                                       input int body_count);
    return seal(header, body, body_count) == header;
  endfunction

  function automatic logic [127:0] training_flit(input bit seen, input bit reset, input logic [7:0] free);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = CTL_TRAIN;
    flit[T_PEER_SEEN] = seen;
    flit[T_SENDER_RESET] = reset;
    for (int lane = 0; lane < LANES; lane++) flit[LANE_W * lane + 16 +: 16] = ALIGN_WORD;
    flit[T_FREE_LO +: 8] = free;
    flit[T_CRC16_LO +: 16] = crc16_flit(CRC16_INIT, flit);
    return flit;
  endfunction

  function automatic bit training_ok(input logic [127:0] flit);
    logic [127:0] bare;
    bare = flit;
    bare[T_CRC16_LO +: 16] = '0;
    return flit[3:0] == CTL_TRAIN && crc16_flit(CRC16_INIT, bare) == flit[T_CRC16_LO +: 16];
  endfunction

  // Bits that a flit of this type may set
  function automatic logic [127:0] used_bits(input logic [3:0] kind);
    logic [127:0] bits;
    bits = '0;
    case (kind)
      PKT_WRITE_FULL, PKT_WRITE_PARTIAL: bits[123:0] = '1;
      PKT_READ: bits[115:0] = '1;
      PKT_EVENT: bits[74:0] = '1;
      PKT_FLUSH: bits[73:0] = '1;
      PKT_COMPLETION: bits[91:0] = '1;
      PKT_COMPLETION_ERR, PKT_WRITE_RESP: bits[75:0] = '1;
      CTL_ACK: begin
        bits[65:14] = '1;
        bits[3:0] = '1;
      end
      CTL_NACK: bits[65:0] = '1;
      CTL_TRAIN: begin
        bits[5:0] = '1;
        bits[39:16] = '1;
        bits[63:48] = '1;
        bits[127:80] = '1;
      end
      default: bits = '0;
    endcase
    return bits;
  endfunction

  // A header with its ack, freed and CRC fields cleared, to compare a replay
  // with the first transmission
  function automatic logic [127:0] bare_header(input logic [127:0] header);
    logic [127:0] bare;
    bare = header;
    bare[H_ACK_LO +: 20] = '0;
    bare[H_CRC32_LO +: 32] = '0;
    if (has_data(header[3:0])) bare[H_CRC16_LO +: 16] = '0;
    return bare;
  endfunction

  function automatic string describe(input logic [127:0] flit);
    return $sformatf("type %0d seq %0d ack %0d freed %0d flit %h", flit[3:0], flit[H_SEQ_LO +: 10],
                     flit[H_ACK_LO +: 10], flit[H_FREED_LO +: 10], flit);
  endfunction

  // Link state

  bit link_up = 0;
  bit in_round = 0;
  bit peer_seen = 0;
  bit my_reset_bit = 0;
  bit peer_reset_bit = 0;
  logic [7:0] my_snapshot = '0;
  logic [7:0] peer_snapshot = '0;
  bit need_train_flits = 0;
  bit bitset_sent = 0;
  bit up_ack_pending = 0;
  longint last_train_cycle = -1000;
  longint first_train_arrival = NEVER;
  longint first_bitset_arrival = NEVER;
  longint dut_hold_from = NEVER;
  longint dut_hold_until = NEVER;
  bit expect_dut_round = 0;

  // Training rules on time
  localparam int HOLD_OFF = 1024;
  localparam int CONFIRM_WINDOW = 512;
  longint hold_off_until = 0;
  longint seen_until = 0;
  longint confirm_until = 0;
  bit train_sent_in_round = 0;
  bit heard_in_round = 0;

  bit reset_request = 0;
  bit retrain_request = 0;
  longint quiet_until = 8;
  bit round_after_quiet = 1;

  // Transmitter
  command_t commands [$];
  packet_t host_queue [$];
  packet_t completion_queue [$];
  packet_t replay_buffer [$];
  int replay_flits = 0;
  bit replay_active = 0;
  bit replay_gap = 0;
  int replay_index = 0;
  longint timer_start = 0;
  logic [9:0] tx_seq = '0;
  int tx_credit = 0;
  logic [9:0] dut_freed_last = '0;
  tx_flit_t tx_flits [$];
  int tx_idle_run = RESYNC_GAP;
  bit ack_dirty = 0;
  bit duplicate_ack = 0;
  bit nack_pending = 0;
  longint last_carrier_cycle = 0;
  longint sent_arrival [1024];
  bit sent_live [1024];

  // Receiver
  localparam int RX_HEADER = 0;
  localparam int RX_DATA = 1;
  localparam int RX_SKIP = 2;
  localparam int RX_RESYNC = 3;
  int rx_mode = RX_HEADER;
  int rx_idle_run = 0;
  logic [127:0] rx_header;
  logic [4:0][127:0] rx_body;
  int rx_body_count = 0;
  int rx_body_needed = 0;
  logic [9:0] rx_expected = '0;
  bit rx_dropping = 0;
  int rx_crc_run = 0;

  // Our receive buffer and the requests behind it
  inbound_t inbound_queue [$];
  scheduled_t scheduled [$];
  int occupancy = 0;
  int held_free = 0;
  longint free_due [$];
  int free_due_flits [$];
  logic [9:0] freed_count = '0;
  longint freed_total = 0;
  longint freed_advertised = 0;
  longint freed_total_at_start = 0;
  longint credit_base = RXBUF_FLITS;
  longint charged_total = 0;
  bit write_busy = 0;
  inbound_t write_entry;
  longint write_due = 0;
  bit flush_error = 0;

  // Our reads and flushes towards the DUT
  bit tag_busy [TAGS];
  bit tag_sent [TAGS];
  bit tag_flush [TAGS];
  logic [1:0] tag_gen [TAGS];
  int tag_handle [TAGS];
  int next_tag = 0;
  int next_handle = 1;
  packet_t last_acknowledged;
  bit have_acknowledged = 0;

  // Generations of the DUT's last three reads and flushes of each tag
  logic [1:0] dut_tag_gens [TAGS][$];
  bit result_done [int];
  logic [511:0] result_data [int];
  logic [1:0] result_status [int];

  // Error injection, one shot each
  int to_corrupt_kind = -1;
  int to_corrupt_bit = 0;
  int to_drop_kind = -1;
  int from_corrupt_kind = -1;
  int from_corrupt_bit = 0;
  int from_drop_kind = -1;
  int from_drop_left = 0;

  // Lanes
  logic [31:0] out_ring_data [LANES][RING];
  bit out_ring_valid [LANES][RING];
  logic [127:0] in_ring_data [RING];
  logic [3:0] in_ring_valid [RING];
  longint in_ring_pin [RING];
  int words_in_flight = 0;
  bit input_live = 0;
  int startup_idle = 0;
  lane_word_t lane_fifo [LANES][$];
  bit searching = 1;
  bit lane_locked [LANES];
  longint lane_lock_cycle [LANES];

  initial begin
    to_dut_data = '0;
    to_dut_valid = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 0;
      tag_sent[tag] = 0;
      tag_flush[tag] = 0;
      tag_gen[tag] = '0;
      tag_handle[tag] = 0;
    end
    for (int seq = 0; seq < 1024; seq++) begin
      sent_arrival[seq] = 0;
      sent_live[seq] = 0;
      watch_copy_valid[seq] = 0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      in_ring_valid[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) out_ring_valid[lane][slot] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_locked[lane] = 0;
      lane_lock_cycle[lane] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // The DUT's transmit stream, checked before any injected error
  // ---------------------------------------------------------------------------

  localparam int ROLE_NONE = 0;
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_DATA = 2;

  bit watch_have_last = 0;
  longint watch_last_pin = 0;
  bit watch_in_packet = 0;
  bit watch_lost_frame = 0;
  logic [127:0] watch_header;
  logic [4:0][127:0] watch_body;
  int watch_body_count = 0;
  longint watch_header_gap = 0;
  longint watch_header_pin = 0;

  bit watch_have_train = 0;
  longint watch_last_train_pin = 0;
  bit watch_train_open = 0;
  bit watch_train_seen = 0;
  bit watch_train_reset = 0;
  logic [7:0] watch_train_snapshot = '0;
  bit watch_nontrain_since_train = 0;
  bit watch_up_pending = 0;
  longint watch_confirm_end = -1;

  bit watch_seq_known = 0;
  logic [9:0] watch_stream_next = '0;
  logic [9:0] watch_seq_high = '0;
  logic [127:0] watch_copy_header [1024];
  logic [4:0][127:0] watch_copy_body [1024];
  bit watch_copy_valid [1024];

  bit watch_counts_known = 0;
  logic [9:0] watch_ack = '0;
  logic [9:0] watch_freed = '0;
  bit watch_carrier_known = 0;
  longint watch_last_carrier_pin = 0;
  int watch_overdue_reported = -1;

  // A packet of ours that the DUT may already hold draws an ack with
  // unchanged counts, so acks are not judged for a while after it arrives.
  localparam int RESEND_ACK_WINDOW = 64;
  longint resend_arrival = -RESEND_ACK_WINDOW;

  // What our flits told the DUT, by the cycle they reached its pins
  delivery_t deliveries [$];
  logic [9:0] dut_ack_delivered = '0;
  longint dut_restarts [$];
  longint dut_last_restart = 0;
  longint nack_arrivals [$];
  logic [9:0] nack_seqs [$];
  longint recent_ack_arrivals [$];
  logic [9:0] recent_acks [$];

  // Flits were dropped while we searched, so the numbering is picked up again
  function automatic void watch_realigned();
    watch_seq_known = 0;
    watch_have_last = 0;
    watch_in_packet = 0;
    watch_lost_frame = 0;
  endfunction

  function automatic void watch_reset_numbering(input longint pin);
    watch_seq_known = 1;
    watch_stream_next = '0;
    watch_seq_high = '0;
    for (int seq = 0; seq < 1024; seq++) watch_copy_valid[seq] = 0;
    watch_counts_known = 1;
    watch_ack = '0;
    watch_freed = '0;
    dut_ack_delivered = '0;
    deliveries.delete();
    nack_arrivals.delete();
    nack_seqs.delete();
    recent_ack_arrivals.delete();
    recent_acks.delete();
    dut_restarts.delete();
    dut_last_restart = pin;
  endfunction

  function automatic void note_restart(input longint time_point);
    dut_restarts.push_back(time_point);
    if (time_point > dut_last_restart) dut_last_restart = time_point;
    while (dut_restarts.size() > 0 && dut_restarts[0] < time_point - 2 * REPLAY_TIMEOUT)
      void'(dut_restarts.pop_front());
  endfunction

  // Takes in what reached the DUT's pins up to this pin cycle
  function automatic void watch_advance(input longint pin);
    while (deliveries.size() > 0 && deliveries[0].arrival <= pin) begin
      delivery_t delivery;
      int step;
      delivery = deliveries.pop_front();
      step = seq_diff(delivery.ack, dut_ack_delivered);
      // the value just replaced stays in the history, for a timer that fired as the ack came in
      recent_ack_arrivals.push_back(delivery.arrival);
      recent_acks.push_back(dut_ack_delivered);
      if (step > 0 && step < WINDOW) begin
        dut_ack_delivered = delivery.ack;
        note_restart(delivery.arrival);
      end
      if (delivery.nack) begin
        nack_arrivals.push_back(delivery.arrival);
        nack_seqs.push_back(delivery.ack);
      end
    end
    while (recent_ack_arrivals.size() > 0 && recent_ack_arrivals[0] < pin - 64 - check_slack) begin
      void'(recent_ack_arrivals.pop_front());
      void'(recent_acks.pop_front());
    end
    while (nack_arrivals.size() > 0 && nack_arrivals[0] < pin - 4 * REPLAY_TIMEOUT) begin
      void'(nack_arrivals.pop_front());
      void'(nack_seqs.pop_front());
    end
  endfunction

  // A replay must follow a nack that reached the DUT, or 1,024 cycles in
  // which its acknowledged sequence did not move
  function automatic bit replay_justified(input logic [9:0] seq, input longint pin);
    bit oldest;
    for (int index = 0; index < nack_seqs.size(); index++) begin
      if (nack_seqs[index] == seq && nack_arrivals[index] <= pin) begin
        nack_seqs.delete(index);
        nack_arrivals.delete(index);
        return 1;
      end
    end
    oldest = seq == dut_ack_delivered;
    for (int index = 0; index < recent_acks.size(); index++) begin
      if (recent_acks[index] == seq) oldest = 1;
    end
    if (!oldest) return 0;
    foreach (dut_restarts[index]) begin
      if (dut_restarts[index] > pin - REPLAY_TIMEOUT + TIMER_SLACK && dut_restarts[index] <= pin - 32 - check_slack)
        return 0;
    end
    return 1;
  endfunction

  function automatic void watch_round_start(input bit dut_reset, input longint pin);
    if (dut_reset || (in_round && my_reset_bit)) begin
      watch_reset_numbering(pin);
    end
    watch_freed = '0;
    expect_dut_round = 0;
    watch_up_pending = 1;
  endfunction

  function automatic void watch_training(input logic [127:0] flit, input longint pin, input longint gap);
    bit fresh;
    bit ambiguous;
    if (!training_ok(flit)) begin
      fail("Link packets: CRC-16 of the training flit", describe(flit));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (flit[LANE_W * lane + 16 +: 16] != ALIGN_WORD)
        fail("Link packets: alignment word 0xBC5A on every lane of a training flit", describe(flit));
    end
    if (gap < RESYNC_GAP)
      fail("Errors and replay: two idle cycles before every training flit",
           $sformatf("%0d idle cycles at pin cycle %0d", gap, pin));
    if (watch_have_train && pin - watch_last_train_pin <= TRAIN_GAP)
      fail("Training: training flits are sent at least nine idle cycles apart",
           $sformatf("previous at pin cycle %0d, this at %0d", watch_last_train_pin, pin));
    if (flit[T_FREE_LO +: 8] > RXBUF_FLITS)
      fail("Training: the snapshot counts free flits of a 128-flit buffer", describe(flit));

    fresh = !watch_train_open || (!flit[T_PEER_SEEN] && (watch_train_seen || watch_nontrain_since_train))
            || (expect_dut_round && first_train_arrival != NEVER
                && pin > first_train_arrival + REACTION + check_slack);
    ambiguous = first_train_arrival != NEVER && pin > first_train_arrival
                && watch_last_train_pin <= first_train_arrival + REACTION + check_slack;
    if (fresh) begin
      watch_train_open = 1;
      watch_train_reset = flit[T_SENDER_RESET];
      watch_train_snapshot = flit[T_FREE_LO +: 8];
      watch_round_start(flit[T_SENDER_RESET], pin);
    end else if (!ambiguous) begin
      if (flit[T_SENDER_RESET] != watch_train_reset)
        fail("Training: the sender-reset bit holds for the whole round", describe(flit));
      if (flit[T_FREE_LO +: 8] != watch_train_snapshot)
        fail("Training: every training flit of a round carries the same snapshot", describe(flit));
    end else begin
      watch_train_reset = flit[T_SENDER_RESET];
      watch_train_snapshot = flit[T_FREE_LO +: 8];
    end
    watch_train_seen = flit[T_PEER_SEEN];
    watch_nontrain_since_train = 0;
    watch_have_train = 1;
    watch_last_train_pin = pin;
    watch_carrier_known = 0;
  endfunction

  // Ack and freed counts in a header, ack or nack
  function automatic void watch_counts(input logic [127:0] flit, input longint pin, input bit after_training);
    logic [9:0] ack;
    logic [9:0] freed;
    logic [9:0] previous_ack;
    logic [9:0] previous_freed;
    int step;
    ack = flit[H_ACK_LO +: 10];
    freed = flit[H_FREED_LO +: 10];
    previous_ack = watch_ack;
    previous_freed = watch_freed;
    if (watch_counts_known) begin
      step = seq_diff(ack, watch_ack);
      if (step >= WINDOW) begin
        fail("Normal operation: acknowledges are cumulative and never go back",
             $sformatf("ack %0d after %0d, %s", ack, watch_ack, describe(flit)));
      end else begin
        for (int offset = 0; offset < step; offset++) begin
          int seq;
          seq = seq_diff(watch_ack + 10'(offset), 10'd0);
          if (last_word_at_dut_cycle.exists(seq) && !ack_at_dut_cycle.exists(seq))
            ack_at_dut_cycle[seq] = pin;
        end
      end
      if (seq_diff(freed, watch_freed) >= WINDOW)
        fail("Link packets: the freed count only grows",
             $sformatf("freed %0d after %0d, %s", freed, watch_freed, describe(flit)));
    end
    watch_ack = ack;
    watch_freed = freed;
    watch_counts_known = 1;

    // our oldest packet that the DUT has had for a while must be acknowledged
    if (link_up && !settling() && seq_diff(tx_seq, ack) >= 1 && seq_diff(tx_seq, ack) <= WINDOW
        && sent_live[ack] && pin > sent_arrival[ack] + ACK_DEADLINE + check_slack && watch_overdue_reported != int'(ack)) begin
      fail("Normal operation: every good packet is acknowledged",
           $sformatf("seq %0d reached the DUT at cycle %0d, still not acknowledged at %0d",
                     ack, sent_arrival[ack], pin));
      watch_overdue_reported = int'(ack);
    end

    if (watch_carrier_known && pin - watch_last_carrier_pin > ACK_IDLE_REPEAT + IDLE_ACK_SLACK)
      fail("Normal operation: an ack flit is repeated every 256 cycles while the link is idle",
           $sformatf("no ack or header from pin cycle %0d to %0d", watch_last_carrier_pin, pin));

    // No ack flit without a changed count before the idle repeat is due
    if (flit[3:0] == CTL_ACK && watch_carrier_known && !after_training && !settling()
        && ack == previous_ack && freed == previous_freed
        && pin - watch_last_carrier_pin < ACK_IDLE_REPEAT - IDLE_ACK_SLACK
        && pin >= resend_arrival + RESEND_ACK_WINDOW)
      fail("Normal operation: an ack flit is sent only for a changed count, or every 256 cycles while idle",
           $sformatf("ack %0d, freed %0d unchanged since pin cycle %0d, again at %0d",
                     ack, freed, watch_last_carrier_pin, pin));
    watch_last_carrier_pin = pin;
    watch_carrier_known = 1;
    if (duplicate_answer_pin == NEVER && pin >= duplicate_arrival + ANSWER_MIN_CYCLES) duplicate_answer_pin = pin;
  endfunction

  function automatic void watch_sequence(input logic [127:0] header, input logic [4:0][127:0] body,
                                         input longint gap, input longint pin);
    logic [9:0] seq;
    int behind;
    int body_count;
    seq = header[H_SEQ_LO +: 10];
    body_count = int'(packet_flits(header[3:0])) - 1;
    if (!watch_seq_known) begin
      watch_seq_known = 1;
      watch_stream_next = seq;
      watch_seq_high = seq;
    end
    behind = seq_diff(watch_seq_high, seq);
    if (seq == watch_seq_high) begin
      if (dut_ack_delivered == watch_seq_high) note_restart(pin);
      watch_copy_header[seq] = bare_header(header);
      watch_copy_body[seq] = body;
      watch_copy_valid[seq] = 1;
      watch_seq_high = seq + 10'd1;
      watch_stream_next = seq + 10'd1;
      return;
    end
    if (behind > WINDOW) begin
      fail("Normal operation: packets are numbered one after another",
           $sformatf("seq %0d, next new number %0d, %s", seq, watch_seq_high, describe(header)));
      watch_seq_known = 0;
      return;
    end
    // a replay may skip packets that were acknowledged while it ran
    if (seq != watch_stream_next && seq_diff(seq, watch_stream_next) < seq_diff(watch_seq_high, watch_stream_next)
        && seq_diff(dut_ack_delivered, watch_stream_next) >= seq_diff(seq, watch_stream_next)
        && seq_diff(dut_ack_delivered, watch_stream_next) < WINDOW) begin
      watch_stream_next = seq;
    end
    if (seq != watch_stream_next) begin
      if (gap < RESYNC_GAP)
        fail("Errors and replay: two idle cycles before every replay",
             $sformatf("replay from seq %0d after %0d idle cycles", seq, gap));
      if (!replay_justified(seq, pin) && !settling())
        fail("Errors and replay: a replay starts at a nack or after 1,024 cycles without progress",
             $sformatf("replay from seq %0d at pin cycle %0d, acknowledged %0d, last timer restart %0d",
                       seq, pin, dut_ack_delivered, dut_last_restart));
      note_restart(pin);
    end
    if (watch_copy_valid[seq]) begin
      if (bare_header(header) != watch_copy_header[seq])
        fail("Errors and replay: a replayed header matches the first transmission",
             $sformatf("seq %0d first %h replayed %h", seq, watch_copy_header[seq], bare_header(header)));
      for (int flit = 0; flit < body_count; flit++) begin
        if (body[flit] != watch_copy_body[seq][flit])
          fail("Errors and replay: replayed data matches the first transmission",
               $sformatf("seq %0d data flit %0d", seq, flit));
      end
    end
    watch_stream_next = seq + 10'd1;
  endfunction

  function automatic void watch_packet(input logic [127:0] header, input logic [4:0][127:0] body,
                                       input longint gap, input longint pin);
    logic [3:0] kind;
    logic [1:0] status;
    kind = header[3:0];
    if (has_data(kind) && !packet_crc_ok(header, body, int'(packet_flits(kind)) - 1)) begin
      fail("Link packets: CRC-32 over the data flits and the header", describe(header));
      return;
    end
    status = header[H_SHORT_STATUS_LO +: 2];
    case (kind)
      PKT_WRITE_PARTIAL:
        if (body[0][127:64] != '0)
          fail("Link packets: a partial write's mask flit uses bits 63:0 only", $sformatf("%h", body[0]));
      PKT_EVENT:
        if (header[H_EVT_LEVEL_LO +: 3] == 3'd0)
          fail("Events: an event with level 0 is dropped, never sent", describe(header));
      PKT_COMPLETION:
        if (header[H_CPL_STATUS_LO +: 2] != RESP_OKAY)
          fail("Link packets: a completion's status is always OKAY", describe(header));
      PKT_COMPLETION_ERR:
        if (status != RESP_SLVERR && status != RESP_DECERR)
          fail("Link packets: an error completion carries SLVERR or DECERR", describe(header));
      PKT_WRITE_RESP:
        if (status != RESP_OKAY && status != RESP_SLVERR)
          fail("AXI4 master: a write response carries OKAY or SLVERR, DECERR never", describe(header));
      default: ;
    endcase
    watch_sequence(header, body, gap, pin);
    watch_replay_due(pin);
  endfunction

  // Returns what the flit is, for error injection
  function automatic int watch(input logic [127:0] flit, input longint pin);
    longint gap;
    logic [3:0] kind;
    bit after_training;
    gap = watch_have_last ? pin - watch_last_pin - 1 : longint'(1000);
    watch_have_last = 1;
    watch_last_pin = pin;
    watch_advance(pin);

    if (watch_in_packet) begin
      if (gap == 0) begin
        watch_body[watch_body_count] = flit;
        watch_body_count++;
        if (watch_body_count == int'(packet_flits(watch_header[3:0])) - 1) begin
          watch_in_packet = 0;
          watch_packet(watch_header, watch_body, watch_header_gap, watch_header_pin);
        end
        return ROLE_DATA;
      end
      watch_in_packet = 0;
      // a core reset of the DUT cuts its packet short, and its training says so
      if (!(training_ok(flit) && flit[T_SENDER_RESET]))
        fail("Link packets: the flits of a packet follow on consecutive cycles with no pause",
             $sformatf("%s at pin cycle %0d has %0d of %0d data flits, then %0d idle cycles",
                       describe(watch_header), watch_header_pin, watch_body_count,
                       int'(packet_flits(watch_header[3:0])) - 1, gap));
    end

    if (watch_lost_frame) begin
      if (gap < RESYNC_GAP) return ROLE_NONE;
      watch_lost_frame = 0;
    end

    kind = flit[3:0];
    if (kind == PKT_NONE || kind > CTL_TRAIN) begin
      fail("Link packets: type codes 1 to 11", describe(flit));
      watch_lost_frame = 1;
      return ROLE_NONE;
    end
    if ((flit & ~used_bits(kind)) != '0)
      fail("Link packets: all other bits are zero",
           $sformatf("stray bits %h, %s", flit & ~used_bits(kind), describe(flit)));
    if (kind == CTL_TRAIN) begin
      watch_training(flit, pin, gap);
      return ROLE_HEADER;
    end

    if (!header_check_ok(flit)) begin
      fail(has_data(kind) ? "Link packets: CRC-16 of the header" : "Link packets: CRC-32 of the flit",
           describe(flit));
      watch_lost_frame = 1;
      return ROLE_HEADER;
    end
    after_training = !watch_nontrain_since_train;
    watch_nontrain_since_train = 1;

    // The DUT's first ack of a round marks it going up. It ignores our flits
    // with the bit clear while it confirms, and joins on the next one after.
    if (kind == CTL_ACK && watch_up_pending) begin
      watch_up_pending = 0;
      watch_confirm_end = pin + CONFIRM_WINDOW;
    end
    if (pin >= dut_hold_from && pin < dut_hold_until
        && pin >= watch_confirm_end + TRAIN_PERIOD + REACTION + check_slack)
      fail("Training: a side sends packets and acks only once it is up",
           $sformatf("%s at pin cycle %0d, our first training flit with peer seen reached the DUT at %0d",
                     describe(flit), pin, dut_hold_until));
    watch_counts(flit, pin, after_training);

    if (kind == CTL_ACK) begin
      watch_replay_due(pin);
      return ROLE_HEADER;
    end
    if (kind == CTL_NACK) begin
      if (flit[H_SEQ_LO +: 10] != flit[H_ACK_LO +: 10])
        fail("Errors and replay: a nack acknowledges the packets before its sequence number", describe(flit));
      if (!excused())
        fail("Errors and replay: a nack follows a bad CRC or a sequence number ahead", describe(flit));
      watch_replay_due(pin);
      return ROLE_HEADER;
    end
    if (has_data(kind)) begin
      watch_in_packet = 1;
      watch_header = flit;
      watch_body_count = 0;
      watch_header_gap = gap;
      watch_header_pin = pin;
      return ROLE_HEADER;
    end
    watch_packet(flit, '0, gap, pin);
    return ROLE_HEADER;
  endfunction

  // Any other flit this late means that the DUT's replay timer did not fire
  function automatic void watch_replay_due(input longint pin);
    if (watch_seq_known && dut_ack_delivered != watch_seq_high && !settling()
        && pin - dut_last_restart > REPLAY_TIMEOUT + TIMER_SLACK + check_slack) begin
      fail("Errors and replay: replay from the oldest unacknowledged packet after 1,024 cycles",
           $sformatf("DUT sent up to seq %0d, acknowledged %0d since pin cycle %0d",
                     watch_seq_high - 10'd1, dut_ack_delivered, dut_last_restart));
      note_restart(pin);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Rounds
  // ---------------------------------------------------------------------------

  // Snapshot of our free flits, with our freed count and our record of the
  // DUT's restarted, at our own reset and when we learn of the DUT's
  function automatic void take_snapshot();
    my_snapshot = 8'(buffer_flits - occupancy);
    freed_count = '0;
    freed_total_at_start = freed_total;
    freed_advertised = freed_total;
    dut_freed_last = '0;
  endfunction

  function automatic void start_round(input bit reset_bit, input bit search, input bit joined);
    in_round = 1;
    link_up = 0;
    peer_seen = 0;
    peer_reset_bit = 0;
    my_reset_bit = reset_bit;
    if (reset_bit) take_snapshot();
    hold_off_until = joined ? 0 : cycle + HOLD_OFF;
    train_sent_in_round = 0;
    heard_in_round = 0;
    need_train_flits = 0;
    bitset_sent = 0;
    up_ack_pending = 0;
    nack_pending = 0;
    duplicate_ack = 0;
    replay_active = 0;
    first_train_arrival = NEVER;
    first_bitset_arrival = NEVER;
    dut_hold_until = NEVER;
    if (!joined) begin
      dut_hold_from = NEVER;
      expect_dut_round = 1;
    end
    deliveries.delete();
    if (search) begin
      searching = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_fifo[lane].delete();
        lane_locked[lane] = 0;
      end
    end
    rx_mode = RX_HEADER;
    rx_dropping = 0;
    rx_crc_run = 0;
    training_rounds++;
  endfunction

  // The DUT's reset means that it has lost what it sent us and what we sent it
  function automatic void forget_dut_requests();
    foreach (inbound_queue[index]) begin
      if (inbound_queue[index].kind == PKT_READ || inbound_queue[index].kind == PKT_FLUSH)
        inbound_queue[index].stale = 1;
    end
    foreach (scheduled[index]) scheduled[index].stale = 1;
    completion_queue.delete();
    for (int tag = 0; tag < TAGS; tag++) dut_tag_gens[tag].delete();
  endfunction

  function automatic void complete_tag(input int tag, input logic [511:0] data, input logic [1:0] status);
    int handle;
    handle = tag_handle[tag];
    result_data[handle] = data;
    result_status[handle] = status;
    result_done[handle] = 1;
    tag_busy[tag] = 0;
    tag_sent[tag] = 0;
  endfunction

  function automatic void fail_sent_tags();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_busy[tag] && tag_sent[tag]) complete_tag(tag, '0, RESP_SLVERR);
    end
  endfunction

  function automatic void go_up();
    link_up = 1;
    in_round = 0;
    need_train_flits = 1;
    confirm_until = cycle + CONFIRM_WINDOW;
    up_ack_pending = 1;
    if (my_reset_bit || peer_reset_bit) begin
      if (peer_reset_bit) begin
        forget_dut_requests();
        fail_sent_tags();
      end
      replay_buffer.delete();
      replay_flits = 0;
      replay_active = 0;
      tx_seq = '0;
      rx_expected = '0;
      tx_credit = int'(peer_snapshot);
      credit_base = longint'(my_snapshot) - freed_total_at_start;
      freed_advertised = freed_total_at_start;
      charged_total = 0;
      for (int seq = 0; seq < 1024; seq++) sent_live[seq] = 0;
      last_word_at_dut_cycle.delete();
      ack_at_dut_cycle.delete();
    end else begin
      // A plain round keeps counts and credits, and replays what is unacknowledged
      if (replay_buffer.size() > 0) start_replay(replay_buffer[0].seq);
    end
    timer_start = cycle;
    settled_from = cycle + 4 * (one_way_delay + max_skew()) + 2 * check_slack + ACK_IDLE_REPEAT;
  endfunction

  // The DUT's sender-reset bit, the first time we take it while not reset
  // ourselves, restarts our counts
  function automatic void learn_dut_reset();
    if (!peer_reset_bit && !my_reset_bit) take_snapshot();
    peer_reset_bit = 1;
    forget_dut_requests();
  endfunction

  function automatic void set_peer_seen();
    if (!peer_seen) seen_until = cycle + CONFIRM_WINDOW;
    peer_seen = 1;
  endfunction

  function automatic void take_training(input logic [127:0] flit, input longint pin);
    bit seen;
    seen = flit[T_PEER_SEEN];
    if (link_up) begin
      // while we confirm, a cleared bit predates our answer
      if (need_train_flits && cycle < confirm_until) return;
      if (!seen) begin
        // the DUT started a round: we join it, already having its flit
        // A flit that we sent before joining may still bring the DUT up in
        // its old round, so the DUT is held only once those have arrived
        start_round(0, 0, 1);
        dut_hold_from = arrival_at_dut(0) + REACTION + check_slack;
        expect_dut_round = 0;
        set_peer_seen();
        peer_snapshot = flit[T_FREE_LO +: 8];
        if (flit[T_SENDER_RESET]) learn_dut_reset();
      end
      return;
    end
    if (!in_round) return;
    if (cycle < hold_off_until) return;
    // A flit with the bit set that left the DUT before ours could have reached
    // it and been taken in belongs to an older round.
    if (seen && !(first_train_arrival != NEVER && pin > first_train_arrival + REACTION + check_slack)) return;
    set_peer_seen();
    peer_snapshot = flit[T_FREE_LO +: 8];
    if (flit[T_SENDER_RESET]) learn_dut_reset();
    if (seen && train_sent_in_round) go_up();
  endfunction

  function automatic void do_reset();
    tx_flits.delete();
    foreach (commands[index]) begin
      if (commands[index].kind == PKT_READ || commands[index].kind == PKT_FLUSH) begin
        result_data[commands[index].handle] = '0;
        result_status[commands[index].handle] = RESP_SLVERR;
        result_done[commands[index].handle] = 1;
      end
    end
    commands.delete();
    host_queue.delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_busy[tag]) complete_tag(tag, '0, RESP_SLVERR);
    end
    completion_queue.delete();
    scheduled.delete();
    inbound_queue.delete();
    free_due.delete();
    free_due_flits.delete();
    write_busy = 0;
    occupancy = 0;
    held_free = 0;
    flush_error = 0;
    replay_buffer.delete();
    replay_flits = 0;
    replay_active = 0;
    tx_seq = '0;
    rx_expected = '0;
    tx_credit = 0;
    link_up = 0;
    in_round = 0;
    nack_pending = 0;
    searching = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fifo[lane].delete();
      lane_locked[lane] = 0;
    end
    rx_mode = RX_HEADER;
    quiet_until = cycle + reset_cycles;
    round_after_quiet = 1;
    excuse();
  endfunction

  // ---------------------------------------------------------------------------
  // Receiver
  // ---------------------------------------------------------------------------

  function automatic void start_replay(input logic [9:0] seq);
    int index;
    if (replay_buffer.size() == 0) return;
    index = seq_diff(seq, replay_buffer[0].seq);
    if (index >= replay_buffer.size()) return;
    replay_active = 1;
    replay_gap = 1;
    replay_index = index;
    timer_start = cycle;
    replays_done++;
  endfunction

  function automatic void acknowledge(input logic [9:0] ack);
    int step;
    logic [9:0] oldest;
    oldest = replay_buffer.size() > 0 ? replay_buffer[0].seq : tx_seq;
    step = seq_diff(ack, oldest);
    if (step > replay_buffer.size()) begin
      if (seq_diff(oldest, ack) >= WINDOW)
        fail("Normal operation: the DUT acknowledges only packets that we sent",
             $sformatf("ack %0d, our oldest unacknowledged %0d, next %0d", ack, oldest, tx_seq));
      return;
    end
    for (int count = 0; count < step; count++) begin
      packet_t packet;
      packet = replay_buffer.pop_front();
      replay_flits -= int'(packet.body_count) + 1;
      sent_live[packet.seq] = 0;
      last_acknowledged = packet;
      have_acknowledged = 1;
    end
    if (step > 0) begin
      timer_start = cycle;
      replay_index = replay_index > step ? replay_index - step : 0;
    end
  endfunction

  function automatic void take_counts(input logic [127:0] flit);
    logic [9:0] freed;
    int step;
    acknowledge(flit[H_ACK_LO +: 10]);
    freed = flit[H_FREED_LO +: 10];
    step = seq_diff(freed, dut_freed_last);
    if (step > 0 && step < WINDOW) begin
      tx_credit += step;
      dut_freed_last = freed;
      if (tx_credit > RXBUF_FLITS)
        fail("Normal operation: the freed count returns only flits that we sent",
             $sformatf("credit %0d after freed %0d", tx_credit, freed));
    end
  endfunction

  function automatic void send_nack();
    rx_dropping = 1;
    nack_pending = 1;
  endfunction

  function automatic void rx_error(input bit header);
    crc_errors_seen++;
    if (header) rx_mode = RX_RESYNC;
    if (!link_up) return;
    rx_crc_run++;
    if (!rx_dropping) send_nack();
    if (rx_crc_run >= CRC_RUN_LIMIT) start_round(0, 1, 0);
  endfunction

  function automatic void commit(input logic [127:0] header, input logic [4:0][127:0] body);
    logic [3:0] kind;
    int tag;
    logic [1:0] generation;
    kind = header[3:0];
    rx_expected++;
    ack_dirty = 1;
    packets_from_dut++;
    if (is_request(kind)) begin
      inbound_t entry;
      int flits;
      flits = int'(packet_flits(kind));
      charged_total += flits;
      if (occupancy + flits > buffer_flits)
        fail("Normal operation: the head of the request queue waits for a credit for each of its flits",
             $sformatf("%s needs %0d flits, %0d of %0d are in use", describe(header), flits, occupancy, buffer_flits));
      else if (charged_total > credit_base + freed_advertised)
        fail("Normal operation: requests use only the credits that we gave",
             $sformatf("%s brings the DUT's flits to %0d, credit given %0d", describe(header), charged_total,
                       credit_base + freed_advertised));
      occupancy += flits;
      entry = '0;
      entry.kind = kind;
      entry.flits = 3'(flits);
      entry.commit_cycle = cycle;
      if (free_delay >= 0) begin
        entry.early_free = 1;
        free_due.push_back(cycle + free_delay);
        free_due_flits.push_back(flits);
      end
      case (kind)
        PKT_WRITE_FULL: begin
          entry.line = header[H_WRITE_ADDR_LO +: LINE_ADDR_W];
          entry.mask = '1;
          for (int flit = 0; flit < 4; flit++) entry.data[128 * flit +: 128] = body[flit];
        end
        PKT_WRITE_PARTIAL: begin
          entry.line = header[H_WRITE_ADDR_LO +: LINE_ADDR_W];
          entry.mask = body[0][63:0];
          for (int flit = 0; flit < 4; flit++) entry.data[128 * flit +: 128] = body[flit + 1];
        end
        PKT_READ: begin
          entry.line = header[H_READ_ADDR_LO +: LINE_ADDR_W];
          entry.tag = header[H_READ_TAG_LO +: TAG_W];
          entry.gen = header[H_READ_GEN_LO +: GEN_W];
        end
        PKT_EVENT: begin
          entry.vector = header[H_EVT_VECTOR_LO +: VECTOR_W];
          entry.level = header[H_EVT_LEVEL_LO +: LEVEL_W];
        end
        default: begin
          entry.tag = header[H_SHORT_TAG_LO +: TAG_W];
          entry.gen = header[H_SHORT_GEN_LO +: GEN_W];
        end
      endcase
      if (kind == PKT_READ) read_requests++;
      if (kind == PKT_FLUSH) flush_requests++;
      if (kind == PKT_READ || kind == PKT_FLUSH) begin
        dut_tag_gens[entry.tag].push_back(entry.gen);
        if (dut_tag_gens[entry.tag].size() > 3) void'(dut_tag_gens[entry.tag].pop_front());
      end
      inbound_queue.push_back(entry);
      return;
    end

    if (kind == PKT_COMPLETION) begin
      tag = int'(header[H_CPL_TAG_LO +: TAG_W]);
      generation = header[H_CPL_GEN_LO +: GEN_W];
    end else begin
      tag = int'(header[H_SHORT_TAG_LO +: TAG_W]);
      generation = header[H_SHORT_GEN_LO +: GEN_W];
    end
    if (!tag_busy[tag] || !tag_sent[tag] || tag_gen[tag] != generation) begin
      fail("Link protocol: an answer matches an outstanding tag and generation",
           $sformatf("%s, tag %0d busy %0d generation %0d", describe(header), tag, tag_busy[tag], tag_gen[tag]));
      return;
    end
    if (tag_flush[tag] != (kind == PKT_WRITE_RESP)) begin
      fail("Link packets: a flush is answered by a write response and a read by a completion",
           $sformatf("%s for a %s", describe(header), tag_flush[tag] ? "flush" : "read"));
      return;
    end
    if (kind == PKT_COMPLETION) begin
      logic [511:0] line;
      for (int flit = 0; flit < 4; flit++) line[128 * flit +: 128] = body[flit];
      completion_cycle.push_back(cycle);
      complete_tag(tag, line, RESP_OKAY);
    end else begin
      complete_tag(tag, '0, header[H_SHORT_STATUS_LO +: 2]);
    end
  endfunction

  function automatic void take_header(input logic [127:0] flit, input longint pin);
    logic [3:0] kind;
    logic [9:0] seq;
    kind = flit[3:0];
    rx_mode = RX_HEADER;
    if (kind == CTL_TRAIN) begin
      if (!training_ok(flit)) begin
        rx_error(1);
        return;
      end
      rx_crc_run = 0;
      take_training(flit, pin);
      return;
    end
    if (kind == PKT_NONE || kind > CTL_TRAIN || !header_check_ok(flit)) begin
      rx_error(1);
      return;
    end
    rx_crc_run = 0;
    if (has_data(kind)) begin
      rx_header = flit;
      rx_body_count = 0;
      rx_body_needed = int'(packet_flits(kind)) - 1;
      rx_mode = RX_SKIP;
    end
    if (!link_up) return;

    need_train_flits = 0;
    heard_in_round = 1;
    take_counts(flit);
    if (kind == CTL_ACK) return;
    if (kind == CTL_NACK) begin
      nacks_received++;
      acknowledge(flit[H_SEQ_LO +: 10]);
      if (flit[H_SEQ_LO +: 10] != tx_seq) start_replay(flit[H_SEQ_LO +: 10]);
      return;
    end

    seq = flit[H_SEQ_LO +: 10];
    if (seq == rx_expected) begin
      rx_dropping = 0;
      if (has_data(kind)) rx_mode = RX_DATA;
      else commit(flit, '0);
    end else if (seq_diff(seq, rx_expected) < WINDOW) begin
      if (!rx_dropping) send_nack();
    end else begin
      duplicates_dropped++;
      duplicate_ack = 1;
    end
  endfunction

  function automatic void receive(input bit valid, input logic [127:0] flit, input longint pin);
    int idle_before;
    if (!valid) begin
      rx_idle_run++;
      if (rx_mode == RX_DATA || rx_mode == RX_SKIP) begin
        // a pause inside a packet leaves nothing to frame on
        if (rx_mode == RX_DATA) rx_error(1);
        rx_mode = RX_RESYNC;
      end
      return;
    end
    idle_before = rx_idle_run;
    rx_idle_run = 0;
    case (rx_mode)
      RX_RESYNC: if (idle_before >= RESYNC_GAP) take_header(flit, pin);
      RX_DATA, RX_SKIP: begin
        rx_body[rx_body_count] = flit;
        rx_body_count++;
        if (rx_body_count == rx_body_needed) begin
          if (rx_mode == RX_DATA) begin
            rx_mode = RX_HEADER;
            if (packet_crc_ok(rx_header, rx_body, rx_body_count)) commit(rx_header, rx_body);
            else rx_error(0);
          end else begin
            rx_mode = RX_HEADER;
          end
        end
      end
      default: take_header(flit, pin);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes in: wire delay, deskew and alignment
  // ---------------------------------------------------------------------------

  function automatic void sample_lanes();
    int slot;
    if (!input_live) begin
      // the DUT's outputs mean nothing until its reset has acted
      if (from_dut_valid == '0) startup_idle++;
      else startup_idle = 0;
      if (startup_idle >= STARTUP_IDLE) input_live = 1;
      return;
    end
    if (check_lane_valid && from_dut_valid != '0 && from_dut_valid != '1)
      fail("Link lanes: the four lnk_tx_valid bits rise together",
           $sformatf("lnk_tx_valid %b at pin cycle %0d", from_dut_valid, cycle));
    if (from_dut_valid == '0) return;

    // The DUT's output register took this word at the edge before; our input
    // register takes it delay + 1 edges after that edge.
    slot = int'((cycle + (from_dut_delay >= 0 ? from_dut_delay : one_way_delay) + 1) % RING);
    if (in_ring_valid[slot] == '0) words_in_flight++;
    in_ring_data[slot] = from_dut_data;
    in_ring_valid[slot] = from_dut_valid;
    in_ring_pin[slot] = cycle;
  endfunction

  function automatic bit deskew(output logic [127:0] flit, output longint pin);
    int slot;
    logic [3:0] valid;
    bit all_locked;
    flit = '0;
    pin = 0;
    slot = int'(cycle % RING);
    valid = in_ring_valid[slot];
    in_ring_valid[slot] = '0;
    if (valid != '0) words_in_flight--;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        lane_word_t entry;
        entry.word = in_ring_data[slot][LANE_W * lane +: LANE_W];
        entry.pin = in_ring_pin[slot];
        if (!searching || lane_locked[lane]) begin
          lane_fifo[lane].push_back(entry);
        end else if (entry.word[31:16] == ALIGN_WORD) begin
          lane_locked[lane] = 1;
          lane_lock_cycle[lane] = cycle;
          lane_fifo[lane].push_back(entry);
        end
      end
    end

    if (searching) begin
      all_locked = 1;
      for (int lane = 0; lane < LANES; lane++) all_locked &= lane_locked[lane];
      if (!all_locked) begin
        // a lane that waits longer than the skew allows locked on the wrong word
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_locked[lane] && cycle - lane_lock_cycle[lane] > DESKEW_DEPTH) begin
            lane_locked[lane] = 0;
            lane_fifo[lane].delete();
          end
        end
        return 0;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_fifo[lane].size() == 0) return 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word_t entry;
      entry = lane_fifo[lane].pop_front();
      flit[LANE_W * lane +: LANE_W] = entry.word;
      if (entry.pin > pin) pin = entry.pin;
    end

    if (searching) begin
      for (int lane = 0; lane < LANES; lane++) lane_locked[lane] = 0;
      if (!training_ok(flit)) begin
        for (int lane = 0; lane < LANES; lane++) lane_fifo[lane].delete();
        return 0;
      end
      searching = 0;
      watch_realigned();
      rx_mode = RX_HEADER;
      rx_idle_run = RESYNC_GAP;
      return 1;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_fifo[lane].size() > DESKEW_DEPTH) begin
        start_round(0, 1, 0);
        return 0;
      end
    end
    return 1;
  endfunction

  // Checks, error injection and then our own receiver
  function automatic void take_flit(input logic [127:0] flit, input longint pin);
    int role;
    bit on_wire;
    bit matched;
    role = watch(flit, pin);
    on_wire = 1;
    if (from_drop_left > 0) begin
      on_wire = 0;
      from_drop_left--;
    end else if (from_drop_kind >= 0) begin
      matched = from_drop_kind == 0 ? role == ROLE_DATA : role == ROLE_HEADER && int'(flit[3:0]) == from_drop_kind;
      if (matched) begin
        on_wire = 0;
        if (from_drop_kind != 0) from_drop_left = int'(packet_flits(flit[3:0])) - 1;
        from_drop_kind = -1;
        excuse();
      end
    end
    if (on_wire && from_dut_storm) begin
      flit[4] = !flit[4];
      excuse();
    end
    if (on_wire && from_corrupt_kind >= 0) begin
      matched = from_corrupt_kind == 0 ? role == ROLE_DATA
                                       : role == ROLE_HEADER && int'(flit[3:0]) == from_corrupt_kind;
      if (matched) begin
        flit[from_corrupt_bit] = !flit[from_corrupt_bit];
        from_corrupt_kind = -1;
        excuse();
      end
    end
    receive(on_wire, flit, pin);
  endfunction

  // ---------------------------------------------------------------------------
  // Our receive buffer, memory and answers
  // ---------------------------------------------------------------------------

  function automatic void free_flits(input int count);
    if (credit_hold != 0) begin
      held_free += count;
      return;
    end
    occupancy -= count;
    freed_count += 10'(count);
    freed_total += count;
    ack_dirty = 1;
  endfunction

  function automatic void apply_write(input inbound_t entry);
    if (bad_lines.exists(entry.line)) begin
      flush_error = 1;
    end else begin
      logic [511:0] line;
      line = '0;
      if (mem.exists(entry.line)) line = mem[entry.line];
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (entry.mask[byte_index]) line[8 * byte_index +: 8] = entry.data[8 * byte_index +: 8];
      end
      mem[entry.line] = line;
    end
    write_cycle.push_back(cycle);
    write_line.push_back(entry.line);
    write_mask.push_back(entry.mask);
    write_kind.push_back(entry.kind);
    if (!entry.early_free) free_flits(int'(entry.flits));
  endfunction

  function automatic void free_due_by(input longint last_cycle);
    while (free_due.size() > 0 && free_due[0] <= last_cycle) begin
      void'(free_due.pop_front());
      free_flits(free_due_flits.pop_front());
    end
  endfunction

  function automatic void serve();
    if (credit_hold == 0 && held_free > 0) begin
      int count;
      count = held_free;
      held_free = 0;
      free_flits(count);
    end
    free_due_by(cycle);
    if (write_busy && cycle >= write_due) begin
      write_busy = 0;
      apply_write(write_entry);
    end

    if (!write_busy && inbound_queue.size() > 0) begin
      inbound_t entry;
      packet_t answer;
      scheduled_t item;
      entry = inbound_queue.pop_front();
      case (entry.kind)
        PKT_WRITE_FULL, PKT_WRITE_PARTIAL: begin
          if (write_latency <= 0) begin
            apply_write(entry);
          end else begin
            write_busy = 1;
            write_entry = entry;
            write_due = cycle + write_latency;
          end
        end
        PKT_READ: begin
          if (bad_lines.exists(entry.line)) begin
            answer = new_packet(PKT_COMPLETION_ERR);
            answer.header[H_SHORT_TAG_LO +: TAG_W] = entry.tag;
            answer.header[H_SHORT_GEN_LO +: GEN_W] = entry.gen;
            answer.header[H_SHORT_STATUS_LO +: 2] = RESP_SLVERR;
          end else begin
            logic [511:0] line;
            line = '0;
            if (mem.exists(entry.line)) line = mem[entry.line];
            answer = new_packet(PKT_COMPLETION);
            answer.header[H_CPL_TAG_LO +: TAG_W] = entry.tag;
            answer.header[H_CPL_GEN_LO +: GEN_W] = entry.gen;
            for (int flit = 0; flit < 4; flit++) answer.body[flit] = line[128 * flit +: 128];
          end
          item.due = entry.commit_cycle + read_latency;
          if (item.due < cycle) item.due = cycle;
          item.stale = entry.stale;
          item.copy = 0;
          item.early_free = entry.early_free;
          item.packet = answer;
          scheduled.push_back(item);
        end
        PKT_EVENT: begin
          event_count++;
          event_vector.push_back(entry.vector);
          event_level.push_back(entry.level);
          event_cycle.push_back(cycle);
          if (!entry.early_free) free_flits(1);
        end
        default: begin
          if (!entry.stale) begin
            answer = new_packet(PKT_WRITE_RESP);
            answer.header[H_SHORT_TAG_LO +: TAG_W] = entry.tag;
            answer.header[H_SHORT_GEN_LO +: GEN_W] = entry.gen;
            answer.header[H_SHORT_STATUS_LO +: 2] = flush_error ? RESP_SLVERR : RESP_OKAY;
            completion_queue.push_back(answer);
          end
          flush_error = 0;
          if (!entry.early_free) free_flits(1);
        end
      endcase
    end

    while (scheduled.size() > 0 && scheduled[0].due <= cycle) begin
      scheduled_t item;
      item = scheduled.pop_front();
      if (!item.stale && !item.copy && stale_generation_answers > 0 && item.packet.kind == PKT_COMPLETION) begin
        int tag;
        tag = int'(item.packet.header[H_CPL_TAG_LO +: TAG_W]);
        if (dut_tag_gens[tag].size() == 3) begin
          packet_t stale_answer;
          stale_answer = item.packet;
          stale_answer.header[H_CPL_GEN_LO +: GEN_W] = dut_tag_gens[tag][0];
          for (int flit = 0; flit < 4; flit++) stale_answer.body[flit] = ~item.packet.body[flit];
          completion_queue.push_back(stale_answer);
          stale_generation_answers--;
          stale_generation_sent++;
        end
      end
      if (!item.stale) completion_queue.push_back(item.packet);
      if (item.copy) continue;
      if (!item.early_free) free_flits(1);

      // The copy leaves well after the first, when its tag is no longer outstanding
      if (!item.stale && completion_copies > 0 && item.packet.kind == PKT_COMPLETION) begin
        completion_copies--;
        item.due = cycle + COPY_DELAY;
        item.copy = 1;
        scheduled.push_back(item);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Transmitter
  // ---------------------------------------------------------------------------

  // Queues a packet's flits with any injected error; returns whether the
  // header reaches the DUT intact
  function automatic bit queue_flits(input logic [127:0] header, input logic [4:0][127:0] body,
                                     input int body_count);
    tx_flit_t entry;
    bit header_clean;
    bit drop_all;
    header_clean = 1;
    drop_all = 0;
    for (int index = 0; index <= body_count; index++) begin
      entry.data = index == 0 ? header : body[index - 1];
      entry.on_wire = !drop_all;
      entry.header = index == 0;
      if (index == 0 && to_drop_kind > 0 && to_drop_kind == int'(header[3:0])) begin
        entry.on_wire = 0;
        drop_all = 1;
        to_drop_kind = -1;
        excuse();
      end else if (index > 0 && to_drop_kind == 0 && entry.on_wire) begin
        entry.on_wire = 0;
        to_drop_kind = -1;
        excuse();
      end
      if (entry.on_wire && to_corrupt_kind >= 0
          && (index == 0 ? to_corrupt_kind == int'(header[3:0]) : to_corrupt_kind == 0)) begin
        entry.data[to_corrupt_bit] = !entry.data[to_corrupt_bit];
        to_corrupt_kind = -1;
        excuse();
      end
      if (index == 0) header_clean = entry.on_wire && entry.data == header;
      tx_flits.push_back(entry);
    end
    return header_clean && !drop_all;
  endfunction

  // Every header carries the current counts
  function automatic void carry_counts(input bit delivered, input bit nack);
    delivery_t delivery;
    ack_dirty = 0;
    duplicate_ack = 0;
    last_carrier_cycle = cycle;
    freed_advertised = freed_total;
    if (delivered) begin
      delivery.arrival = arrival_at_dut(0);
      delivery.ack = rx_expected;
      delivery.nack = nack;
      deliveries.push_back(delivery);
    end
  endfunction

  function automatic void send_packet(input packet_t packet, input bit first);
    logic [127:0] header;
    bit delivered;
    longint arrival;
    // Flits due to be freed while this packet's data flits hold the lanes
    // are freed in its header, so that no ack is later than free_delay
    free_due_by(cycle + longint'(packet.body_count));

    header = packet.header;
    header[H_SEQ_LO +: 10] = packet.seq;
    header[H_ACK_LO +: 10] = rx_expected;
    header[H_FREED_LO +: 10] = freed_count;
    header = seal(header, packet.body, int'(packet.body_count));
    delivered = queue_flits(header, packet.body, int'(packet.body_count));
    carry_counts(delivered, 0);
    arrival = arrival_at_dut(int'(packet.body_count));
    if (delivered) begin
      last_word_at_dut_cycle[int'(packet.seq)] = arrival;
      sent_arrival[packet.seq] = arrival;
    end
    if (!first) resend_arrival = arrival;
    if (first) begin
      ack_at_dut_cycle.delete(int'(packet.seq));
      sent_live[packet.seq] = 1;
      packets_to_dut++;
    end
  endfunction

  function automatic void send_new(input packet_t packet);
    int flits;
    flits = int'(packet.body_count) + 1;
    packet.seq = tx_seq;
    tx_seq++;
    if (replay_buffer.size() == 0) timer_start = cycle;
    replay_buffer.push_back(packet);
    replay_flits += flits;
    if (is_request(packet.kind)) begin
      tx_credit -= flits;
    end
    if (packet.has_tag) tag_sent[packet.tag] = 1;
    send_packet(packet, 1);
  endfunction

  function automatic void send_control(input logic [3:0] kind);
    logic [127:0] flit;
    bit delivered;
    flit = '0;
    flit[3:0] = kind;
    if (kind == CTL_NACK) flit[H_SEQ_LO +: 10] = rx_expected;
    flit[H_ACK_LO +: 10] = rx_expected;
    flit[H_FREED_LO +: 10] = freed_count;
    flit = seal(flit, '0, 0);
    delivered = queue_flits(flit, '0, 0);
    carry_counts(delivered, kind == CTL_NACK);
  endfunction

  function automatic void send_training();
    logic [127:0] flit;
    longint arrival;
    bit seen_bit;
    seen_bit = peer_seen && (train_sent_in_round || link_up);
    flit = training_flit(seen_bit, my_reset_bit, my_snapshot);
    if (in_round) train_sent_in_round = 1;
    last_train_cycle = cycle;
    if (queue_flits(flit, '0, 0)) begin
      arrival = arrival_at_dut(0);
      if (first_train_arrival == NEVER) begin
        first_train_arrival = arrival;
        if (dut_hold_from == NEVER) dut_hold_from = arrival + REACTION + check_slack;
      end
      if (seen_bit && first_bitset_arrival == NEVER) begin
        first_bitset_arrival = arrival;
        dut_hold_until = arrival;
      end
    end
    if (seen_bit) bitset_sent = 1;
  endfunction

  function automatic bit replay_room(input int flits);
    return replay_flits + flits <= REPLAY_FLITS;
  endfunction

  function automatic int free_tag();
    int step;
    int candidate;
    step = 0;
    while (step < TAGS) begin
      candidate = (next_tag + step) % TAGS;
      if (!tag_busy[candidate]) return candidate;
      step++;
    end
    return -1;
  endfunction

  // Requests from the testbench become packets, reads and flushes taking a tag
  function automatic void admit_commands();
    while (commands.size() > 0 && host_queue.size() < HOST_QUEUE_DEPTH) begin
      command_t command;
      packet_t packet;
      int tag;
      command = commands[0];
      packet = new_packet(command.kind);
      case (command.kind)
        PKT_WRITE_FULL, PKT_WRITE_PARTIAL: begin
          packet.header[H_WRITE_ADDR_LO +: LINE_ADDR_W] = command.line;
          if (command.kind == PKT_WRITE_PARTIAL) packet.body[0] = {64'b0, command.mask};
          for (int flit = 0; flit < 4; flit++) begin
            packet.body[flit + int'(command.kind == PKT_WRITE_PARTIAL)] = command.data[128 * flit +: 128];
          end
        end
        PKT_EVENT: begin
          packet.header[H_EVT_VECTOR_LO +: VECTOR_W] = command.vector;
          packet.header[H_EVT_LEVEL_LO +: LEVEL_W] = command.level;
        end
        default: begin
          tag = free_tag();
          if (tag < 0) return;
          next_tag = (tag + 1) % TAGS;
          tag_busy[tag] = 1;
          tag_sent[tag] = 0;
          tag_flush[tag] = command.kind == PKT_FLUSH;
          tag_gen[tag] = tag_gen[tag] + 2'd1;
          tag_handle[tag] = command.handle;
          packet.has_tag = 1;
          packet.tag = 6'(tag);
          if (command.kind == PKT_READ) begin
            packet.header[H_READ_ADDR_LO +: LINE_ADDR_W] = command.line;
            packet.header[H_READ_TAG_LO +: TAG_W] = 6'(tag);
            packet.header[H_READ_GEN_LO +: GEN_W] = tag_gen[tag];
          end else begin
            packet.header[H_SHORT_TAG_LO +: TAG_W] = 6'(tag);
            packet.header[H_SHORT_GEN_LO +: GEN_W] = tag_gen[tag];
          end
        end
      endcase
      host_queue.push_back(packet);
      void'(commands.pop_front());
    end
  endfunction

  // What goes out at a packet boundary
  function automatic void plan_next();
    bit answer_ready;
    bit request_ready;
    int flits;
    if (bad_header_request) begin
      logic [127:0] flit;
      if (tx_idle_run < RESYNC_GAP) return;
      bad_header_request = 0;
      flit = '0;
      flit[3:0] = CTL_ACK;
      flit[H_ACK_LO +: 10] = rx_expected;
      flit = seal(flit, '0, 0);
      flit[H_CRC32_LO] = !flit[H_CRC32_LO];
      void'(queue_flits(flit, '0, 0));
      excuse();
      return;
    end
    if (!link_up) begin
      if (in_round && tx_idle_run >= RESYNC_GAP && cycle - last_train_cycle >= TRAIN_PERIOD) send_training();
      return;
    end
    if (need_train_flits && cycle >= confirm_until) need_train_flits = 0;
    if (need_train_flits && (!bitset_sent || cycle - last_train_cycle >= TRAIN_PERIOD)) begin
      if (tx_idle_run >= RESYNC_GAP && cycle - last_train_cycle >= TRAIN_PERIOD) send_training();
      return;
    end
    if (nack_pending) begin
      nack_pending = 0;
      nacks_sent++;
      send_control(CTL_NACK);
      return;
    end
    if (up_ack_pending) begin
      up_ack_pending = 0;
      send_control(CTL_ACK);
      return;
    end
    if (duplicate_request) begin
      if (tx_idle_run < RESYNC_GAP) return;
      duplicate_request = 0;
      duplicate_arrival = arrival_at_dut(0);
      duplicate_answer_pin = NEVER;
      send_packet(last_acknowledged, 0);
      return;
    end
    if (replay_active) begin
      if (replay_index >= replay_buffer.size()) begin
        replay_active = 0;
      end else begin
        if (replay_gap && tx_idle_run < RESYNC_GAP) return;
        replay_gap = 0;
        send_packet(replay_buffer[replay_index], 0);
        replay_index++;
        if (replay_index >= replay_buffer.size()) replay_active = 0;
        return;
      end
    end

    answer_ready = completion_queue.size() > 0 && heard_in_round
                   && replay_room(int'(completion_queue[0].body_count) + 1);
    flits = host_queue.size() > 0 ? int'(host_queue[0].body_count) + 1 : 0;
    request_ready = host_queue.size() > 0 && heard_in_round && tx_credit >= flits
                    && replay_room(flits);
    if (auto_ack && !answer_ready && !request_ready
        && (ack_dirty || duplicate_ack || cycle - last_carrier_cycle >= ACK_IDLE_REPEAT)) begin
      send_control(CTL_ACK);
      return;
    end
    if (answer_ready) send_new(completion_queue.pop_front());
    else if (request_ready) send_new(host_queue.pop_front());
  endfunction

  function automatic void transmit();
    tx_flit_t entry;
    if (cycle < quiet_until) begin
      tx_idle_run++;
      return;
    end
    if (tx_flits.size() == 0) plan_next();
    if (tx_flits.size() == 0) begin
      tx_idle_run++;
      return;
    end
    entry = tx_flits.pop_front();
    tx_idle_run = 0;
    if (!entry.on_wire) return;
    if (to_dut_storm) begin
      entry.data[4] = !entry.data[4];
      excuse();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int slot;
      slot = int'((cycle + one_way_delay + lane_skew[lane]) % RING);
      out_ring_data[lane][slot] = entry.data[LANE_W * lane +: LANE_W];
      out_ring_valid[lane][slot] = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle
  // ---------------------------------------------------------------------------

  // We run on the falling edge: the lanes change half a cycle away from the
  // DUT's sampling edge and its outputs are read in mid-cycle, so neither side
  // races a clock-gated flop in the RTL or in a zero-delay netlist. Each
  // falling edge stands for the rising edge before it, so a flit taken from
  // the ring here is in our input register, and a flit planned here is in our
  // output register and reaches the DUT's pins one_way_delay falling edges
  // later, in time for its input register at the next rising edge.
  always @(negedge clk) begin
    logic [127:0] flit;
    logic [127:0] lanes_out;
    logic [3:0] valid_out;
    longint pin;
    int slot;
    cycle++;

    if (reset_request) begin
      reset_request = 0;
      do_reset();
    end
    if (round_after_quiet && cycle >= quiet_until) begin
      round_after_quiet = 0;
      start_round(1, 1, 0);
    end
    if (in_round && peer_seen && cycle >= seen_until) peer_seen = 0;
    if (retrain_request && !round_after_quiet) begin
      retrain_request = 0;
      excuse();
      start_round(0, 1, 0);
    end

    sample_lanes();
    if (deskew(flit, pin)) take_flit(flit, pin);
    else receive(0, '0, 0);

    serve();
    admit_commands();
    if (link_up && replay_buffer.size() > 0 && !replay_active && cycle - timer_start >= REPLAY_TIMEOUT)
      start_replay(replay_buffer[0].seq);
    transmit();

    slot = int'(cycle % RING);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_out[LANE_W * lane +: LANE_W] = out_ring_valid[lane][slot] ? out_ring_data[lane][slot] : '0;
      valid_out[lane] = out_ring_valid[lane][slot];
      out_ring_valid[lane][slot] = 0;
    end
    to_dut_data <= lanes_out;
    to_dut_valid <= valid_out;
  end

  // ---------------------------------------------------------------------------
  // What the testbench calls
  // ---------------------------------------------------------------------------

  task automatic wait_for_room();
    while (commands.size() >= HOST_QUEUE_DEPTH) @(posedge clk);
  endtask

  task automatic send_write(input logic [47:0] addr, input logic [511:0] data, input logic [63:0] mask);
    command_t command;
    wait_for_room();
    command = '0;
    command.kind = &mask ? PKT_WRITE_FULL : PKT_WRITE_PARTIAL;
    command.line = addr[47:6];
    command.data = data;
    command.mask = mask;
    commands.push_back(command);
  endtask

  task automatic send_read_nb(input logic [47:0] addr, output int handle);
    command_t command;
    wait_for_room();
    handle = next_handle;
    next_handle++;
    result_done[handle] = 0;
    command = '0;
    command.kind = PKT_READ;
    command.line = addr[47:6];
    command.handle = handle;
    commands.push_back(command);
  endtask

  task automatic wait_read(input int handle, output logic [511:0] data, output logic [1:0] status);
    while (!result_done[handle]) @(posedge clk);
    data = result_data[handle];
    status = result_status[handle];
    result_done.delete(handle);
    result_data.delete(handle);
    result_status.delete(handle);
  endtask

  task automatic send_read(input logic [47:0] addr, output logic [511:0] data, output logic [1:0] status);
    int handle;
    send_read_nb(addr, handle);
    wait_read(handle, data, status);
  endtask

  task automatic send_event(input logic [5:0] vector, input logic [2:0] level);
    command_t command;
    wait_for_room();
    command = '0;
    command.kind = PKT_EVENT;
    command.vector = vector;
    command.level = level;
    commands.push_back(command);
  endtask

  task automatic send_flush_nb(output int handle);
    command_t command;
    wait_for_room();
    handle = next_handle;
    next_handle++;
    result_done[handle] = 0;
    command = '0;
    command.kind = PKT_FLUSH;
    command.handle = handle;
    commands.push_back(command);
  endtask

  task automatic send_flush(output logic [1:0] status);
    logic [511:0] unused;
    int handle;
    send_flush_nb(handle);
    wait_read(handle, unused, status);
  endtask

  task automatic corrupt_next_to_dut(input int kind, input int bit_index);
    to_corrupt_kind = kind;
    to_corrupt_bit = bit_index;
  endtask

  task automatic corrupt_next_from_dut(input int kind, input int bit_index);
    from_corrupt_kind = kind;
    from_corrupt_bit = bit_index;
  endtask

  task automatic drop_next_to_dut(input int kind);
    to_drop_kind = kind;
  endtask

  task automatic drop_next_from_dut(input int kind);
    from_drop_kind = kind;
  endtask

  task automatic reset_peer();
    reset_request = 1;
    while (reset_request) @(posedge clk);
  endtask

  task automatic send_bad_header();
    bad_header_request = 1;
    while (bad_header_request) @(posedge clk);
  endtask

  // A well-formed nack with our expected sequence, outside any error
  task automatic send_plain_nack();
    nack_pending = 1;
    while (nack_pending) @(posedge clk);
  endtask

  task automatic send_duplicate();
    duplicate_request = have_acknowledged;
    while (duplicate_request) @(posedge clk);
  endtask

  task automatic retrain_peer();
    retrain_request = 1;
    while (retrain_request) @(posedge clk);
  endtask

  // A packet has started on the lanes and has flits still to send
  function automatic bit mid_packet();
    return tx_flits.size() > 0 && !tx_flits[0].header;
  endfunction

  function automatic bit is_up();
    return link_up;
  endfunction

  task automatic wait_up();
    while (!link_up) @(posedge clk);
  endtask

  function automatic bit mem_has(input logic [41:0] line);
    return mem.exists(line);
  endfunction

  function automatic logic [511:0] mem_read(input logic [41:0] line);
    if (mem.exists(line)) return mem[line];
    return '0;
  endfunction

  task automatic mem_write(input logic [41:0] line, input logic [511:0] data);
    mem[line] = data;
  endtask

  task automatic mark_bad_line(input logic [41:0] line);
    bad_lines[line] = 1;
  endtask

endmodule
