Protocol models
===============

We check two parts of the bridge with Murphi models before their RTL is
written: the link protocol between the two chips (``model/link.m``) and the
outbound pipeline that reads the write combiner's state and writes it a cycle
later (``model/pipeline.m``). Both are explicit-state models, generated into C
by rumur and compiled with ``cc -O2 -mcx16 -pthread``. ``make model`` runs the
passing configurations, and ``make -C model model-counterexamples`` shows that
each fix in the protocol is needed by taking it out and requiring the checker
to fail. ``THREADS`` sets the checker's threads (three by default).

Link model
----------

What it holds
~~~~~~~~~~~~~

Two sides, each with a transmitter and a receiver, talk over two lossy FIFO
channels. Side 0 issues requests (full-line writes, reads and events), and
side 1 commits them into its receive buffer, drains them, and answers reads
with completions, so both transmitters run the sequenced and replayed part of
the protocol. The model follows the interface specification, Link packets and
Link protocol, and the plan, Link protocol:

* sequence numbers, cumulative acknowledge, one nack after an error, drop until
  the expected sequence, re-acknowledged duplicates, go-back-N replay from a
  nack or from the replay timer;
* ack and freed counts rebuilt in every header and ack flit, an ack flit when
  a count changed, and a repeated ack in every idle period;
* credits per flit, taken at the first transmission only, with the freed count
  compared modulo its range;
* two-phase training with the peer-seen and sender-reset bits and the four
  rules on time, a side that is up ignoring flits with the bit clear while it
  confirms (B3), the snapshot of free flits, reset and plain rounds (with
  freed counts and credits kept through a plain round), and the side that was
  not reset failing its sent read, dropping its unacknowledged packets and
  queued completions, and marking the reads it has taken (S1);
* loss of any message, corruption of a header or control flit (the receiver
  drops flits until an idle gap) and of a packet's data (a bad CRC-32), and a
  core reset or a retrain of either side at any time.

The idle gap is a flag on the message that follows it. The transmitter sets it
before every replay and every training flit, and the repeated ack always has
one, since it follows 256 idle cycles.

The training rules use the same step. A hold-off ends, a confirm window
closes and a peer-seen bit is cleared at the next idle period. In the design
they are timers of 1,024 and 512 cycles, each longer than a training flit
takes to be answered, so that, as in the model, the flits in flight have
arrived when they expire.

Time passes in idle periods of 256 cycles. An idle period can only pass when
both channels are empty, no ack, nack or replay is waiting, no replay timer has
expired unserved, and each side that is training has sent a training flit
since its last change of state, because all of these take far less than 256
cycles. The replay timer expires after two idle periods without progress (the
design uses four, and two is the smallest number at which a repeated ack can
arrive before expiry).

Sizes
~~~~~

=============================== ======================== =====================
Item                            Model                    Design
=============================== ======================== =====================
Sequence numbers                modulo 4                 modulo 1024
Packets unacknowledged          2                        up to 512
Receive buffer                  2 flits                  128 flits
Freed count                     modulo 4                 modulo 1024
Replay buffer                   2 flits                  512 flits
Messages in flight              2 per direction          lane round trip
Write, read, event, completion  2, 1, 1, 2 flits         5, 1, 1, 5 flits
Read tags                       1                        64
=============================== ======================== =====================

The sequence range is twice the number of packets that can be unacknowledged,
the same ratio as in the design, so the receiver's ahead and behind windows
just fit. With a 2-flit buffer, writes are the packets that bind credits.

What it checks
~~~~~~~~~~~~~~

The checker keeps a packet number and a delivered flag on every replay buffer
entry, and marks messages that a side sent before its own core reset.

============================================= ==========================================
Check                                         Meaning
============================================= ==========================================
packet committed twice, out of order          every packet is committed once and in order,
                                              across replays and retrains
packet committed after its sender dropped it  no packet of a dropped round is committed
packet dropped by a round that no reset       packets are dropped only for a core reset
caused                                        that the side has not yet heard past
completion of a read issued before the        a read committed before a requester reset is
requester restarted                           never answered to the new requester
credits within the receive buffer             the available credit stays in 0 to 2
receive buffer overflow                       a committed packet always has room
no credit lost                                when nothing is held or in flight and the
                                              requester has the latest freed count, its
                                              credit is the whole buffer
acknowledge outside the unacknowledged        every ack and nack names a packet the
packets                                       transmitter holds, or the next one
no progress after a fault-free replay         with no fault, reset or retrain for 4 idle
timeout                                       periods, a side with unacknowledged packets
                                              sees its acknowledge advance
============================================= ==========================================

Deadlock is checked by the last line, which is a bounded progress counter, by
the credit invariant, and by rumur's own detection of states with no way out.
We tried rumur's liveness property first, but its proof runs at about 12,000
states a second, which is hours at these sizes.

Runs
~~~~

The full combination of faults, resets and retrainings exceeds the
five-minute budget by far (140 million states after 20 minutes, with no
error), so ``make model`` checks three configurations. The passing
configurations have had the four training rules of M1 and the freed counts
kept through a plain round (M2) from the start, so the switches added for M1
and M2 left their state counts as they were. The rule of B3 removes some
joins, and with them some states. The table gives the link runs on the model
of commit 0dcec1c on three threads, with that rule and with its switch
``CONFIRMING_IGNORES_CLEAR`` cleared, which gives the model as it was before.
``link_faults`` has no rounds after bring-up and did not change, so it was not
run again without the rule. The pipeline run is unchanged (below).

============= ============================================ =========== ======= =========== =======
Run           Environment                                  States      Time    Before B3   Time
============= ============================================ =========== ======= =========== =======
link_faults   loss and corruption; writes and events       24,178,644  148 s   24,178,644
link_resets   core resets of both sides and loss; reads    5,325,238   32 s    5,335,592   32 s
link_retrains retrainings of both sides and loss; writes,  24,006,874  113 s   24,172,430  121 s
              events
============= ============================================ =========== ======= =========== =======

The counts before B3 are the same as on the model of commit ecf192e, where the
three runs took 196, 43 and 158 s on two threads.

Corruption is therefore never combined with a reset, reads never with a
retrain, and writes never with a core reset.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Requests in one direction only. Side 0 has no receive buffer and gives no
  credits, and side 1 sends no requests.
* Partial writes, flushes, completions with error and write responses.
* Read generations and the read time-out. There is one tag.
* Lane deskew and alignment, and the CRCs themselves. A corrupted flit is
  always detected, and an idle gap is never lost or created by an error.
* The timing of the four-cycle ack and of piggybacked counts.
* Two identical training flits in flight at once. A flit is sent again only
  once its copy has arrived or been lost, which changes no receiver state.
* The 16-error and deskew-overflow triggers, which are a retrain at any time.
* The number of rounds that one retrain takes. Every timer ends in an idle
  period, when no flit is in flight, so the joiner's peer-seen window and the
  starter's hold-off always end together, and the race of B3 (a cleared bit
  that reaches the starter just after it went up) cannot occur. The model
  shows that the rule for B3 keeps every other property, and the bench counts
  the rounds.

Pipeline model
--------------

What it holds
~~~~~~~~~~~~~

The model is one rule per clock cycle, written as the RTL will be, with the
next state computed from the current one. Its inputs in each cycle are one
request from the AXI side (a write with its byte mask, a read or an event), a
credit for the request queue head, and an age timer that may expire on one
line.

* Stage 1 takes the request and compares its line address with the tags of
  every line that is valid and not draining, and with the line that stage 2
  allocates in the same cycle (the in-flight bypass). The result is registered.
* Stage 2 merges a write into the hit line, or allocates a free line. With no
  free line it stalls both stages and starts the oldest live line draining. A
  full line starts draining. A read that hits a live line starts it draining
  and is queued behind it. An event starts every live line draining and is
  queued behind them.
* The request queue holds drained lines, reads and events in order. Its head
  leaves in a cycle with credit, is applied to the remote memory (the link
  keeps order), and frees its line.

There are 2 lines, 2 line addresses of 2 bytes each, and 3 queue entries.

The data is held relative to the image that the accepted writes give in
acceptance order. Each write inverts the bytes it writes, so any two writes
to one byte differ, accepting a write flips those bytes wherever they are
held, and a value of zero everywhere means the remote memory is right. This
keeps the absolute image out of the state.

What it checks
~~~~~~~~~~~~~~

============================================ ==========================================
Check                                        Meaning
============================================ ==========================================
two entries for one line                     at most one live line per line address
write merged into a draining line            a draining line is never written
read returns data other than that of the     a read sees every write accepted before it
writes before it                             and none after it
event delivered before a write accepted      an event leaves after every write accepted
ahead of it                                  before it, and before any after it
remote memory after the link follows         once empty, the remote memory holds the
acceptance order                             last accepted write in every byte
every draining line queued once              each draining line has exactly one queue entry
write waits for room with no line draining   a stall for room always has a line draining
============================================ ==========================================

The last two are the deadlock check. Every stall then ends once the queue head
gets credit, and no state is left without a rule that changes it, which rumur
checks as well. The liveness property "everything drains" holds too, but its
proof takes over ten minutes, so it is not part of the run.

============= ============ =======
Run           States       Time
============= ============ =======
pipeline      1,518,060    116 s
============= ============ =======

What it leaves out
~~~~~~~~~~~~~~~~~~

* Bursts, the B channel, and the non-bufferable and non-modifiable drains. A
  drain at any time is covered by the age timer input.
* The age order of lines. Lines that start together drain in line order, and
  the line drained for room is the lowest live one.
* The room drain ahead. The RTL drains its four oldest lines once 28 newer
  ones are open, before any write needs the room. The model drains a line
  when a write needs room, and the drains ahead are drains at any time, which
  the age timer input covers.
* The staging banks and the link. A line is read and freed as it leaves.
* Completions, which do not pass through the queue.

Counterexamples
---------------

Each fix below is a switch in a model. ``make -C model model-counterexamples``
takes it out and passes only if the checker stops on the expected error. The
steps are the rules fired in the trace, over two or more runs, since rumur's
parallel search does not always find the shortest trace. The latest run, on
the model of commit 0dcec1c with the rule of B3, is included, and every
variant failed on its expected error.

====================================== ============== ======== ============================
Fix taken out                          Run            Steps    Error
====================================== ============== ======== ============================
Stale mark on reads (S1)               link_resets    35 to 50 completion of a read issued
                                                               before the requester restarted
Replay timer restart (S2)              link_faults    28 to 38 no progress after a
                                                               fault-free replay timeout
Snapshot and zeroing in one step (S3)  link_resets    28 to 41 no credit lost
Sender-reset bit (S4)                  link_retrains  15 to 25 packet dropped by a round
                                                               that no reset caused
All four training rules (M1)           link_resets    11 to 18 packet committed after its
                                                               sender dropped it
Hold-off (M1, rule 1)                  link_resets    15 to 22 packet committed after its
                                                               sender dropped it
Confirm window (M1, rule 2)            link_resets    54 to 61 no credit lost
Peer-seen timeout (M1, rule 3)         link_retrains  50 to 63 no progress after a
                                                               fault-free replay timeout
No new packet before hearing from the  link_resets    26 to 34 packet dropped by a round
peer (M1, rule 4)                                              that no reset caused
The rules on the responder (side 1)    link_resets    18 to 24 packet committed after its
                                                               sender dropped it
The rules on the requester (side 0)    link_resets    20 to 23 acknowledge outside the
                                                               unacknowledged packets
Freed counts kept through a plain      link_retrains  37 to 50 credits above the receive
round (M2), credit rebuilt from the                            buffer
first ack instead
Freed counts kept through a plain      link_retrains  33 to 50 no credit lost
round, credit rebased on the snapshot
alone instead
In-flight bypass (R3)                  pipeline       4 to 5   two entries for one line
In-flight bypass (R3), ownership       pipeline       5        read returns data other than
check off                                                      that of the writes before it
====================================== ============== ======== ============================

S1. Side 0 sends a read and is reset. Side 1 commits the read, joins the reset
round, drains the read to its master and answers it later. The completion
reaches side 0's new read of the same tag.

S2. A write is lost, and the receiver, having seen nothing, sends its repeated
ack with the old sequence every idle period. When that ack restarts the timer,
the timer never expires and the write is never replayed.

S3 (as it was before the fix: training flits carry the current free count and
the freed count is zeroed on going up). Side 0 is reset while side 1 holds one
flit. Side 1 joins the reset round, and its training flit reports 1 free flit.
The flit is then drained, and side 1 zeroes its freed count when it goes up,
so the freed flit is counted nowhere and side 0 stays one credit short.

S4. Without the bit every round restarts the numbering. After a retraining,
side 0 drops an unacknowledged write as lost although neither side was reset.

M1. The traces are described below, under Findings against the specification.
With the rules on one side only, the side without them is reset twice in
bring-up and goes up on a flit of the earlier round, so a side that follows
the rules does not protect a peer that does not.

R3. Two writes to line 0 in consecutive cycles both miss, since the first one's
allocation is not yet in the tags, and take two live lines. With only the data
checks, the checker finds a shorter variant: a read in the cycle after a write
misses the line being allocated, is queued ahead of its drain, and returns old
data.

S5 (dropping until an idle gap after a bad header) has no switch, because the
model has no flit boundaries inside a packet to get wrong.

Findings against the specification
----------------------------------

Stale training flits
~~~~~~~~~~~~~~~~~~~~

With the training handshake as the interface specification, Training, gives
it, a side can go up on a training flit that the peer sent in an earlier round.
A shortened trace (side 0 is A, side 1 is B, both just reset):

#. B receives A's flit and sends a flit with peer-seen set.
#. B is reset while that flit is in flight, and B's next flit has peer-seen
   clear.
#. A receives B's old flit and goes up. A sends a read with sequence 0.
#. B receives A's flit with peer-seen set, sent in answer to the old B, and
   goes up.
#. B's flit with peer-seen clear reaches A, which is up, so A takes it for a
   peer reset: it drops the read as lost and restarts at sequence 0.
#. The read reaches B, which is up and expects 0, and commits it. B now
   expects 1 while A sends 0, so A's next packet is taken for a duplicate and
   acknowledged without being committed.

No handshake over a lossy channel can tell such a flit from a new one without
state that survives a core reset, so the fix has to be a rule on time. The
interface specification, Training, now has four rules, which the passing runs
include:

#. A side that starts a round (its own core reset, or a retraining it starts)
   ignores every training flit it receives for a hold-off of 1,024 cycles.
#. A side stops sending training flits with peer-seen set 512 cycles after
   going up, even if it has heard nothing from the peer.
#. A side in training that has seen the peer but is not up 512 cycles later
   clears its peer-seen bit, so that the peer sees a new round.
#. A side sends no new packet in a round until it has received a packet, ack or
   nack from the peer in that round.

Each rule is needed. Taken out alone, rules 1, 2 and 4 fail in
``link_resets`` and rule 3 fails in ``link_retrains`` (table above). With the
rules on one side only the model fails in both directions: the side without
them is reset twice in bring-up and goes up on a flit of its earlier round.
Both chips must therefore follow all four, and so must the behavioural peer of
the bench, since a bridge that follows them does not protect a peer that does
not. Rule 4 is there because rule 3 otherwise makes a fault-free bring-up lose
a read: a side goes up, sends the read, and then joins the peer's restarted
round.

The hold-off must cover the peer's confirm window and the time it takes to
answer a training flit, and the confirm window must be longer than that answer
time. The specification derives both for a lane round trip of up to 450
cycles.

An earlier attempt that marked training flits with the sender's up state,
without any rule on time, still failed after two quick resets of one side, and
the model also showed a write being lost after a double reset. Neither happens
with the four rules above.

Freed count in a plain round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification used to zero the freed count at the start of every
round and, in a plain round, to rebuild the credit from the peer's snapshot and
its first ack after going up, less the request flits unacknowledged at or after
that ack or sent since. With ``REBUILD_FROM_FIRST_ACK`` set the model holds
that rebuild as the RTL had it. The bound is the first ack of the round, taken
while training once a training flit of the round has arrived, and a side sends
its first ack before it takes any packet. Because the credit can go below zero
in between, the run widens the freed count to modulo 8 and keeps the charged
flits apart from it. ``link_retrains`` then fails with credits above the
receive buffer. The shortest trace (37 steps, side 0 is A, side 1 is B):

#. Both sides are up. B starts a retraining with a snapshot of 2 free flits,
   and drops a write that A sends meanwhile.
#. A joins B's round, B goes up on A's answer, and B's first ack (expected
   sequence 0) is lost.
#. A goes up, charges its unacknowledged write (2 flits) against B's snapshot,
   which leaves no credit, and replays the write.
#. B commits the write, drains it, and sends an ack that expects sequence 1,
   with a freed count of 2.
#. That is the first ack A receives in the round, so A takes the write as
   committed before the snapshot and returns its 2 flits. The freed count
   returns them again, and A holds 4 credits for a 2-flit buffer.

The fix is the rule that the model already held. Freed counts and credits
carry on through a plain round, and a side zeroes its count and takes its
snapshot only at its own reset and when it learns that the peer was reset. The
specification and the RTL now follow it. The rebuild cannot be the snapshot
alone either: with ``REBASE_ON_RETRAIN`` set, the credit is taken from the
snapshot with nothing subtracted, and a write that was in flight at the start
of the round is counted twice.

Rounds of a one-sided retrain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench found that one write to ``LINK_CONTROL`` took four rounds with the
four rules (B3), which the model cannot show (What it leaves out). In the
design the starter ignores every flit for its 1,024-cycle hold-off, while the
joiner's 512-cycle peer-seen window runs out and it sends a flit with the bit
clear. Around the end of the hold-off this happens again, and when that flit
reaches the starter just after it went up on an earlier flit, the starter
joins a new round.

Such a flit always left the joiner before the joiner took the starter's
answer, and that answer is back within 497 cycles. The fix is that a side that
is up ignores flits with the bit clear while it still confirms, which is
``CONFIRMING_IGNORES_CLEAR`` in the model, and the three runs pass with it.

We first tried a longer peer-seen window for the joiner (the hold-off and a
confirm window), so that it would not clear its bit while the starter is in
its hold-off. ``link_resets`` failed on it after 41 steps with a packet
dropped by a round that no reset caused. The joiner's flits with the bit set
outlast the hold-off of a peer that was reset after the join, so the new peer
goes up on an answer to its earlier incarnation, which is what the hold-off is
there to prevent. The window would have to exceed the hold-off and the
hold-off the window, so no length of it works.

Decisions
---------

These are the points that the interface specification and the plan leave open,
and how the models settle them. They should go into the specification.

* The four training rules above, now in the specification with a hold-off of
  1,024 cycles and a confirm window of 512.
* The model takes the snapshot and zeroes the freed count when a side learns
  that a round is a reset round: at its own core reset, or at the first
  training flit of the round with the sender-reset bit set. The peer takes the
  snapshot from the flit with peer-seen set that brings it up. The
  specification now has this rule too (M2).
* The acknowledge and freed fields of a header are used only when the whole
  packet passes its checks.
* Any header or control flit that fails its check, including a training flit
  while up, causes one nack and dropping until an idle gap, then dropping until
  the expected sequence arrives.
* The repeated ack of an idle period always follows an idle gap, so a receiver
  that is dropping after a bad header recovers on it even when the peer has
  nothing to replay. Without that gap the model deadlocks.
* A duplicate is acknowledged again also while the receiver waits for the
  expected sequence after an error.
* A nack naming the next sequence to be sent acknowledges everything and
  starts no replay.
* A completion for a tag that is not outstanding is dropped and counted, as
  for a stale generation.
* At a peer reset every outstanding read fails with SLVERR, whether it was
  already sent or still waited in the request queue, as the interface
  specification says under "Link protocol" (Training) and "Reads". The link
  model sends requests as they are issued, so it has no queued reads and does
  not exercise this case.
* A side that goes up in a plain round replays at once, before the peer may be
  up. Such a replay can be dropped and then waits for the replay timer. This is
  correct but slow, and replaying after hearing from the peer would be better.
* In stage 2 a registered hit counts only if the line is still valid, not
  draining and has the same tag, since the line may have started to drain or
  been freed and reused since stage 1.
* The age timer does not start a drain in a cycle in which stage 2 writes the
  same line. It expires in the next cycle.
* A write with no free line stalls stages 1 and 2 and starts the oldest live
  line draining if none is draining. A read or event stalls while the request
  queue lacks room for it and the drains it starts.
