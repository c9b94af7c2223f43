-- Link protocol of icb: packets, acks, nacks, replay, credits and training
--
-- Side 0 issues requests (writes, reads, events) and side 1 answers reads with
-- completions, so both transmitters run the sequenced, replayed protocol. Every
-- message can be lost or corrupted, and either side can be reset or retrain at
-- any time.

const
  SEQ_MOD: 4;
  GID_MOD: 8;
  FREED_MOD: 4;
  RX_FLITS: 2;
  REPLAY_FLITS: 2;
  REPLAY_SLOTS: 2;
  CHANNEL_SLOTS: 2;

  -- Idle ack periods (256 cycles) in one replay timeout. The real ratio is 4;
  -- 2 is the smallest that still lets a repeated ack arrive before expiry.
  TIMER_LIMIT: 2;
  STALL_LIMIT: 4;

  -- Environment of a run: the full combination exceeds the time budget, so
  -- the Makefile checks faults without resets and resets without corruption
  RESETS: true;
  RESET_REQUESTER: true;
  RESET_RESPONDER: true;
  RETRAINS: true;
  CORRUPTION: true;
  WRITES: true;
  READS: true;
  EVENTS: true;

  -- Fixes that can be taken out to reproduce the failures they cure
  FIX_TIMER: true;
  FIX_SNAPSHOT: true;
  FIX_SENDER_RESET: true;
  FIX_STALE_READS: true;

  -- Rules on time in the training handshake; false is the handshake without
  -- them. Each rule can be taken out alone, and each side can be made to
  -- ignore all four.
  TRAINING_AMENDMENT: true;
  RULE_HOLDOFF: true;
  RULE_CONFIRM_WINDOW: true;
  RULE_SEEN_TIMEOUT: true;
  RULE_HEARD_FIRST: true;

  -- A side that is up and still confirming ignores training flits with the
  -- peer-seen bit clear as well, since they left before the peer took its
  -- answer
  CONFIRMING_IGNORES_CLEAR: true;
  RULES_REQUESTER: true;
  RULES_RESPONDER: true;

  -- Contract decisions that can be reverted. In a plain round the freed
  -- counts carry on unless one of these zeroes them at the start of the round
  -- and rebuilds the credit at going up: from the snapshot alone, or from the
  -- snapshot less the unacknowledged request flits that the peer's first ack
  -- of the round shows it had not committed.
  REBASE_ON_RETRAIN: false;
  REBUILD_FROM_FIRST_ACK: false;

  REQUESTER: 0;
  RESPONDER: 1;

type
  side_id: 0..1;
  seq_t: 0..SEQ_MOD-1;
  gid_t: 0..GID_MOD-1;
  freed_t: 0..FREED_MOD-1;
  flits_t: 0..RX_FLITS;
  credit_t: -REPLAY_FLITS..FREED_MOD;
  slot_t: 0..REPLAY_SLOTS-1;
  count_t: 0..REPLAY_SLOTS;
  rx_slot_t: 0..RX_FLITS-1;
  rx_count_t: 0..RX_FLITS;
  channel_slot_t: 0..CHANNEL_SLOTS-1;
  channel_count_t: 0..CHANNEL_SLOTS;

  kind_t: enum { WRITE, READ, EVENT, COMPLETION, ACK, NACK, TRAIN, GARBLED };

  message_t: record
    kind: kind_t;
    gap: boolean;
    seq: seq_t;
    ack: seq_t;
    freed: freed_t;
    bad_data: boolean;
    peer_seen: boolean;
    sender_reset: boolean;
    snapshot: flits_t;
    gid: gid_t;
    stale: boolean;
    orphan: boolean;
  end;

  channel_t: record
    slot: array [channel_slot_t] of message_t;
    count: channel_count_t;
  end;

  -- gid identifies the packet to the checker, delivered records that the
  -- receiver committed a copy, stale marks a read of an earlier incarnation
  replay_entry_t: record
    kind: kind_t;
    gid: gid_t;
    delivered: boolean;
    stale: boolean;
  end;

  side_t: record
    up: boolean;
    confirming: boolean;
    peer_seen: boolean;
    own_reset: boolean;
    reset_round: boolean;
    snapshot: flits_t;
    holdoff: boolean;
    heard: boolean;
    trained: boolean;
    armed: boolean;
    bound_open: boolean;
    realign: boolean;
    debt: 0..REPLAY_FLITS;
    first_ack: boolean;

    replay: array [slot_t] of replay_entry_t;
    count: count_t;
    sent: count_t;
    base: seq_t;
    gap_due: boolean;
    timer: 0..TIMER_LIMIT;
    peer_snapshot: flits_t;
    peer_freed: freed_t;
    used: freed_t;
    ack_due: boolean;
    nack_due: boolean;
    next_gid: gid_t;

    expected: seq_t;
    in_error: boolean;
    drop_to_gap: boolean;
    freed: freed_t;

    -- checker only. reset_seen: a core reset happened and this side has
    -- neither dropped its packets for it nor heard from the peer since.
    -- stall counts idle periods without a fault, reset, retrain or an
    -- acknowledge advancing while packets are unacknowledged.
    reset_seen: boolean;
    stall: 0..STALL_LIMIT;
  end;

  read_state_t: enum { NO_READ, READ_SENT };

  requester_t: record
    read: read_state_t;
  end;

  rx_entry_t: record
    kind: kind_t;
    marked: boolean;
    stale: boolean;
  end;

  responder_t: record
    buffer: array [rx_slot_t] of rx_entry_t;
    held: rx_count_t;
    master_valid: boolean;
    master_marked: boolean;
    master_stale: boolean;
    completion_valid: boolean;
    completion_stale: boolean;
  end;

var
  side: array [side_id] of side_t;
  channel: array [side_id] of channel_t;
  requester: requester_t;
  responder: responder_t;


-- Sizes and modular counts

function flits(kind: kind_t): flits_t;
begin
  if kind = WRITE | kind = COMPLETION then
    return 2;
  end;
  return 1;
end;

function credited(kind: kind_t): boolean;
begin
  return kind = WRITE | kind = READ | kind = EVENT;
end;

function seq_add(a: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function freed_add(a: freed_t; n: 0..FREED_MOD): freed_t;
begin
  return (a + n) % FREED_MOD;
end;

-- The rebuild of a plain round charges the unacknowledged request flits as a
-- debt outside the modular count, because the credit can then be negative.
function available(s: side_id): credit_t;
begin
  return (side[s].peer_snapshot + side[s].peer_freed + FREED_MOD - side[s].used) % FREED_MOD
         - side[s].debt;
end;

function replay_flits(s: side_id): 0..REPLAY_FLITS * 2;
var total: 0..REPLAY_FLITS * 2;
begin
  total := 0;
  for i: slot_t do
    if i < side[s].count then
      total := total + flits(side[s].replay[i].kind);
    end;
  end;
  return total;
end;

function replay_request_flits(s: side_id; n: count_t): 0..REPLAY_FLITS * 2;
var total: 0..REPLAY_FLITS * 2;
begin
  total := 0;
  for i: slot_t do
    if i < side[s].count & i < n then
      if credited(side[s].replay[i].kind) then
        total := total + flits(side[s].replay[i].kind);
      end;
    end;
  end;
  return total;
end;

function held_flits(): 0..RX_FLITS * 2;
var total: 0..RX_FLITS * 2;
begin
  total := 0;
  for i: rx_slot_t do
    if i < responder.held then
      total := total + flits(responder.buffer[i].kind);
    end;
  end;
  return total;
end;

function free_flits(s: side_id): flits_t;
begin
  if s = RESPONDER then
    return RX_FLITS - held_flits();
  end;
  return RX_FLITS;
end;

function peer(s: side_id): side_id;
begin
  return 1 - s;
end;

-- With the rebuild, a side that has gone up sends its ack before any other
-- flit and takes no packet before that ack has left
function ack_first(s: side_id): boolean;
begin
  return REBUILD_FROM_FIRST_ACK & side[s].up & side[s].first_ack;
end;

function is_packet(kind: kind_t): boolean;
begin
  return kind = WRITE | kind = READ | kind = EVENT | kind = COMPLETION;
end;

function follows(s: side_id; enabled: boolean): boolean;
begin
  return TRAINING_AMENDMENT & enabled
         & (s = REQUESTER -> RULES_REQUESTER) & (s = RESPONDER -> RULES_RESPONDER);
end;


-- Channel

function room(s: side_id; n: channel_count_t): boolean;
begin
  return channel[s].count + n <= CHANNEL_SLOTS;
end;

procedure push(s: side_id; m: message_t);
begin
  assert channel[s].count < CHANNEL_SLOTS "channel overflow";
  channel[s].slot[channel[s].count] := m;
  channel[s].count := channel[s].count + 1;
end;

procedure pop(s: side_id);
begin
  for i: channel_slot_t do
    if i + 1 < channel[s].count then
      channel[s].slot[i] := channel[s].slot[i + 1];
    end;
  end;
  channel[s].count := channel[s].count - 1;
  undefine channel[s].slot[channel[s].count];
end;

function training_in_flight(s: side_id; m: message_t): boolean;
begin
  for i: channel_slot_t do
    if i < channel[s].count then
      if channel[s].slot[i].kind = TRAIN
         & channel[s].slot[i].peer_seen = m.peer_seen
         & channel[s].slot[i].sender_reset = m.sender_reset
         & channel[s].slot[i].snapshot = m.snapshot then
        return true;
      end;
    end;
  end;
  return false;
end;


-- Message builders

procedure header(s: side_id; var m: message_t);
begin
  m.orphan := false;
  m.ack := side[s].expected;
  m.freed := side[s].freed;
  m.gap := side[s].gap_due;
  side[s].gap_due := false;
  side[s].ack_due := false;
  if REBUILD_FROM_FIRST_ACK then
    side[s].first_ack := false;
  end;
end;

function packet_message(s: side_id; i: slot_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := side[s].replay[i].kind;
  m.seq := seq_add(side[s].base, i);
  m.gid := side[s].replay[i].gid;
  if m.kind = WRITE | m.kind = COMPLETION then
    m.bad_data := false;
  end;
  if m.kind = READ | m.kind = COMPLETION then
    m.stale := side[s].replay[i].stale;
  end;
  return m;
end;

function training_message(s: side_id): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := TRAIN;
  m.gap := true;
  m.orphan := false;
  m.peer_seen := side[s].peer_seen;
  m.sender_reset := side[s].own_reset;
  if FIX_SNAPSHOT then
    m.snapshot := side[s].snapshot;
  else
    m.snapshot := free_flits(s);
  end;
  return m;
end;


-- Checker marks

-- Every read and completion that exists now belongs to an incarnation of the
-- requester that has ended, so none of them may ever complete a later read.
procedure mark_reads_stale();
begin
  for s: side_id do
    for i: slot_t do
      if i < side[s].count then
        if side[s].replay[i].kind = READ | side[s].replay[i].kind = COMPLETION then
          side[s].replay[i].stale := true;
        end;
      end;
    end;
    for i: channel_slot_t do
      if i < channel[s].count then
        if channel[s].slot[i].kind = READ | channel[s].slot[i].kind = COMPLETION then
          channel[s].slot[i].stale := true;
        end;
      end;
    end;
  end;
  for i: rx_slot_t do
    if i < responder.held then
      if responder.buffer[i].kind = READ then
        responder.buffer[i].stale := true;
      end;
    end;
  end;
  if responder.master_valid then
    responder.master_stale := true;
  end;
  if responder.completion_valid then
    responder.completion_stale := true;
  end;
end;


-- Transmitter

procedure restart_timer(s: side_id);
begin
  side[s].timer := 0;
end;

function timer_expired(s: side_id): boolean;
begin
  return side[s].up & side[s].count > 0 & side[s].timer = TIMER_LIMIT;
end;

procedure start_replay(s: side_id);
begin
  side[s].sent := 0;
  side[s].gap_due := true;
  restart_timer(s);
end;

procedure clear_replay(s: side_id);
begin
  for i: slot_t do
    undefine side[s].replay[i];
  end;
  side[s].count := 0;
  side[s].sent := 0;
  side[s].base := 0;
  side[s].gap_due := false;
  side[s].timer := 0;
  side[s].stall := 0;
end;

procedure release(s: side_id; n: count_t);
begin
  for i: slot_t do
    if i + n < side[s].count then
      side[s].replay[i] := side[s].replay[i + n];
    end;
  end;
  for i: slot_t do
    if i >= side[s].count - n then
      undefine side[s].replay[i];
    end;
  end;
  side[s].count := side[s].count - n;
  if side[s].count = 0 then
    side[s].timer := 0;
    side[s].stall := 0;
  end;
  if side[s].sent >= n then
    side[s].sent := side[s].sent - n;
  else
    side[s].sent := 0;
  end;
  side[s].base := seq_add(side[s].base, n);
end;

-- Cumulative acknowledge and freed count from a good header, ack or nack
procedure take_ack(s: side_id; ack: seq_t; freed: freed_t);
var n: seq_t;
var returned: 0..REPLAY_FLITS * 2;
begin
  n := seq_distance(ack, side[s].base);
  if n > side[s].count then
    error "acknowledge outside the unacknowledged packets";
  end;
  if side[s].realign then
    returned := replay_request_flits(s, n);
    if returned <= side[s].debt then
      side[s].debt := side[s].debt - returned;
    else
      side[s].used := (side[s].used + FREED_MOD - (returned - side[s].debt)) % FREED_MOD;
      side[s].debt := 0;
    end;
    side[s].realign := false;
    side[s].bound_open := false;
  end;
  if n > 0 then
    release(s, n);
    restart_timer(s);
    side[s].stall := 0;
  elsif !FIX_TIMER then
    restart_timer(s);
  end;
  side[s].peer_freed := freed;
  if available(s) > RX_FLITS then
    error "credits above the receive buffer";
  end;
end;


-- Receiver

-- While a side trains in a plain round it takes acks that belong to the round
-- for its replay buffer alone. The first closes the bound of the rebuild.
procedure take_training_ack(s: side_id; ack: seq_t);
var n: seq_t;
begin
  n := seq_distance(ack, side[s].base);
  if n > side[s].count then
    error "acknowledge outside the unacknowledged packets";
  end;
  side[s].bound_open := false;
  if n > 0 then
    release(s, n);
    restart_timer(s);
  end;
end;

procedure heard_from_peer(s: side_id; m: message_t);
begin
  side[s].heard := true;
  if side[s].confirming then
    side[s].confirming := false;
    side[s].trained := false;
    if !m.orphan then
      side[s].reset_seen := false;
    end;
  end;
end;

procedure crc_error(s: side_id);
begin
  if !side[s].in_error then
    side[s].in_error := true;
    side[s].nack_due := true;
  end;
end;

-- The checker looks the packet up in its sender's replay buffer: it must still
-- be held there, not yet committed, and every packet before it committed.
procedure check_commit(s: side_id; m: message_t);
var found: boolean;
begin
  if m.orphan then
    return;
  end;
  found := false;
  for i: slot_t do
    if i < side[s].count then
      if side[s].replay[i].gid = m.gid & !found then
        found := true;
        assert !side[s].replay[i].delivered "packet committed twice";
        side[s].replay[i].delivered := true;
      elsif !found then
        assert side[s].replay[i].delivered "packet committed out of order";
      end;
    end;
  end;
  assert found "packet committed after its sender dropped it";
end;

procedure commit_request(m: message_t);
begin
  if held_flits() + flits(m.kind) > RX_FLITS then
    error "receive buffer overflow";
  end;
  undefine responder.buffer[responder.held];
  responder.buffer[responder.held].kind := m.kind;
  if m.kind = READ then
    responder.buffer[responder.held].marked := false;
    responder.buffer[responder.held].stale := m.stale;
  end;
  responder.held := responder.held + 1;
end;

-- A completion whose tag is not outstanding is dropped and counted
procedure commit_completion(m: message_t);
begin
  if requester.read = READ_SENT then
    assert !m.stale "completion of a read issued before the requester restarted";
    requester.read := NO_READ;
  end;
end;

procedure take_packet(r: side_id; m: message_t);
var distance: seq_t;
begin
  if m.kind = WRITE | m.kind = COMPLETION then
    if m.bad_data then
      crc_error(r);
      return;
    end;
  end;
  heard_from_peer(r, m);
  take_ack(r, m.ack, m.freed);
  distance := seq_distance(m.seq, side[r].expected);
  if distance = 0 then
    check_commit(peer(r), m);
    if r = RESPONDER then
      if m.kind = COMPLETION then
        error "request side received a completion";
      end;
      commit_request(m);
    else
      if m.kind != COMPLETION then
        error "completion side received a request";
      end;
      commit_completion(m);
    end;
    side[r].expected := seq_add(side[r].expected, 1);
    side[r].in_error := false;
    side[r].ack_due := true;
  elsif distance < SEQ_MOD / 2 then
    crc_error(r);
  else
    side[r].ack_due := true;
  end;
end;


-- Rounds

-- Sequence numbers, replay and credits restart. The side that was not reset
-- fails its sent read, drops its unacknowledged packets and queued completions,
-- and marks the reads it has taken so that they are never answered.
procedure enter_reset_round(s: side_id);
begin
  side[s].reset_round := true;
  side[s].snapshot := free_flits(s);
  if FIX_SNAPSHOT then
    side[s].freed := 0;
  end;
  for i: slot_t do
    if i < side[s].count then
      if !side[s].replay[i].delivered then
        assert side[s].reset_seen "packet dropped by a round that no reset caused";
      end;
    end;
  end;
  side[s].reset_seen := false;
  clear_replay(s);
  side[s].expected := 0;
  side[s].in_error := false;
  side[s].ack_due := false;
  side[s].nack_due := false;
  if s = REQUESTER then
    if requester.read = READ_SENT then
      requester.read := NO_READ;
      mark_reads_stale();
    end;
  else
    for i: rx_slot_t do
      if i < responder.held then
        if responder.buffer[i].kind = READ & FIX_STALE_READS then
          responder.buffer[i].marked := true;
        end;
      end;
    end;
    if responder.master_valid & FIX_STALE_READS then
      responder.master_marked := true;
    end;
    responder.completion_valid := false;
    undefine responder.completion_stale;
  end;
end;

procedure start_round(s: side_id);
begin
  side[s].trained := false;
  side[s].holdoff := false;
  side[s].up := false;
  side[s].confirming := false;
  side[s].peer_seen := false;
  side[s].own_reset := false;
  side[s].reset_round := false;
  side[s].in_error := false;
  side[s].drop_to_gap := false;
  side[s].ack_due := false;
  side[s].nack_due := false;
  side[s].gap_due := false;
  if REBASE_ON_RETRAIN | REBUILD_FROM_FIRST_ACK then
    side[s].snapshot := free_flits(s);
    side[s].freed := 0;
  end;
  if REBUILD_FROM_FIRST_ACK then
    side[s].armed := false;
    side[s].bound_open := true;
    side[s].realign := false;
  end;
  if !FIX_SENDER_RESET then
    enter_reset_round(s);
  end;
end;

procedure go_up(s: side_id; snapshot: flits_t);
begin
  side[s].trained := false;
  side[s].up := true;
  side[s].heard := false;
  side[s].confirming := true;
  side[s].ack_due := true;
  side[s].in_error := false;
  side[s].drop_to_gap := false;
  if side[s].reset_round then
    side[s].peer_snapshot := snapshot;
    side[s].peer_freed := 0;
    side[s].used := 0;
    side[s].debt := 0;
    if !FIX_SNAPSHOT then
      side[s].freed := 0;
    end;
  else
    if REBASE_ON_RETRAIN then
      side[s].peer_snapshot := snapshot;
      side[s].peer_freed := 0;
      side[s].used := 0;
    elsif REBUILD_FROM_FIRST_ACK then
      side[s].peer_snapshot := snapshot;
      side[s].peer_freed := 0;
      side[s].used := 0;
      side[s].debt := replay_request_flits(s, REPLAY_SLOTS);
      side[s].realign := side[s].bound_open;
    end;
    if side[s].count > 0 then
      start_replay(s);
    end;
  end;
  if REBUILD_FROM_FIRST_ACK then
    side[s].armed := false;
    side[s].bound_open := false;
    side[s].first_ack := true;
  end;
end;

-- A side that started the round itself ignores training flits until the
-- hold-off ends, so that no flit the peer sent for an earlier round is taken.
procedure take_training(r: side_id; m: message_t);
begin
  if side[r].holdoff then
    return;
  end;
  if side[r].up then
    if m.peer_seen then
      return;
    end;
    if side[r].confirming & follows(r, CONFIRMING_IGNORES_CLEAR) then
      return;
    end;
    start_round(r);
  end;
  if REBUILD_FROM_FIRST_ACK then
    side[r].armed := true;
  end;
  if !side[r].peer_seen then
    side[r].trained := false;
  end;
  side[r].peer_seen := true;
  if m.sender_reset & !side[r].reset_round then
    enter_reset_round(r);
  end;
  if m.peer_seen then
    go_up(r, m.snapshot);
  end;
end;

procedure receive(r: side_id; m: message_t);
begin
  if m.gap then
    side[r].drop_to_gap := false;
  end;

  if !side[r].up then
    if m.kind = TRAIN then
      take_training(r, m);
    elsif REBUILD_FROM_FIRST_ACK & side[r].armed & !side[r].reset_round & !side[r].drop_to_gap then
      if m.kind = ACK then
        take_training_ack(r, m.ack);
      elsif m.kind = NACK then
        take_training_ack(r, m.seq);
      end;
    end;
    return;
  end;

  if side[r].drop_to_gap then
    return;
  end;

  switch m.kind
  case GARBLED:
    crc_error(r);
    side[r].drop_to_gap := true;
  case TRAIN:
    take_training(r, m);
  case ACK:
    heard_from_peer(r, m);
    take_ack(r, m.ack, m.freed);
  case NACK:
    heard_from_peer(r, m);
    take_ack(r, m.seq, m.freed);
    if side[r].count > 0 then
      start_replay(r);
    end;
  else
    take_packet(r, m);
  end;
end;


-- Core reset

procedure core_reset(s: side_id);
var pending: boolean;
begin
  pending := side[s].reset_seen;
  undefine side[s];
  side[s].reset_seen := pending;
  side[s].stall := 0;
  side[s].up := false;
  side[s].confirming := false;
  side[s].peer_seen := false;
  side[s].own_reset := true;
  side[s].reset_round := true;
  side[s].snapshot := RX_FLITS;
  side[s].holdoff := follows(s, RULE_HOLDOFF);
  side[s].trained := false;
  side[s].armed := false;
  side[s].bound_open := false;
  side[s].realign := false;
  side[s].debt := 0;
  side[s].first_ack := false;
  clear_replay(s);
  side[s].ack_due := false;
  side[s].nack_due := false;
  side[s].next_gid := 0;
  side[s].expected := 0;
  side[s].in_error := false;
  side[s].drop_to_gap := false;
  side[s].freed := 0;
  side[s].reset_seen := true;
  side[peer(s)].reset_seen := true;
  for i: channel_slot_t do
    if i < channel[s].count then
      channel[s].slot[i].orphan := true;
    end;
  end;
  if s = REQUESTER then
    requester.read := NO_READ;
    mark_reads_stale();
  else
    undefine responder;
    responder.held := 0;
    responder.master_valid := false;
    responder.completion_valid := false;
  end;
end;


startstate
begin
  for s: side_id do
    undefine channel[s];
    channel[s].count := 0;
  end;
  requester.read := NO_READ;
  for s: side_id do
    undefine side[s];
    side[s].reset_seen := true;
    side[s].stall := 0;
  end;
  core_reset(RESPONDER);
  core_reset(REQUESTER);
end;


-- Environment

ruleset s: side_id do
  rule "core reset"
    RESETS
    & (s = REQUESTER -> RESET_REQUESTER) & (s = RESPONDER -> RESET_RESPONDER)
  ==>
  begin
    core_reset(s);
    side[0].stall := 0;
    side[1].stall := 0;
  end;

  rule "retrain"
    RETRAINS & side[s].up
  ==>
  begin
    start_round(s);
    side[s].holdoff := follows(s, RULE_HOLDOFF);
    side[0].stall := 0;
    side[1].stall := 0;
  end;
end;


-- Loss and corruption are decided when a message reaches the receiver, which
-- is the same as deciding them anywhere on the way.
ruleset s: side_id; fault: 0..3 do
  rule "deliver"
    channel[s].count > 0
    & (fault < 2 | CORRUPTION)
    & (fault != 3 | channel[s].slot[0].kind = WRITE | channel[s].slot[0].kind = COMPLETION)
    & !(is_packet(channel[s].slot[0].kind) & ack_first(peer(s)))
  ==>
  var m: message_t;
  begin
    m := channel[s].slot[0];
    pop(s);
    if fault > 0 then
      side[0].stall := 0;
      side[1].stall := 0;
    end;
    if fault = 1 then
      return;
    end;
    if fault = 2 then
      undefine m.seq;
      undefine m.ack;
      undefine m.freed;
      undefine m.bad_data;
      undefine m.peer_seen;
      undefine m.sender_reset;
      undefine m.snapshot;
      undefine m.gid;
      undefine m.stale;
      undefine m.orphan;
      m.kind := GARBLED;
    end;
    if fault = 3 then
      m.bad_data := true;
    end;
    receive(peer(s), m);
  end;
end;


-- Transmitters

ruleset s: side_id do
  rule "send training flit"
    (!side[s].up | side[s].confirming)
    & !ack_first(s)
    & room(s, 1)
    & !training_in_flight(s, training_message(s))
  ==>
  begin
    push(s, training_message(s));
    side[s].trained := true;
  end;

  rule "send replayed packet"
    side[s].up & side[s].sent < side[s].count & room(s, 1) & !ack_first(s)
  ==>
  var m: message_t;
  begin
    m := packet_message(s, side[s].sent);
    header(s, m);
    push(s, m);
    side[s].sent := side[s].sent + 1;
  end;

  rule "send ack flit"
    side[s].up & side[s].ack_due & room(s, 1)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := ACK;
    header(s, m);
    push(s, m);
  end;

  rule "send nack flit"
    side[s].up & side[s].nack_due & room(s, 1) & !ack_first(s)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := NACK;
    m.seq := side[s].expected;
    header(s, m);
    undefine m.ack;
    push(s, m);
    side[s].nack_due := false;
  end;

  rule "replay timer expires"
    timer_expired(s)
  ==>
  begin
    start_replay(s);
  end;
end;

-- A new packet goes out only when nothing is waiting to be replayed
procedure send_new(s: side_id; kind: kind_t; stale: boolean);
var m: message_t;
begin
  if side[s].count = 0 then
    restart_timer(s);
  end;
  undefine side[s].replay[side[s].count];
  side[s].replay[side[s].count].kind := kind;
  side[s].replay[side[s].count].gid := side[s].next_gid;
  side[s].replay[side[s].count].delivered := false;
  if kind = READ | kind = COMPLETION then
    side[s].replay[side[s].count].stale := stale;
  end;
  side[s].next_gid := (side[s].next_gid + 1) % GID_MOD;
  side[s].count := side[s].count + 1;
  m := packet_message(s, side[s].count - 1);
  header(s, m);
  push(s, m);
  side[s].sent := side[s].count;
end;

function can_send_new(s: side_id; kind: kind_t): boolean;
begin
  return side[s].up & side[s].sent = side[s].count & room(s, 1) & !ack_first(s)
         & (side[s].heard | !follows(s, RULE_HEARD_FIRST))
         & side[s].count < REPLAY_SLOTS
         & replay_flits(s) + flits(kind) <= REPLAY_FLITS;
end;

-- The request queue head is taken as it is sent. A credit that leaks shows in
-- the invariant on idle credits rather than as a head that waits forever.
ruleset kind: kind_t do
  rule "send request"
    ((kind = WRITE & WRITES) | (kind = EVENT & EVENTS) | (kind = READ & READS & requester.read = NO_READ))
    & can_send_new(REQUESTER, kind)
    & available(REQUESTER) >= flits(kind)
  ==>
  begin
    side[REQUESTER].used := freed_add(side[REQUESTER].used, flits(kind));
    send_new(REQUESTER, kind, false);
    if kind = READ then
      requester.read := READ_SENT;
    end;
  end;
end;

rule "send completion"
  responder.completion_valid & can_send_new(RESPONDER, COMPLETION)
==>
begin
  send_new(RESPONDER, COMPLETION, responder.completion_stale);
  responder.completion_valid := false;
  undefine responder.completion_stale;
end;


-- Responder: receive buffer to the AXI master and back as a completion

rule "receive buffer drains"
  responder.held > 0
  & (responder.buffer[0].kind != READ | !responder.master_valid)
==>
var head: rx_entry_t;
begin
  head := responder.buffer[0];
  for i: rx_slot_t do
    if i + 1 < responder.held then
      responder.buffer[i] := responder.buffer[i + 1];
    end;
  end;
  responder.held := responder.held - 1;
  undefine responder.buffer[responder.held];
  side[RESPONDER].freed := freed_add(side[RESPONDER].freed, flits(head.kind));
  if side[RESPONDER].up then
    side[RESPONDER].ack_due := true;
  end;
  if head.kind = READ then
    responder.master_valid := true;
    responder.master_marked := head.marked;
    responder.master_stale := head.stale;
  end;
end;

rule "read returns"
  responder.master_valid & !responder.completion_valid
==>
begin
  if !responder.master_marked then
    responder.completion_valid := true;
    responder.completion_stale := responder.master_stale;
  end;
  responder.master_valid := false;
  undefine responder.master_marked;
  undefine responder.master_stale;
end;


-- Time: one step is an idle ack period. It passes only when both channels are
-- empty and no ack or nack is waiting, because the lane round trip and the
-- four-cycle ack are far shorter than 256 cycles.

function idle_side(s: side_id): boolean;
begin
  if side[s].sent < side[s].count then
    return false;
  end;
  if s = RESPONDER & responder.completion_valid then
    return false;
  end;
  return true;
end;

rule "idle period"
  channel[0].count = 0 & channel[1].count = 0
  & side[0].sent = side[0].count & side[1].sent = side[1].count
  & !timer_expired(0) & !timer_expired(1)
  & !side[0].ack_due & !side[1].ack_due
  & !side[0].nack_due & !side[1].nack_due
  & forall s: side_id do (side[s].up & !side[s].confirming) | side[s].trained end
==>
var m: message_t;
begin
  for s: side_id do
    side[s].holdoff := false;
    side[s].trained := false;
    if side[s].up then
      if follows(s, RULE_CONFIRM_WINDOW) then
        side[s].confirming := false;
      end;
    elsif side[s].peer_seen & follows(s, RULE_SEEN_TIMEOUT) then
      side[s].peer_seen := false;
    end;
    if side[s].up then
      if side[s].count > 0 & side[s].timer < TIMER_LIMIT then
        side[s].timer := side[s].timer + 1;
      end;
      if side[s].count > 0 then
        assert side[s].stall < STALL_LIMIT "no progress after a fault-free replay timeout";
        side[s].stall := side[s].stall + 1;
      end;
      if idle_side(s) then
        undefine m;
        m.kind := ACK;
        side[s].gap_due := true;
        header(s, m);
        push(s, m);
      end;
    end;
  end;
end;


-- Properties

invariant "credits within the receive buffer"
  forall s: side_id do
    side[s].up -> available(s) <= RX_FLITS
  end;

invariant "replay within its buffer"
  forall s: side_id do
    replay_flits(s) <= REPLAY_FLITS
  end;

-- Once the requester has every freed count and nothing is held or in flight,
-- its credits must equal the whole receive buffer.
invariant "no credit lost"
  (side[REQUESTER].up & side[RESPONDER].up
   & side[REQUESTER].count = 0 & responder.held = 0
   & channel[REQUESTER].count = 0
   & side[REQUESTER].peer_freed = side[RESPONDER].freed)
  -> available(REQUESTER) = RX_FLITS;
