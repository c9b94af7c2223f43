Design review of icb
====================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (area and pins
against the floorplan, budgets across boundaries and corners, the clock and
power plans, the link protocol and the design's own hazards) and reported only
faults they could show with a failing case. A second review then took the link
protocol alone through resets, lost control flits and corrupted headers. Every
finding below held, and the plan now carries its fix. No requirement was eased.

A finding is closed when the test or run in the last column exists and passes.
Bench runs are selected with ``+test=NAME``, and the check named after the run
is the part of it (and the message it reports) that covers the finding. The two
Murphi models run with ``make model``. The link model (``model/link.m``) has a
switch for each of the fixes S2, S3, S4 and S1, for each of the four training
rules of M1 and for the credit rebuild of M2, and ``make
model-counterexamples`` takes each fix out and expects the model to fail. The
rule of B3 has a switch as well but no counterexample, because the model
cannot show the rounds that it saves. The
pipeline model (``model/pipeline.m``) does the same for the in-flight bypass of
R3. The results below are those of the latest local runs of the bench. Where a
run fails at present, the row says so. At commit 77eae49 all eleven runs pass
(``make mutants``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - With one set of staging registers, the next packet's four data flits
       cannot be read from the combiner and CRC'd before its header is due.
       Full-line writes leave every 6 cycles and partial writes every 7.
     - high
     - Two staging banks in ping-pong, each filled one word per cycle with the
       wrapper's read latency counted.
     - ``workload``: ``write_out_cycles`` and ``write_in_cycles`` (5.00 each) are
       checked against 5.0. The partial-line stream in both directions is
       measured and reported at six flits a line but not checked.

   * - R2
     - A 32-byte bufferable write waits in the combiner for its age timer. An
       event raised after it leaves at once, and the peer's handler reads stale
       data.
     - high
     - An accepted event drains every line written before it and queues behind
       those writes.
     - ``combiner``, "partial write then event": the peer must have the data
       before the event. ``events``, "inbound order behind writes".
       ``model/pipeline.m``: remote memory follows acceptance order, events
       included.

   * - R3
     - Two writes to one line in consecutive cycles both miss the two-cycle
       lookup, take two entries and drain in the wrong order. A write to a line
       that is draining can be lost after its B.
     - high
     - The lookup also compares with the allocation in flight. A draining line
       cannot be hit, and a later write opens a new entry that drains after it.
     - ``combiner``, "back-to-back writes to one line" and "writes during
       drain". ``model/pipeline.m``: "two entries for one line", which fails
       with the bypass taken out.

   * - R4
     - With a separate credit class per request kind, a read or an event
       overtakes a write it depends on when few credits are left, and returns
       old data or raises the interrupt early.
     - high
     - Writes, reads, events and flushes go through one queue in acceptance
       order, and only answers and control flits pass it.
     - ``combiner``, "read and event behind a write with credits held low": a
       read or event that passes the write is an error. ``model/link.m``:
       packets committed in order, and no deadlock ("no progress after a
       fault-free replay timeout").

   * - R5
     - 128 credits close a loop of at most 128 cycles at full write rate, about
       38 of them local. At a lane round trip of 200 to 480 cycles writes fall
       to one per 9 to 19 cycles, so the plan's 480-cycle claim could not hold.
     - high
     - The specification states the bound. Full write rate holds up to an
       88-cycle lane round trip, since 128 credits hold only 25 whole
       five-flit packets, and the replay buffer never binds (448 of 512
       flits).
     - ``workload`` writes at the 88-cycle lane round trip with a peer that
       takes its whole 24 cycles. No run measures a longer round trip yet.

   * - R6
     - When the peer has nothing to send, freed flits are never reported and
       writes stop after 128 flits. A header replayed after 1,024 cycles
       carries a freed count old enough to wrap the modular compare, which gives
       80 credits that do not exist.
     - high
     - An ack flit carries ack and freed count when no header will within four
       cycles, and repeats every 256 idle cycles. Ack, freed count and both CRCs
       are rebuilt on every send, replays included.
     - ``peer_reset``, "receive buffer full": 96 inbound lines at full rate
       while the bridge has nothing to send, so its freed counts travel in ack
       flits alone. ``link_errors``, "lost acks". ``model/link.m``: "no credit
       lost" with idle ack periods.

   * - R7
     - A completion header with a flipped tag bit steers its data into a
       committed reorder slot before its CRC-32 fails, and the slot later goes
       out with OKAY. A flipped type overwrites committed receive-buffer flits.
     - high
     - A CRC-16 over every header with data is checked in the header's cycle.
       Data are steered only after a good check with the expected sequence
       number, and committed only on a good CRC-32.
     - ``link_errors``, single flipped bits in both directions (type, line
       address, CRC-16, completion tag, event vector and data flits). Each must
       be nacked and the data must arrive once and intact.

   * - R8
     - A read times out, its tag comes round again 64 grants later, and the
       late completion of the old read is returned as the new read's data with
       OKAY. The same happens after our core reset.
     - high
     - A 2-bit generation per tag, carried and echoed. A timed-out tag stays out
       of the free list until its answer is dropped or the peer resets (since
       S4, a retraining without a reset does not release it). A side that sees
       its peer reset drops the completions queued for it.
     - ``reads``, "time-out with a late completion": SLVERR on the timed-out
       line, the late answer dropped and every tag free again. ``core_reset``,
       "stale completion after the retrain".

   * - R9
     - After a reset of one side in mid-traffic the lanes pair up across flits
       (one lane five cycles behind), every flit fails its CRC, and training
       flits are never decoded.
     - high
     - Training flits carry an alignment word on every lane and go out singly,
       at least 17 cycles apart with two idle cycles before each. The receiver
       realigns on them after a reset, a deskew overflow or 16 bad CRCs in a
       row, and a lane gives up its alignment word when the other lanes have
       not found theirs within eight cycles. The behavioural peer showed that
       nine cycles paired lanes across two training flits at skews of 4 and
       more.
     - ``skew``: a core reset at six lane-skew patterns from 0 to 8 cycles.
       It passes since the alignment search was bounded to eight cycles.

   * - R10
     - Each side takes its own late training flits, still in flight after the
       peer went up, for a peer reset, so bring-up restarts forever. A lost ack
       of training later drops writes that already have their B.
     - high
     - Two-phase training with a peer-seen bit. A side goes up on a flit with
       the bit set. Since S4 only the sender-reset bit means a peer reset.
     - ``skew``: bring-up at lane round trips of 4, 60, 150 and 300 cycles,
       and at 4 cycles with lanes 5 0 8 1, which failed until training flits
       were spaced 17 cycles apart and now passes. ``model/link.m``: training with loss
       and corruption.

   * - R11
     - A core reset in mid-burst leaves W beats of an accepted burst to be taken
       as the next burst's data, drops WVALID mid-burst on the master, and
       restarts the link with 128 credits while the peer's buffer still holds
       100 flits.
     - high
     - ``core_rst_n`` also resets the fabric side of both AXI interfaces.
       Training carries each side's free buffer flits as the starting credit,
       and the freed counts restart at zero (timed as S3 sets out).
     - ``core_reset``, "in mid-traffic": AW and AR presented in the first
       cycle after the reset must be taken within 8 cycles, and a ring access
       at once after it is answered. ``model/link.m``: "no credit lost" across resets.

   * - R12
     - 64 tags at 5 cycles give exactly 320 cycles, but a tag also spends about
       21 cycles in our own bridge, so at a 319-cycle lane round trip reads run at
       one per 5.31 cycles.
     - high
     - The 320 cycles are the tag's life from grant to return. The
       specification lists the 21 local cycles and the 299 left for the lanes
       and the peer. The tag returns when its last beat leaves the reorder SRAM.
     - ``workload``: ``read_cycles`` (4.94) checked against 5.0 at a lane
       round trip of 284 cycles, which the run reports.

   * - R13
     - A 16-line read burst grants a tag every cycle while completions take the
       single-port tag context every five cycles, so 3 to 4 grants slip or lose
       their context writes.
     - medium
     - Grants go through a 16-entry write queue in flops that writes the macro
       in cycles without a completion read.
     - ``reads``, "64-line burst": 64 read requests must leave within 71
       cycles while completions return.

   * - R14
     - A ring access in the crossing when either domain is reset gets no
       response. A core reset shorter than one ``ring_clk`` period can make the
       core side see a stale request and repeat a write.
     - medium
     - Every ring access gets exactly one response. An access in flight at a
       reset of either domain is answered with an error status and never
       repeated.
     - ``ring``, "core resets during ring accesses" and "ring resets during
       ring accesses": exactly one response each. ``core_reset``, "short
       pulses". The ``ring`` run passes since the ring node takes a word on the
       third edge after its reset pin rises, as the interface states.

   * - S1
     - After our core reset our tags and generations restart, while the peer
       keeps the reads it had committed. Its completion for one of them, sent
       with a valid new sequence number, matches our new read of tag 0
       generation 0 and returns the wrong data.
     - high
     - When the link retrains after a peer reset, every read already committed
       (in the receive buffer or at the AXI master) is marked. Its data are
       discarded on return and no completion is sent.
     - ``peer_reset``, "reads outstanding on both sides": no packet may leave
       for a read the peer sent before its reset. ``model/link.m``: "completion
       of a read issued before the requester restarted".

   * - S2
     - Repeated acks with an unchanged sequence keep the replay timer from
       expiring, so one lost nack hangs the link.
     - high
     - The timer restarts only when the acknowledged sequence advances, a
       replay starts, or a packet enters an empty replay buffer.
     - ``link_errors``, "corrupted packet and lost nack", in both directions:
       recovery within 1,324 cycles. ``model/link.m``: fails with the timer fix
       taken out.

   * - S3
     - Credits freed during training were lost, up to about 90 at a 90-cycle
       round trip, which cuts the write rate to a third.
     - high
     - The free flits are snapshotted and the freed count zeroed in the same
       cycle, at a side's own reset and when it learns that the peer was reset
       (since M2, not in a plain round). The snapshot goes in every training
       flit, and nothing is zeroed on going up.
     - ``peer_reset``, "receive buffer full": writes must return to one line
       per five cycles. ``model/link.m``: "no credit lost", which fails without
       the snapshot.

   * - S4
     - A retraining after link errors was taken for a reset, which lost writes
       and leaked read tags.
     - high
     - A sender-reset bit in the training flit. Without a reset only the lanes
       are realigned. Sequence numbers, tags, queues, freed counts and credits
       are kept (since M2), and both sides replay from the oldest
       unacknowledged packet.
     - ``link_errors``, "error storm" in both directions: the training count
       moves, every tag is free afterwards and ``LOST_PACKETS`` stays at zero.
       ``ring``, "retrain through LINK_CONTROL". Both runs fail at present,
       because the behavioural peer still restarts its record of our freed
       count in a plain round (see M2). ``model/link.m``: fails without the
       sender-reset bit.

   * - S5
     - After a corrupted header, payload flits could be taken for a header or a
       training flit.
     - high
     - After a header error the receiver drops flits until two idle cycles in a
       row. The transmitter never pauses inside a packet and leaves two idle
       cycles before every replay and training flit.
     - ``link_errors``, "control flits inside write payload": no retrain and
       no event from payload that copies a training flit or an event header.

   * - S6
     - Non-bufferable writes got their B before reaching the peer's memory, and
       the wrong ``AWCACHE`` bit was tested (bit 0 is Bufferable, bit 1
       Modifiable).
     - high
     - ``AWCACHE[0]`` clear sends a tagged flush behind the data. The peer
       answers it with a write response after every earlier write has its B,
       and only then is B returned, with the peer's status.
     - ``combiner``, "non-modifiable and non-bufferable writes": B only after
       the peer has written the line, and a write to the peer's bad line gets
       the peer's SLVERR in its B, through every B entry.

Findings of the protocol models
-------------------------------

The Murphi models found two more faults in the link protocol, which neither
review had. Both are fixed in the specification and the RTL, and the bench
case of each fails on the RTL of 53af2ef and passes on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - M1
     - Both sides have just been reset. B answers A's training flit with the
       peer-seen bit set and is reset again while that flit is in flight. A goes
       up on the old flit and sends a read. The new B goes up on A's answer to
       the old B, and B's next flit with the bit clear reaches A while A is up,
       so A takes it for a peer reset and restarts at sequence 0 while its read
       is committed at B. A's next packet is then taken as a duplicate and lost.
       The trace is 11 steps long (*Protocol models*).
     - high
     - No handshake can tell a flit of an earlier round from a new one without
       state that survives a core reset, so the fix is four rules on time
       (*Interface of icb*, Training): a hold-off of 1,024 cycles after a round
       that a side starts itself, confirming flits for at most 512 cycles after
       going up, the peer-seen bit cleared again after 512 cycles without going
       up, and no new packet before something has been received from the peer.
       They replace the transmitter's earlier guard (16 training flits after its
       own reset). Each rule is needed, and both sides must follow them: with
       the rules on one side only, the other side fails when it is reset twice.
     - ``model/link.m``: passes with the rules, and fails with each rule taken
       out alone and with the rules on one side only. ``peer_reset``, "two peer
       resets in bring-up": the peer is reset again as its first confirming
       flit leaves, and a read is issued as soon as the DUT comes up. The read
       may end with SLVERR, because the DUT learns of the second reset while
       it is outstanding, but ``LOST_PACKETS`` must stay at zero, the peer must
       drop nothing as a duplicate, and a read and a write after bring-up must
       complete. On the RTL of 53af2ef ``LOST_PACKETS`` reads 1. The
       behavioural peer follows all four rules.
   * - M2
     - A plain round rebuilt the credit from the peer's snapshot and its first
       ack after going up. When that ack is lost, the first ack that arrives
       already counts a replayed write that the peer committed after its
       snapshot, and the write's flits come back twice, once through the rebuild
       and once through the freed count (37 steps, *Protocol models*). The
       credit then exceeds the peer's free buffer.
     - medium
     - Freed counts and credits carry on through a plain round. A side zeroes
       its freed count and takes its snapshot only at its own reset and when it
       learns that the peer was reset, and the rebuild is gone from the
       transmitter and the replay buffer.
     - ``model/link.m``: ``link_retrains`` passes with the freed counts kept,
       and fails with the rebuild (``REBUILD_FROM_FIRST_ACK``). ``credits``,
       "plain round with the first ack lost": the peer's first ack after a
       plain round in mid-stream is corrupted, the peer then holds its buffer
       until the DUT has used every credit, and writes stream at the 90-cycle
       lane round trip (5.00 cycles a line). On the RTL of 53af2ef the DUT
       sends a 26th write with 125 of 128 flits in use.

Findings of the bench
---------------------

Three later bench runs failed on the RTL. All three are fixed in the RTL, and
their runs pass.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - B1
     - Outbound writes use up the peer's credits, and the peer then sends four
       reads and a flush. The transmitter gave both staging banks to requests
       that wait for credits, so no completion or write response could be
       staged, and all five went unanswered until the credits came back. Two
       bridges under two-way reads can deadlock this way.
     - high
     - An answer that finds both staging banks taken while the first request
       waits for its credit takes back the bank of the younger request, which
       keeps its queue entry and its combiner line and is staged again later.
       So no answer waits for a credit.
     - ``credits``: every read and the flush is answered within 500 cycles
       while the peer holds its credits.
   * - B2
     - The ring node answers a request with an error during a core reset, and
       the response waits behind packets for later nodes. A second request for
       the node arrives behind them before the first is answered. The node took
       it and answered both, although the interface says it is dropped.
     - low
     - A request for the node is also dropped while a loaded response waits to
       leave, not only while the access is pending.
     - ``ring``: "a second read sent before the first was answered got a
       response".
   * - B3
     - With the behavioural peer following the training rules, one write to
       ``LINK_CONTROL`` took four training rounds. The peer joins the DUT's
       round and sets its peer-seen bit, while the DUT ignores every flit for
       its 1,024-cycle hold-off. The peer's 512-cycle peer-seen window runs out
       in the meantime, so it sends a flit with the bit clear about every 512
       cycles, and when one reaches the DUT just after it went up, the DUT
       joins a new round. The link comes up and nothing is lost.
     - low
     - A side that is up ignores training flits with the bit clear as well as
       those with it set for as long as it still sends its own confirming
       flits (until it hears from the peer, or one confirm window). Every
       cleared flit that the joiner sent before taking the starter's answer
       arrives within 497 cycles, so it falls inside that time. A peer that
       was reset is joined once the confirm window closes. The behavioural
       peer follows the same rule. Giving the joiner a longer peer-seen
       window instead (hold-off plus confirm window) fails the link model,
       because the joiner's flits with the bit set then outlast a later
       hold-off of a peer that is reset again.
     - ``ring``, "retrain through LINK_CONTROL": the training count moves by
       one. It read 4 after one retrain from 1 on the RTL of 720f5c7.
       ``model/link.m`` passes with the rule (``CONFIRMING_IGNORES_CLEAR``),
       but cannot count rounds, since its timers all end when no flit is in
       flight (*Protocol models*).

Revision B
----------

Revision B's interrupt coalescing is specified in *Interface of icb*,
"Revision B: interrupt coalescing". It changes the architecture, so it gets
the same review as the plan before its RTL is written. The first table lists
the questions that the requirements leave open and that the specification
settles, each with its choice and reason. The review's findings follow it.

The bench cases of revision B run on the patched copy of the repository,
inside the ``events``, ``core_reset`` and ``ring`` runs. Each case also holds
``evt_irq`` to the reference model in every cycle, with every inbound event
given to the model in the cycle in which it reaches the pending table. That
cycle is measured at the start of each case from events raised at once, and a
case stops comparing only while a register write crosses into the core
domain. The last column names the cases. At commit c887f98 they pass, with
revision B's twelve runs, 99.84% of lines and 99.40% of branches covered, and
26 of 30 mutants caught (19 of 20 in control logic). The six drawn in the
event block, which revision B rewrites, are all caught, and the survivors are
in revision A's logic. At ec308d1, with the cases of R1, R2, R5 and R7 added
to ``events``, ``make revb-bench`` and the same function checks give the same
figures. The case of a threshold written at or below the count of every
vector was added later. The event block with one arrival path (under R4
below) raises a vector after a threshold write through a register of its
own for each vector, and a mutant holding vector 40's at 0 survived the
earlier cases, which write the thresholds of a few vectors. With the new
case the bench fails on that mutant ("evt_irq 1011111 when the response
arrived, expected 1111111") and the mutants check catches it. The twelve
runs pass with the new case on the event block before and after that
change, and on the patches of commit 2cf95aa coverage is 99.84% of lines
and 99.40% of branches, with 26 of 30 mutants caught (20 of 20 in
control logic).

.. list-table::
   :header-rows: 1
   :widths: 16 26 32 26

   * - Question
     - Choice
     - Reason
     - Covered by
   * - Which side coalesces
     - The receiver of event packets. A pending vector is held or raised, and
       only raised vectors drive ``evt_irq`` and ``evt_rx``.
     - The interrupt rate that matters is that of the cores that take the
       interrupts, and those cores set the registers of their own bridge. It
       works with any peer, including an FPGA or a revision A bridge that
       sends one packet per event, and the link packets stay as they are.
       The pending table already holds a level for every vector and forms
       the per-level OR that drives ``evt_irq``, while the sender would need
       a level per vector and a second way into the combiner. Event packets
       are one flit, so coalescing at the sender would save little link
       bandwidth.
     - ``events``: every case compares ``evt_irq`` with the reference model in
       every cycle, events timed to the cycle in which they reach the pending
       table (0 mismatches).
   * - When a vector is raised
     - When its count reaches its threshold or its level's timer expires,
       whichever comes first.
     - The threshold cuts the interrupt rate under load, and the timer bounds
       the latency of an event that no other follows.
     - ``events``: each threshold from 1 to 15 raises its vector on the event
       that reaches it, and held vectors are raised by their level's timer.
   * - Threshold 0 and 1
     - 1 raises at once, so the vector is never held. 0 leaves raising to the
       timer alone.
     - Threshold 0 gives moderation by time alone without an extra enable bit,
       and with holdoff 0 it still raises at once.
     - ``events``: threshold 1 raises on the first event. A vector with
       threshold 0 stays held through 17 events until its holdoff is lowered.
   * - Holdoff 0
     - Raises every pending vector of the level at once, whatever its
       threshold. It is the reset value.
     - After reset the bridge behaves as revision A. Since every nonzero
       holdoff is at most 255 ticks, no setting can hold a vector forever.
     - ``events``: holdoff 0 raises a vector of threshold 15 on its first
       event. ``core_reset``: after a core reset an event is raised at once.
   * - Count saturation
     - The count stops at 15 and keeps counting while the vector is raised.
     - No threshold is above 15, so a stopped count has always reached its
       threshold. ``EVENT_COUNT`` then shows how many events a take covers.
     - ``events``: ``EVENT_COUNT`` reads 15 after 17 events on each of the 64
       vectors, and after 17 events on a vector raised at the third. An event
       of level 0 is not counted, and an event in the cycle of its vector's
       take leaves it held with a count of 1 at the event's level.
   * - Timer unit
     - Ticks of 256 ``core_clk`` cycles from one free-running prescaler, with
       8-bit holdoffs (256 ns to 65.28 us at 1 GHz). The tick edges count from
       the edge on which the core domain leaves reset.
     - The pending table is in ``core_clk``, and timing in ``ring_clk`` would
       need another crossing. One shared prescaler costs 8 flops, and the
       price is at most one tick of uncertainty, which the specification
       bounds (256 x (H - 1) + 2 to 256 x H + 1 cycles).
     - ``events``: holdoffs of 1 to 7 ticks at levels 1 to 7, each started just
       before and just after a tick edge, end after 2 to 1,793 cycles, both
       ends of the bound. ``core_reset``: a holdoff after a core reset expires
       on the model's cycle.
   * - When a timer runs
     - While its level has a held vector. It restarts from zero when it
       expires or when the level has no held vector.
     - The requirements give one timer per level. This choice bounds the
       wait of every held vector by its level's holdoff.
     - ``events``: every vector held alone at its level, for each of the seven
       levels, is raised by that level's timer, and two vectors of one level
       are raised by one expiry.
   * - A write during a count or a wait
     - Thresholds and holdoffs are compared in every cycle. A write never
       changes a count, never stops a timer and never withdraws a raised
       vector.
     - A lower threshold or holdoff then takes effect at once without a
       special case, and an interrupt line never falls without a take.
     - ``events``: thresholds written above, at and below a count and to 0.
       Holdoffs written below the timer and to 0 raise the level before the
       write's response. A holdoff raised from 3 to 5 a tick into the wait ends
       it 1,281 cycles after the event, as a holdoff of 5 from the start would.
       Every one of the 64 vectors, held with a count of 1 to 4, is raised
       on the edge after a threshold write at or below its count, and a
       threshold written above the count leaves its vector held.
   * - Two vectors raised in one cycle
     - Offered as in revision A, highest level first, then lowest vector.
     - The offer logic stays as it is.
     - ``events``: vectors 25 and 30 raised by one expiry are taken in that
       order, seven levels expiring on one edge raise their lines together and
       are taken from level 7 down, and a threshold reached on the edge of
       another level's expiry raises both lines together.
   * - Reset of one domain
     - A core reset clears pending vectors, counts, timers, the prescaler and
       the moderation registers. A ring reset changes none of them.
     - The registers and the pending table are in the core domain, as every
       register of revision A is.
     - ``core_reset``: a core reset in mid-traffic clears held and raised
       vectors, counts and registers. A ``HOLDOFF`` write in the crossing is
       answered with an error and reads 0. A ring read sent in the first cycle
       after the reset gets an error, as revision A's bench allows for 120 ns
       while the ring node learns that the core has left reset, and its repeat
       is answered. An event sent in that cycle is lost while our side trains,
       as for any packet, and the next one is raised at once. ``ring``: a timer
       expires on time during a 400 ns ring reset, counts and registers are
       kept, and a ``THRESHOLD`` write and an event reach the bridge in the
       first ring cycle after a ring reset.
   * - Register map
     - ``HOLDOFF`` at 0x804 to 0x81C, ``THRESHOLD`` at 0x840 to 0x85C (eight
       vectors a word), ``EVENT_COUNT`` at 0x880 to 0x89C, read only. It
       awaits the lead customer's approval.
     - The range was reserved in revision A. Counts are readable so that
       software and the testbench can see what a held vector has collected.
     - ``events``: reset values, read-back of every ``HOLDOFF`` and
       ``THRESHOLD``, unused bits, a write to ``EVENT_COUNT``, and unused
       addresses from 0x800 to 0xFFC reading as zero.
   * - Size and timing
     - About 700 flops (9 a vector, 16 a level and the prescaler). With their
       logic and the read multiplexer of 23 more words we estimate 3,000 to
       3,500 cells, or 53.5% utilization at the plan's mean cell area. No
       synthesis has been run.
     - Within the requirements' 4,000 cells and 56%. The longest new path is
       the per-level OR of held vectors and a compare with the holdoff into
       the 64 raise bits, about the depth of revision A's per-level OR into
       ``evt_irq`` plus a 7-to-1 select. It has not been timed.
     - Not a bench question.

Review of revision B
~~~~~~~~~~~~~~~~~~~~

The review worked from the requirements and the plan. It read the
specification's revision B section in full, with the parts of revision A
that it relies on (the event ports, the register ring, the register map and
the reset of one domain), the questions above, the reference model's
revision B patch (``eco/revb/model.patch``), and revision A's event unit and
register file for cost and timing. The link protocol, the AXI interfaces and
the bench were not read for it. The model agrees with the text on every rule
checked (the raise conditions, the timer table, when a write takes effect, an
event in the cycle of a take, saturation, level 0, the register decode and
the reset values), except for the point in R6.

Size and timing were checked on a sketch of the pending table written from
the rules as they stand, not on the project's RTL, and not kept in the
repository. It was synthesized with yosys and abc on the ASAP7 RVT libraries
at SS, then repaired and timed with OpenROAD with ideal wires and clocks,
30 ps of setup uncertainty and a 5% late derate, next to the same sketch with
coalescing switched off. Its figures are estimates.

No fault was found in the cases of thresholds 0, 1 and 2 to 15 against
holdoffs 0 and 1 to 255, count saturation, thresholds and holdoffs written
while a count or timer runs, a core reset during a ring access, each reset
alone, or the first access after each reset, where revision A's ring node
rules apply unchanged. A raised vector is never withdrawn and the offer
pauses for two cycles after a take, so ``evt_rx`` never offers a held vector. Every new flop has a synchronous core
reset with a stated value and joins chains 0 to 6, about 100 flops a chain.
The specification now carries the text changes that R5 and R7 and part of R2
call for. The other changes are for the RTL, the model and the questions
above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - Item
     - Failing case or question
     - Severity
     - Required change
     - Covered by
   * - R1
     - A take acts on the vector flops in the cycle of the handshake, and
       ``evt_rx_ready`` to those flops is already revision A's worst path
       (39.0 ps at placement with ideal clocks, run record "Placement of the
       landing RTL"). Revision B puts the count's clear or restart, the
       threshold compare and the raise decision behind the take, and the take
       loads 9 flops a vector instead of 4. In the sketch, with the take
       arriving at 568 ps as in that run, the path grows from 6 to 10 gate
       levels and its slack falls from 56.8 to -113.6 ps.
     - high
     - Design: compute each vector's next count, level and held bit for both
       values of the take and select with the take last, so that the take
       passes one multiplexer as in revision A. If that does not close,
       register ``evt_rx_ready`` next to its pin as every other port is, and
       restate the take in the specification one cycle later (the offer
       withdrawn for three cycles, and an event in the cycle after the
       handshake starting a new count).
     - Revision B's placement and sign-off timing, with every
       ``evt_rx_ready`` path at SS reported and positive. ``events``
       (revision B), "takes in every cycle": the peer sends 240 events back
       to back to vectors 24 to 31 (thresholds 2, 3 and 4) at levels 1 to 7,
       with a holdoff of 1 tick at level 2 and 255 elsewhere, and
       ``evt_rx_ready`` stays high, so every offer is taken at once.
       ``evt_irq`` is held to the model in every cycle, and so is the offer,
       against the model's offer of three edges before and withdrawn for two
       cycles after each take. At ec308d1 it passes with 73 takes,
       10 events in the cycle of their own vector's take and 62 in the cycle
       of another's. With the RTL changed so that an event in the cycle of
       its vector's take keeps the old level when that level is higher, it
       fails on ``evt_irq`` and the offer, and no earlier case of the run
       fails.
   * - R2
     - Every rule is stated in the cycle in which an event reaches the
       pending table or a ring write is performed, and neither cycle is tied
       to the pins. The model must be called in exactly those cycles, so a
       bench written from the specification cannot drive it, cannot check
       the holdoff bounds to the cycle, and cannot tell a right outcome from
       a wrong one when an event meets a write. For example, with count 1 and
       threshold 2, a write of threshold 4 and the second event for the
       vector come close together. Judged against the old value the vector is
       raised at once, and against the new one it stays held for two more
       events or its timer.
     - medium
     - Specification, under "Events" and "Cycles at the pins": an event packet
       reaches the pending table in the cycle that ends 14 ``core_clk`` edges
       after the edge that samples its last lane word, while nothing earlier
       waits in the receive buffer, the inbound unit or for a B. A ring access is
       performed in the cycle that ends on the fourth or fifth ``core_clk``
       edge after the ``ring_clk`` edge that follows the one that samples its
       data word (13 to 15 ns). An event that meets a write is judged against
       the old or the new value, exactly one of them, with one cycle in doubt,
       and the same holds for a read of ``EVENT_COUNT``. The read's own cycle
       (counts at its start, without that cycle's event) is stated under
       "Moderation registers".
     - The 14 cycles follow from the RTL (input register, deskew, assembly,
       CRC, the registered commit, the buffer read and its output FIFO,
       three inbound stages and ``rx_event_valid``), and the bench measures
       14 at the start of ``events``, ``core_reset`` and ``ring`` at c887f98.
       The window of a ring access was read from the ring node. The bench's
       two clocks keep one phase (ring edges 0.13 ns before core edges), so
       it only ever sees the write performed on the fourth edge, as the case
       below shows. ``events`` (revision B) holds the holdoff bounds to the
       cycle for 1 to 7 ticks at two prescaler phases and for 40 ticks at
       level 5. A holdoff of 255 ticks does not fit in the run's watchdog.
       "Event during a moderation
       write": vector 13 is held at level 4 with a count of 1 and a
       threshold of 2, and ``THRESHOLD`` (1) is written to make it 4 while
       the second event reaches the pending table in the cycle that ends on
       edge 3, 4, 5, 6 or 7 after the ring edge that follows the one that
       samples the data word. Two copies of the model run through the
       write, one taking it on edge 4 and one on edge 5, and ``evt_irq``
       must follow one of them. Up to edge 4 the vector must be raised at
       once, and from edge 6 it must stay held, stay held on a third event
       and be raised on the fourth. ``EVENT_COUNT`` must read 2 after the
       second event in every case. At ec308d1 it passes, and the event on
       edge 5 is judged against the new value. With the RTL changed so that
       an event sees a threshold write in the write's own cycle, the event
       on edge 4 follows neither copy and the run fails.
   * - R3
     - A timer expires only if a vector of its level was held at the start
       of the cycle. That puts a 64-input OR of the held bits, the timer
       compare and a 7-to-1 select by the event's new level into one loop
       from the held bits back to them. In the sketch this loop met by 6.7 ps
       without wires, where the worst register path of the sketch without
       coalescing had 593 ps. The questions above say it has not been timed.
     - medium
     - Specification, model and RTL together: a timer expires in every cycle
       that starts with it at or above its holdoff, whatever is held, and
       holdoff 0 is no longer a term of its own. The RTL registers the expiry
       from the next timer and holdoff values, so the per-level OR and the
       compare end at a flop and only the select by level stays in front of
       the held bits. The one changed cycle, after the last held vector of a
       level left as its timer became due, is stated under "When a vector is
       raised", and the bounds exclude it.
     - Synthesis of ``icb_events`` alone (yosys and abc, ASAP7 RVT at SS,
       OpenROAD repair with ideal wires and clocks, 30 ps uncertainty, 5%
       late derate): the worst path into the held bits goes from -0.4 ps
       (a level flop through the OR, the compare and the select) at fc3a9fc
       to +188.4 ps at 990a46e, and the new expiry flops have +114.9 ps.
       ``events`` (revision B), "an event after the last held vector of its
       level left": a vector raised by its threshold on a tick edge with a
       holdoff of 1, and an event for another vector of the level in the next
       cycle, taken at once. With the RTL of fc3a9fc this case fails on
       ``evt_irq`` against the model. Revision B's placement timing has not
       been run.
   * - R4
     - The size row counts about 700 flops and estimates 3,000 to 3,500
       cells. The sketch has the same 696 flops but adds 6,049 cells and
       672 um2 to revision A's pending table, about 1.5 times the
       requirements' 4,000 cells. In the outline that is 53.8%, within the
       56% target (which leaves 1,462 um2 above revision A's 19,046 um2), so
       only the figure is wrong.
     - low
     - Questions above: about 6,000 cells and 53.8% until revision B's first
       synthesis replaces them. Two savings were open to the design. The
       moderation registers have been decoded in ``icb_events`` since
       revision B's first RTL patch, so the 568 nets of thresholds, holdoffs
       and counts were never built. The event unit shares the access port
       (48 nets from the ring node) and the 32-bit moderation read word with
       the register file. The pending bit as a nonzero count was tried and
       not taken, because it made the block larger.
     - Revision B's first synthesis and floorplan check: cells added and
       utilization against 56%. The synthesized hierarchy has 84 nets between
       ``u_regs`` and ``u_events`` (the access port, the read word,
       ``stat_event_drop``, clock, reset and ``scan_en``), against 4 in
       revision A. With the pending bit as a nonzero count, ``make
       revb-synth`` gave 86,280 cells against 85,999 without it, and the
       scan netlist 13,616 um2 (53.6% of the core) against 13,593 um2
       (53.5%). The count's 256 flops then need a reset, about a gate each,
       which takes back the 64 pending flops. The bench, coverage and
       mutants passed on that variant as well (12 of 12 runs, 99.84% and
       99.40%, 26 of 30 and 20 of 20). The third attempt, adopted after
       run ec8dba7, selects the arriving vector's pending bit,
       count, level and threshold once (at most one event arrives in a
       cycle), forms its next values once and loads them through one clock
       gate for each vector, and raises a held vector after a threshold
       write from a compare made in the write cycle. The event block went
       from 10,207 to 7,720 cells alone, and the whole block from 85,999 to
       83,695 in a synthesis script that gives the flow's 85,999 and 79,871
       for the two revisions from their sources, 158 under the goal (Yosys's
       counts). A
       variant of it that selects the take last gave 83,887, so the margin
       is within the spread of the mapper. On that copy the twelve runs
       pass, coverage is 99.84% and 99.40%, and 26 of 30 and 20 of 20
       mutants are caught with the case that writes every vector's
       threshold (see the questions above). Its layout is judged in
       ``runs/revb-cells-2cf95aa.rst``.
   * - R5
     - Level 3 has a holdoff of 10 ticks and level 4 one of 40. Vector 12 is
       held at level 3, and 2,300 cycles later an event for it arrives at
       level 4, where nothing is held. It is raised 9,986 to 10,241 cycles
       after that event, or 12,286 to 12,541 after its first, against at most
       2,561 at level 3. The specification gave the restart but not the wait
       from the first event, and the questions above say that every wait is
       bounded by its level's holdoff.
     - low
     - Specification: the wait from the first event is at most the sum of
       the upper bounds of the levels at which the vector has been held (now
       stated under "When a vector is raised"). Questions above, "When a
       timer runs": the bound counts from the last change of level. No
       design change.
     - ``events`` (revision B), "level change of a held vector": the case
       above, with a threshold of 4 for vector 12. The first event arrives
       in the cycle before a tick, so level 3 alone would raise the vector
       2,306 cycles later, and the level 4 event arrives 2,300 cycles after
       it. The vector must be raised at level 4 within 9,986 to 10,241
       cycles of that event, ``evt_irq[3]`` must not rise, and
       ``EVENT_COUNT`` must read 2. At ec308d1 it is raised 9,990 cycles
       after the level 4 event (12,290 after the first). With the RTL
       changed so that a higher event leaves a held vector at its old
       level, "takes in every cycle" fails first. Run without the two cases
       before it, this case fails on ``evt_irq`` against the model at
       level 3's expiry, and with that comparison off it reports
       ``evt_irq[3]`` rising 2,308 cycles after the first event and no rise
       of ``evt_irq[4]``.
   * - R6
     - The model's comment has the bench call ``clock()`` at the end of
       every cycle "once the core domain has left reset". Read plainly, the
       first call is one edge after the edge on which the domain leaves
       reset, and the model's timers then advance on edges 257, 513 and so
       on, one cycle after the specification's 256 and 512. Every expiry in
       the model is one cycle late against a correct RTL.
     - low
     - Model: the comment says that the first call is for the cycle that
       ends on the edge on which the core domain leaves reset (the fourth
       ``core_clk`` edge after ``core_rst_n`` rises). No specification change.
     - ``events`` (revision B), "holdoff bounds" after a core reset, as in
       R2.
   * - R7
     - Three statements could not be held to. After a core reset revision B
       was said to behave exactly as revision A, but ``EVENT_COUNT`` reads
       the counts of pending vectors where revision A reads zero.
       ``EVENT_COUNT`` was said to show how many events a take covers, but
       it clears at the take, and the take also covers events that arrive
       after the read. The example's 2,306 to 2,561 cycles hold only when no
       other vector is held at level 3.
     - low
     - Specification: the three sentences are corrected under "Revision B:
       interrupt coalescing" and "Counts, thresholds and holdoffs".
     - ``events`` (revision B), "reset values": after the run's reset and
       before any moderation register is written, ``ID`` reads 0x1CB0_000B,
       events for vectors 5, 8, 40 and 63 are raised at once, and
       ``EVENT_COUNT`` reads 3, 2, 1 and 15 (after 17 events) for them while
       they are pending and zero in every word once they are taken. At
       ec308d1 it passes. With the RTL changed so that ``EVENT_COUNT`` shows
       only held vectors, it fails on all four counts.
