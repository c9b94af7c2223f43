-- Outbound pipeline of icb, cycle by cycle: combiner lookup and allocation,
-- drains, the request queue and the remote memory behind the link
--
-- A request is accepted into stage 1, which compares its line address with
-- the tags and with the allocation stage 2 makes in the same cycle. Stage 2
-- merges, allocates or drains with that registered hit. Drained lines, reads
-- and events enter one queue in order, and the queue head leaves on a cycle
-- with credit. The link is in order, so the head is applied to the remote
-- memory as it leaves.
--
-- Every data bit is held relative to the image that the writes accepted so
-- far give, true meaning "differs from it". Each write inverts the bytes it
-- writes, so accepting one flips those bytes wherever they are held, and the
-- image itself needs no state.

const
  LINES: 2;
  ADDRS: 2;
  BYTES: 2;
  QUEUE: 3;

  -- Taking it out reproduces the design review's R3
  INFLIGHT_BYPASS: true;

  -- The data and order checks alone also catch R3, later in the trace
  CHECK_OWNERSHIP: true;

type
  line_t: 0..LINES-1;
  addr_t: 0..ADDRS-1;
  byte_t: 0..BYTES-1;
  queue_slot_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  bytes_t: array [byte_t] of boolean;
  memory_t: array [addr_t] of bytes_t;

  kind_t: enum { WRITE, READ, EVENT };
  queue_kind_t: enum { LINE_DRAIN, QUEUED_READ, QUEUED_EVENT };

  entry_t: record
    valid: boolean;
    draining: boolean;
    addr: addr_t;
    written: bytes_t;
    data: bytes_t;
  end;

  -- expected is the remote memory the request must see when it leaves: the
  -- line for a read, all of it for an event (checker only)
  request_t: record
    valid: boolean;
    kind: kind_t;
    addr: addr_t;
    mask: bytes_t;
    values: bytes_t;
    hit: boolean;
    line: line_t;
    expected: memory_t;
  end;

  queue_entry_t: record
    kind: queue_kind_t;
    line: line_t;
    addr: addr_t;
    expected: memory_t;
  end;

var
  entry: array [line_t] of entry_t;
  stage1: request_t;
  stage2: request_t;
  queue: array [queue_slot_t] of queue_entry_t;
  queued: queue_count_t;
  remote: memory_t;


-- Table helpers

function live(e: entry_t): boolean;
begin
  return e.valid & !e.draining;
end;

function full(e: entry_t): boolean;
begin
  return forall b: byte_t do e.written[b] end;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;


-- Queue

procedure push(var q: array [queue_slot_t] of queue_entry_t; var n: queue_count_t; e: queue_entry_t);
begin
  assert n < QUEUE "request queue overflow";
  q[n] := e;
  n := n + 1;
end;

procedure push_drain(var q: array [queue_slot_t] of queue_entry_t; var n: queue_count_t;
                     var table: array [line_t] of entry_t; l: line_t);
var e: queue_entry_t;
begin
  assert live(table[l]) "drain of a line that is not live";
  table[l].draining := true;
  undefine e;
  e.kind := LINE_DRAIN;
  e.line := l;
  push(q, n, e);
end;

-- Lines that start together drain in line order. The model keeps no age, so
-- the line chosen to make room is the lowest live one.
procedure drain_all(var q: array [queue_slot_t] of queue_entry_t; var n: queue_count_t;
                    var table: array [line_t] of entry_t);
begin
  for l: line_t do
    if live(table[l]) then
      push_drain(q, n, table, l);
    end;
  end;
end;

function oldest_live(): line_t;
begin
  for l: line_t do
    if live(entry[l]) then
      return l;
    end;
  end;
  error "no line to make room";
end;


-- A write to byte b of line a was accepted: the image there is inverted
procedure flip(var table: array [line_t] of entry_t; var q: array [queue_slot_t] of queue_entry_t;
               n: queue_count_t; var r: request_t; a: addr_t; b: byte_t);
begin
  remote[a][b] := !remote[a][b];
  for l: line_t do
    if table[l].valid & table[l].addr = a & table[l].written[b] then
      table[l].data[b] := !table[l].data[b];
    end;
  end;
  for i: queue_slot_t do
    if i < n then
      if q[i].kind = QUEUED_EVENT | (q[i].kind = QUEUED_READ & q[i].addr = a) then
        q[i].expected[a][b] := !q[i].expected[a][b];
      end;
    end;
  end;
  if r.valid & r.addr = a then
    if r.kind = WRITE then
      if r.mask[b] then
        r.values[b] := !r.values[b];
      end;
    elsif r.kind = READ then
      r.expected[a][b] := !r.expected[a][b];
    end;
  end;
  if r.valid & r.kind = EVENT then
    r.expected[a][b] := !r.expected[a][b];
  end;
end;


-- One clock cycle. The inputs are the request offered on the AXI side, a
-- credit for the queue head, and an age timer that expires on one line. A
-- write stores in each of its bytes the inverse of what the writes accepted
-- before it left there, so any two writes to a byte differ.
ruleset kind: kind_t; addr: addr_t; mask0: boolean; mask1: boolean;
        offer: boolean; credit: boolean; age: 0..LINES do
  rule "clock"
    (offer | (kind = WRITE & addr = 0 & !mask0 & !mask1))
    & (kind = WRITE -> (mask0 | mask1 | !offer))
    & (kind != WRITE -> (!mask0 & !mask1))
    & (kind = EVENT -> addr = 0)
    & (credit -> queued > 0)
    & (age < LINES -> live(entry[age]))
  ==>
  var next_entry: array [line_t] of entry_t;
      next_queue: array [queue_slot_t] of queue_entry_t;
      next_queued: queue_count_t;
      next_stage1: request_t;
      next_stage2: request_t;
      head: queue_entry_t;
      allocating: boolean;
      allocated: line_t;
      touched: boolean;
      touched_line: line_t;
      stall: boolean;
      line: line_t;
      free_found: boolean;
      draining_found: boolean;
  begin
    next_entry := entry;
    next_queue := queue;
    next_queued := queued;
    allocating := false;
    touched := false;
    stall := false;

    -- Queue head to the link and the remote memory
    if credit & queued > 0 then
      head := queue[0];
      for i: queue_slot_t do
        if i + 1 < queued then
          next_queue[i] := queue[i + 1];
        end;
      end;
      next_queued := queued - 1;
      undefine next_queue[next_queued];
      switch head.kind
      case LINE_DRAIN:
        assert entry[head.line].draining "queued line is not draining";
        for b: byte_t do
          if entry[head.line].written[b] then
            remote[entry[head.line].addr][b] := entry[head.line].data[b];
          end;
        end;
        undefine next_entry[head.line];
        next_entry[head.line].valid := false;
      case QUEUED_READ:
        for b: byte_t do
          assert remote[head.addr][b] = head.expected[head.addr][b] "read returns data other than that of the writes before it";
        end;
      case QUEUED_EVENT:
        for a: addr_t do
          for b: byte_t do
            assert remote[a][b] = head.expected[a][b] "event delivered before a write accepted ahead of it";
          end;
        end;
      end;
    end;

    -- Stage 2: merge, allocate or drain with the hit registered in stage 1.
    -- The registered hit counts only if that line is still live with the tag.
    if stage2.valid then
      if stage2.hit then
        if !(live(entry[stage2.line]) & entry[stage2.line].addr = stage2.addr) then
          stage2.hit := false;
          undefine stage2.line;
        end;
      end;
      switch stage2.kind
      case WRITE:
        if stage2.hit then
          line := stage2.line;
        else
          free_found := false;
          draining_found := false;
          for l: line_t do
            if !entry[l].valid & !free_found then
              line := l;
              free_found := true;
            end;
            if entry[l].valid & entry[l].draining then
              draining_found := true;
            end;
          end;
          if free_found then
            undefine next_entry[line];
            next_entry[line].valid := true;
            next_entry[line].draining := false;
            next_entry[line].addr := stage2.addr;
            for b: byte_t do
              next_entry[line].written[b] := false;
              next_entry[line].data[b] := false;
            end;
            allocating := true;
            allocated := line;
          else
            stall := true;
            if !draining_found & next_queued < QUEUE then
              push_drain(next_queue, next_queued, next_entry, oldest_live());
              draining_found := true;
            end;
            assert draining_found | next_queued = QUEUE "write waits for room with no line draining";
          end;
        end;
        if !stall then
          assert !next_entry[line].draining "write merged into a draining line";
          for b: byte_t do
            if stage2.mask[b] then
              next_entry[line].written[b] := true;
              next_entry[line].data[b] := stage2.values[b];
            end;
          end;
          touched := true;
          touched_line := line;
          if full(next_entry[line]) then
            if next_queued < QUEUE then
              push_drain(next_queue, next_queued, next_entry, line);
            end;
          end;
        end;
      case READ:
        if next_queued + 2 > QUEUE then
          stall := true;
        else
          if stage2.hit then
            push_drain(next_queue, next_queued, next_entry, stage2.line);
          end;
          undefine head;
          head.kind := QUEUED_READ;
          head.addr := stage2.addr;
          head.expected := stage2.expected;
          push(next_queue, next_queued, head);
        end;
      case EVENT:
        if next_queued + LINES + 1 > QUEUE then
          stall := true;
        else
          drain_all(next_queue, next_queued, next_entry);
          undefine head;
          head.kind := QUEUED_EVENT;
          head.expected := stage2.expected;
          push(next_queue, next_queued, head);
        end;
      end;
    end;

    -- Age timer, held off for a line that stage 2 writes in this cycle
    if age < LINES then
      if live(next_entry[age]) & !(touched & touched_line = age) & next_queued < QUEUE then
        push_drain(next_queue, next_queued, next_entry, age);
      end;
    end;

    -- Stage 1 to stage 2: compare with the tags and with this cycle's allocation
    if stall then
      next_stage2 := stage2;
      next_stage1 := stage1;
    else
      next_stage2 := stage1;
      if stage1.valid then
        next_stage2.hit := false;
        undefine next_stage2.line;
        for l: line_t do
          if live(entry[l]) & entry[l].addr = stage1.addr then
            next_stage2.hit := true;
            next_stage2.line := l;
          end;
        end;
        if INFLIGHT_BYPASS & allocating then
          if next_entry[allocated].addr = stage1.addr then
            next_stage2.hit := true;
            next_stage2.line := allocated;
          end;
        end;
      end;

      -- Accept a request; the checker notes what it must see
      clear_request(next_stage1);
      if offer then
        next_stage1.valid := true;
        next_stage1.kind := kind;
        next_stage1.addr := addr;
        switch kind
        case WRITE:
          next_stage1.mask[0] := mask0;
          next_stage1.mask[1] := mask1;
          for b: byte_t do
            if next_stage1.mask[b] then
              flip(next_entry, next_queue, next_queued, next_stage2, addr, b);
              next_stage1.values[b] := false;
            end;
          end;
        case READ:
          for b: byte_t do
            next_stage1.expected[addr][b] := false;
          end;
        case EVENT:
          for a: addr_t do
            for b: byte_t do
              next_stage1.expected[a][b] := false;
            end;
          end;
        end;
      end;
    end;

    entry := next_entry;
    queue := next_queue;
    queued := next_queued;
    stage1 := next_stage1;
    stage2 := next_stage2;
  end;
end;


startstate
begin
  for l: line_t do
    undefine entry[l];
    entry[l].valid := false;
  end;
  clear_request(stage1);
  clear_request(stage2);
  undefine queue;
  queued := 0;
  for a: addr_t do
    for b: byte_t do
      remote[a][b] := false;
    end;
  end;
end;


-- Properties

invariant "two entries for one line"
  CHECK_OWNERSHIP ->
  forall a: addr_t do
    forall l: line_t do
      forall m: line_t do
        (l != m & live(entry[l]) & live(entry[m])) -> !(entry[l].addr = a & entry[m].addr = a)
      end
    end
  end;

invariant "remote memory after the link follows acceptance order"
  (!stage1.valid & !stage2.valid & queued = 0
   & forall l: line_t do !entry[l].valid end)
  -> forall a: addr_t do forall b: byte_t do !remote[a][b] end end;

-- With these, every stall ends once the queue head gets credit: a write
-- waiting for room has a line draining, and that line is in the queue.
invariant "every draining line queued once"
  forall l: line_t do
    (entry[l].valid & entry[l].draining)
    = exists i: queue_slot_t do i < queued & queue[i].kind = LINE_DRAIN & queue[i].line = l end
  end
  & forall i: queue_slot_t do
      forall j: queue_slot_t do
        (i < j & j < queued & queue[i].kind = LINE_DRAIN & queue[j].kind = LINE_DRAIN)
        -> queue[i].line != queue[j].line
      end
    end;
