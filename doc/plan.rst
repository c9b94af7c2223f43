Plan of icb
===========

The design
----------

``icb`` is the interchip memory-window bridge of the DSP. It joins the fabric to
one chip-to-chip serial link, so that our cores and the PCIe root port behind
the fabric can read, write and raise interrupts in the memory of the chip at the
other end, and that chip can do the same to us. The peer is another DSP or an
FPGA. The die carries two bridges, one per link.

Seen from the fabric, the bridge is an AXI4 slave for our requests, an AXI4
master for the peer's requests, and a pair of event ports. An outbound burst is
decoded by one of ``WINDOWS`` windows (4, see "Size"), translated to a remote
address, and byte-swapped for a big-endian peer. Writes are merged into 64-byte
lines in a write combiner and cross the link as a header and four data flits.
Each read line takes one of 64 tags, and its data come back out of order into a
reorder buffer that hands them to the AXI slave in order. Inbound packets pass
through a 128-flit receive buffer and four inbound windows to the AXI master,
whose read data go back to the peer as completions. Events cross as single-flit
packets and are raised on the far side as interrupts of seven priority levels.

The link carries 128-bit flits over four 32-bit lanes, one flit per cycle. It is
reliable: every packet has a sequence number and a CRC-32, the receiver
acknowledges cumulatively, and the transmitter keeps a 512-flit copy of what is
unacknowledged and replays it go-back-N. Requests wait for credits of the peer's
receive buffer, and training realigns the lanes after a reset or a run of
errors.

A register ring at 100 MHz configures the bridge. A 288-bit bus between the two
blocks to our west and east runs straight through, with two pipeline stages that
belong to the neighbours.

The bridge is one flat hard block on ASAP7 with 18 SRAM macros, closed at
1.0 GHz at SS. The requirements estimate 48,000 cells. The first synthesis
gave about 85,600 cells and 20,000 flops, and the outline is sized from that
netlist (see "Size"). We keep one level because a second level
would add budgets, views and flat timing and buy nothing at this size. The
block itself is what chip integration places twice. Revision B adds interrupt
coalescing and must fit the same outline and pins, so revision A's outline
and pin order are frozen once it is signed off.

Clocks, resets and modes
------------------------

============ ================================ ======================= ===========================
Clock        Period                           Pin                     Domain
============ ================================ ======================= ===========================
``core_clk`` 1.0 ns in ``func``, 10 ns in     north edge, centre      everything but the ring node
             ``shift``
``ring_clk`` 10 ns, asynchronous to           northwest corner        ring node
             ``core_clk``
============ ================================ ======================= ===========================

Each clock has its own reset pin (``core_rst_n``, ``ring_rst_n``), active low,
asserted asynchronously and released through ``icb_reset_sync``. Every other
flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous clear. The synchronized core reset reaches about 20,000 flops, so
every unit registers it again locally and the reset net is timed like data.

A reset of one domain leaves the other running. A core reset also resets the
fabric side of both AXI interfaces, so no burst is left half done, and the link
retrains afterwards because the peer was not reset with us. A ring reset clears
the ring node alone and keeps every register value. Ring accesses always get
exactly one response, with an error status when either domain is reset under
them. The interface specification gives the exact behaviour at the pins
(*Interface of icb*, sections "Reset of one domain" and "Pass-through and ring").

There are two timed modes. ``func`` holds ``scan_en`` and ``test_mode`` at 0 by
case analysis. ``shift`` holds ``test_mode`` and the scan flops' ``SE`` pins at
1 and runs both clocks at 10 ns. It leaves ``scan_en`` itself free, because
OpenSTA passes no clock through a clock gate whose ``SE`` is held at 1, and the
flops behind the gates would then have no shift path timed. Capture uses the
functional paths and is not timed as a mode of its own. The implementation
flow repairs timing under a third SDC of its own, which runs ``core_clk`` at
1 ns, leaves ``scan_en`` and ``test_mode`` free and gives ``scan_en`` the
shift SDC's budget. The flow's constraint check fails when either mode
times an endpoint that this SDC does not, or gives one less slack than it
does.

Signals cross between the clocks only through ``icb_sync``, the reset
synchronizers and the ring node's request and acknowledge handshake, whose
address and data are held steady until they are acknowledged. Each crossing is
bounded by ``set_max_delay 1.0 -ignore_clock_latency`` with
``set_false_path -hold``. Inside one clock there are no false or multicycle
paths.

Units and pipeline
------------------

The units fall into an outbound group, a link group and an inbound group. Every
unit registers its outputs, so the request path is registered at every unit
boundary.

========================== ========================================================= ===============================
Unit                       Holds                                                     Macros
========================== ========================================================= ===============================
``icb_axi_slave``          skid buffers of the five channels, burst to line split,
                           B and R order by acceptance
``icb_window``             ``WINDOWS`` base, mask and translation compares
``icb_swap``               byte-lane swap of data and strobes
``icb_write_combiner``     32 lines of 64 bytes, line-address CAM in flops,          2 x ``fakeregfile_128x64``,
                           drain policy, request order                               2 x ``fakeregfile_32x46``
``icb_read_tags``          free list of 64 tags, generations, tag context and its    2 x ``fakeram7_64x28``
                           write queue, read time-out
``icb_reorder``            completion data by tag, in-order release to R             4 x ``fakeregfile_128x64``
``icb_link_tx``            request queue and scheduler, two staging banks, header,
                           CRCs, sequence, credits, lane striping
``icb_replay``             512-flit replay copy, ack and nack handling, replay timer 4 x ``fakeram_256x64``
``icb_link_rx``            per-lane deskew, flit assembly, CRC and sequence check,
                           ack and nack requests, dispatch
``icb_rx_buffer``          128-flit request buffer, freed count, stale marks         2 x ``fakeregfile_128x64``
``icb_inbound``            four inbound windows, AXI4 master, inbound ordering
``icb_completion_queue``   read data waiting for the transmitter, 32 slots           2 x ``fakeregfile_128x64``
``icb_events``             outbound event queue, 64 inbound pending vectors
``icb_ring_node``          ring node in ``ring_clk``, handshake into ``core_clk``
``icb_regs``               configuration and status registers
``icb_passthrough``        the neighbours' two 288-bit stages
========================== ========================================================= ===============================

The top ``icb`` only connects them. SRAMs, clock gates and synchronizers sit
behind the wrappers ``icb_sram_2p_128x64``, ``icb_sram_2p_32x46``,
``icb_sram_1p_64x28``, ``icb_sram_1p_256x64``, ``icb_clock_gate``, ``icb_sync``
and ``icb_reset_sync``.

Outbound
~~~~~~~~

The AXI slave registers every channel at its pins and splits each burst into
64-byte line requests, one per cycle. Responses leave in acceptance order
whatever their ID, so a bufferable write's B can wait behind the B of a
non-bufferable write accepted before it.

Window decode takes three cycles. The 48-bit address is registered once for
every group of four windows (duplicated registers that cut its fanout), compared
against every window in the next cycle, and in the third the lowest-numbered
hit selects translation and swap mode. A miss answers DECERR and sends nothing.
The swap select is registered and meant to be duplicated for every 32 data
bits, and the swap itself is one cycle of muxes. Yosys merges identical flops,
so the netlist has one copy of the swap select, and its fanout is left to
buffering. This is a known weakness. The per-group address copies survive,
because each has its own clock gate.

The write combiner looks a line address up in its 32-entry CAM in two cycles
(compare, then resolve the hit). It also compares the address with the
allocation in flight, so two writes to one line in consecutive cycles find the
same entry. A line that has started to drain can no longer be hit, and a later
write to it opens a new entry that drains after it. Data go into the two data
macros under the byte mask, and the byte valids and line attributes into the
two 32x46 macros. The line attributes are kept in flops, and the 28 spare bits
of the valid macros are unused. Lines are allocated in ring order, so the line
at the allocation pointer is the oldest. The age timer ticks every
max(1, ``COMBINE_AGE``/4) cycles and a line drains on its fourth tick. An
expired line closes in the first cycle in which the request queue has room,
the oldest first, and the write behind it goes on while the queue is full, so
that lines keep opening while the transmitter drains the queue and the slot at
the allocation pointer is the first to come free. The drain
rules are those of the interface specification ("Writes"). The combiner also puts reads, events and flushes in line behind the
writes they follow, so the request stream that it hands to the transmitter is in
acceptance order.

The tag free list is a circular FIFO of 64 tag numbers in flops, filled with 0
to 63 at reset. The granted tag is a register, and the only loop is the head
pointer increment and a 64-to-1 read of six bits, about ten gate levels, so one
tag is granted every cycle. Flushes take their tag from the same list. A read
tag goes back to the tail when its line is released from the reorder buffer
(its last beat has left the SRAM, or its error beats have gone out), and a flush
tag when its write response is committed. Each tag has a 2-bit generation that
the request carries and the answer echoes. A tag whose read
timed out stays out of the free list until its late answer has been dropped or
the peer is seen to reset. Grants write the tag context through a 16-entry
queue in flops, which writes the single-port macro in cycles without a
completion read.

The reorder buffer holds four beats per tag. The receiver writes completion data
straight into slot ``tag*4+beat`` as it arrives, and lines are released in
allocation order from a FIFO of tags, so R data for one ID stay in order. The
reorder buffer reads a line's tag context once, when its tag reaches the head
of the allocation order, and the read time-out (which runs from the context
write) is checked on that head line.

Committed completions reach the read tags only. The read tags give the AXI
slave its flush results (``flush_done``, ``flush_abort``) and the reorder
buffer a state per tag. ``tag_busy`` means that the tag waits for an answer, so
a timed-out tag stays busy and its late answer is committed, dropped and
counted.

When we learn that the peer was reset, the read tags fail every read and flush
that waits for an answer, and the AXI slave fails the rest of every read burst
accepted before that point. The combiner and the transmitter drop the queued
requests of the failed tags, so none of them reaches the link.

Link
~~~~

The transmitter takes requests from the combiner, completions and write
responses from the completion queue, and replays from the replay buffer. It has
two staging banks of four data flits and a byte mask each. One bank goes out on
the lanes while the other is filled from the combiner or the completion queue
and its data CRC is computed, one flit per cycle. A request is staged before
its credits are back, so staging stays out of the credit loop, and it keeps
its queue entry and its combiner line until its header leaves. An answer that
finds both banks taken while the first request lacks credit takes back the
bank of the younger request, which is staged again later. Answers and
requests that have their credits take turns while both wait. When a header
leaves, first time or replayed, the transmitter fills in the current ack and
freed counts and finishes both CRCs in one cycle, then stripes the flit over the
lanes and registers it at the pins. Control flits go out only between packets.

The replay buffer keeps every packet with its data CRC in place of the final
CRC. It is single-port, written while new flits go out and read only during a
replay, which sends no new flits. Its two-cycle read latency is hidden
by the two idle cycles that precede every replay.

The receiver registers the lanes at the pins, deskews each lane in a FIFO, and
assembles flits. A header with data is checked by its CRC-16 in its own cycle,
and its data flits are steered into the receive buffer or a reorder slot only
when that check passes and the sequence number is the expected one. The CRC-32
of a packet covers the data flits first and the header last, although the
header arrives first. Because the CRC is linear, the receiver computes the
header's share while the data flits arrive, and in the compare cycle it advances
the data CRC over 128 bits and adds that share. A good CRC-32 and the expected
sequence number commit the packet.

The receive buffer stores request flits as they arrive and commits a packet by
moving its write pointer. It counts the flits that the inbound unit takes out
(the freed count that goes back to the peer) and marks packets committed before
the last peer reset (``rxb_stale``).

Inbound
~~~~~~~

The inbound unit reads committed request packets in link order, looks the
address up in four inbound windows (compared like the outbound ones, without
swap) and drives the AXI master. The master sends only aligned 64-byte
INCR bursts of four beats and keeps up to 16 reads outstanding. Read data go
into the completion queue, 32 slots of four beats, from which the transmitter
copies them into a staging bank. The ordering rules are in the interface
specification ("AXI4 master").

The event unit keeps outbound events in a queue and hands them to the combiner,
which releases each one after the lines written before it. Inbound, it holds a
pending bit and a level for each of the 64 vectors. Finding the highest pending
level and then the lowest vector at that level is a 64-way selection, so it is
pipelined over two cycles (per-level OR trees, then a priority pick within the
level).

The ring node runs on ``ring_clk``, forwards or answers ring packets, and hands
register accesses to ``icb_regs`` through the handshake. The pass-through is two
rows of 288 flops with no enable and no reset.

Unit connections
----------------

The units fall into three groups that meet on a few streams: the outbound
group (``icb_axi_slave``, ``icb_window``, ``icb_swap``, ``icb_write_combiner``,
``icb_read_tags``, ``icb_reorder``), the link group (``icb_link_tx``,
``icb_replay``, ``icb_link_rx``, ``icb_rx_buffer``) and the inbound group
(``icb_inbound``, ``icb_completion_queue``, ``icb_events``, ``icb_ring_node``,
``icb_regs``, ``icb_passthrough``). Types come from ``icb_pkg``. Every stream
with a ready is a valid/ready handshake that transfers when both are high; the
others are one-cycle pulses that the receiver must take.

Read ports into another group's SRAM return data exactly two cycles after the
enable (the macro, then the wrapper's output register), and may be used every
cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``req_valid/ready``, ``req``
     - combiner
     - link_tx
     - request queue entry (``request_t``), in acceptance order
   * - ``comb_rd_en``, ``comb_rd_addr``
     - link_tx
     - combiner
     - read data word ``line*4+beat`` (7 bits)
   * - ``comb_rd_data[127:0]``
     - combiner
     - link_tx
     - that word, two cycles later
   * - ``comb_mask_rd_en/line``
     - link_tx
     - combiner
     - read a line's 64-bit byte mask
   * - ``comb_mask_rd_data[63:0]``
     - combiner
     - link_tx
     - that mask, two cycles later
   * - ``comb_release_valid/line``
     - link_tx
     - combiner
     - the line's write has left on the lanes, so the line may be reused
   * - ``cpl_wr_en/addr/data``
     - link_rx
     - reorder
     - completion data flit into slot ``tag*4+beat`` (8 bits)
   * - ``cpl_done_valid``, ``cpl_done``
     - link_rx
     - read_tags
     - a committed completion, completion error or write response (``completion_done_t``), one per cycle at most
   * - ``flush_done_valid/tag/status``, ``flush_abort``
     - read_tags
     - axi_slave
     - a flush's write response, or every waiting flush aborted at a peer reset
   * - ``tag_gen``, ``tag_busy``
     - read_tags
     - link_rx
     - generation (64 x 2 bits) and outstanding flag per tag
   * - ``evt_out_valid/ready``, vector, level
     - events
     - combiner
     - an outbound event, ordered behind earlier writes
   * - ``cpl_valid/ready``, ``cpl``
     - cplq
     - link_tx
     - completion to send (``completion_t``)
   * - ``cplq_rd_en/addr``
     - link_tx
     - cplq
     - read data word ``slot*4+beat`` (7 bits)
   * - ``cplq_rd_data[127:0]``
     - cplq
     - link_tx
     - that word, two cycles later
   * - ``cplq_release_valid/slot``
     - link_tx
     - cplq
     - the slot is copied into a staging bank
   * - ``rxb_valid/ready``, ``rxb_flit``, ``rxb_first``, ``rxb_last``, ``rxb_stale``
     - rx_buffer
     - inbound
     - flits of committed request packets in link order, with header and last marks; ``rxb_stale`` marks a packet committed before the last peer reset
   * - ``link_up``
     - link_tx
     - all
     - the link is up
   * - ``peer_abort``
     - link_tx
     - read_tags, axi_slave, combiner
     - pulse: we have learned that the peer was reset
   * - ``peer_reset``
     - link_rx
     - link group, inbound group
     - pulse: the link comes up from a round in which the peer was reset and we were not
   * - ``window_cfg``, ``inbound_cfg``
     - regs
     - window, inbound
     - ``window_cfg_t`` per window
   * - ``link_cfg``
     - regs
     - combiner, tags, link_tx
     - ``link_cfg_t``; ``retrain`` is a one-cycle pulse
   * - ``stat_*``
     - all
     - regs
     - counter increments

Link protocol
-------------

The packet format and every rule at the lanes are in *Interface of icb*,
sections "Link packets" and "Link protocol". This is the outline.

A packet is a header flit and zero, four or five data flits, sent without a
pause. Reads, events, flushes, write responses and error completions are a
header alone, full-line writes and completions carry four data flits, and a
partial write carries its byte mask and then four data flits. Ack, nack and
training flits are single control flits with no sequence number, and they are
never replayed.

Each side numbers its packets modulo 1024 and accepts only the next number. The
receiver acknowledges cumulatively, sends one nack after an error and drops
everything until the nacked packet comes back, and re-acknowledges duplicates.
The transmitter replays go-back-N from a nack, or from its oldest
unacknowledged packet when the acknowledged sequence has stalled for 1,024
cycles. Every header carries the current ack and freed counts, so acks and
credits ride on traffic and an ack flit is needed only when no header will
leave soon.

Writes, reads, events and flushes form one request queue in acceptance order.
Its head waits until the peer's receive buffer has a credit for each of its
flits. Completions and write responses take no credit, because every
outstanding tag already owns its reorder slot, and they pass the queue, so the
request queue cannot block an answer and the link cannot deadlock.

Training aligns the lanes on an alignment word that every training flit carries
on each lane. We call it a reset retraining when either side's training flits
carry the sender-reset bit, and a plain retraining otherwise. A reset retraining
restarts the link state, and a plain retraining only realigns the lanes and
replays.

Link protocol decisions
~~~~~~~~~~~~~~~~~~~~~~~

A second review of the plan worked the link protocol through resets, lost
control flits and corrupted headers. Its six cases all held, and *Interface of
icb* now has the fixes below. The design review table lists them as S1 to S6.

*Stale completions after a peer reset (S1).* After our core reset our tags and
generations start again from tag 0 generation 0, while the peer still holds
reads that we sent before the reset. Its completion for such a read, sent with a
valid new sequence number, would answer our new read of the same tag with the
wrong data. So when the link retrains after a peer reset, the side that was
not reset marks every read it has already committed, in its receive buffer or at
its AXI master. The read still completes on the fabric, its data are discarded,
and no completion is sent.

*Replay timer (S2).* When an ack flit repeats the same acknowledged sequence,
it must not restart the replay timer, or a single lost nack would stall the link
for good. The timer restarts only when the acknowledged sequence advances, when
a replay starts, or when a packet enters an empty replay buffer.

*Credits across training (S3).* Flits that the receive buffer frees while the
link trains used to be lost, since the freed count was zeroed on going up. At a
90-cycle round trip that is up to about 90 credits, which cuts the write rate to
a third until the next reset. Now each side takes a snapshot of its free flits
and zeroes its freed count in the same cycle, at its own reset and when it
learns that the peer was reset, sends the snapshot in every training flit, and
does not zero anything on going up.

*Retraining without a reset (S4).* Retraining after errors was taken for a
reset, which lost writes and leaked read tags. The training flit now carries a
sender-reset bit. When neither side sets it, only the lanes are realigned.
Sequence numbers, tags, queues, freed counts and credits are kept, and both
sides replay from their oldest unacknowledged packet.

*Resynchronizing after a bad header (S5).* After a header fails its check, the
receiver cannot tell where that packet ends, and a data flit could be taken for
a header or, worse, for a training flit with the peer-seen bit clear. So the
receiver drops flits until it has seen two idle cycles in a row. The transmitter
never pauses inside a packet and leaves two idle cycles before every replay and
every training flit, which gives the receiver its restart point.

*Non-bufferable writes (S6).* The plan returned B for every write once its
data were in the combiner and tested ``AWCACHE[1]`` for bufferability. Bit 0 is
Bufferable and bit 1 is Modifiable. A write with ``AWCACHE[0]`` clear now drains
its lines at once and sends a tagged flush behind them. The peer answers the
flush with a write response after every earlier write has its B, and only then
do we return B, with the peer's status.

*Interface of icb* leaves the following points open, and we settled them this
way.

* *Freed count in a plain retraining.* Freed counts and credits carry on
  through a plain round. A side zeroes its freed count and takes its snapshot
  only at its own reset and when it learns that the peer was reset. An earlier
  rule zeroed the count in every round and rebuilt the credit from the peer's
  first ack after going up, and the link model showed that it over-counts when
  that ack is lost.
* *Stale flushes.* A flush committed before a peer reset is marked like a read,
  waits for the earlier writes as usual, and sends no write response. An old
  write response would otherwise match a new flush or read with the same tag.
* *Control flits between packets.* An ack, nack or training flit goes out only
  between packets, never between the flits of one, because the receiver parses
  data flits by count and would take a control flit for payload.
* *Flush tags.* A flush takes its tag from the read tag list. Every answer
  packet (completion, error completion, write response) therefore answers one
  of the peer's 64 tags, which bounds the answers in flight (see "Replay" under
  "Budgets").
* *Write response status.* A write response carries OKAY or SLVERR. The peer
  reports an inbound window miss as SLVERR and never sends DECERR, so a
  non-bufferable write gets OKAY or SLVERR from the peer, DECERR only from a
  local window miss, and SLVERR when the peer resets before answering.

Ordering
--------

Writes, reads, events and flushes leave on the link in acceptance order,
because they go through one request queue. On the outbound side a read that hits
a line in the combiner drains that line first, and an event drains every line
written before it, so neither a read nor an interrupt overtakes the data before
it. The inbound side keeps link order at the AXI master, with the rules of
*Interface of icb*, section "AXI4 master": the next write waits for the previous
write's address and data, a read waits for the B of an earlier write to its
line, and an event or a flush waits for the B of every earlier write. What the
fabric sees when requests meet on one line is listed in section "Requests that
meet" of the same document.

Memories
--------

==================================== ============================ ========================= ==============================
Use                                  Macros                       Wrapper                   Organisation
==================================== ============================ ========================= ==============================
combiner data                        2 x ``fakeregfile_128x64``   ``icb_sram_2p_128x64``    32 lines x 4 beats x 128 bits
combiner byte valids                 2 x ``fakeregfile_32x46``    ``icb_sram_2p_32x46``     32 lines x 64 bits (28 unused)
tag context                          2 x ``fakeram7_64x28``       ``icb_sram_1p_64x28``     64 tags x 56 bits
reorder buffer                       4 x ``fakeregfile_128x64``   ``icb_sram_2p_128x64``    64 tags x 4 beats x 128 bits
replay buffer                        4 x ``fakeram_256x64``       ``icb_sram_1p_256x64``    512 flits x 128 bits
receive buffer                       2 x ``fakeregfile_128x64``   ``icb_sram_2p_128x64``    128 flits x 128 bits
completion queue                     2 x ``fakeregfile_128x64``   ``icb_sram_2p_128x64``    32 slots x 4 beats x 128 bits
==================================== ============================ ========================= ==============================

========================== ===== ============== ==========
Macro                      Count Size (um)      Area (um2)
========================== ===== ============== ==========
``fakeregfile_128x64``     10    8.36 x 33.6    280.9
``fakeregfile_32x46``      2     6.08 x 16.8    102.1
``fakeram7_64x28``         2     14.63 x 6.0    87.8
``fakeram_256x64``         4     16.72 x 42.0   702.2
========================== ===== ============== ==========

Two macros side by side make every 128-bit word. The two-port macros have a
per-bit write mask, which the combiner uses for byte writes.

Every macro sits behind its wrapper, which registers the read data, so a read
returns exactly two cycles after its enable and holds until the next read. A
two-port read of the word being written in the same cycle returns the old word,
so a unit starts reading a line or slot at least one cycle after its last write
to it. Contents are undefined after power-up, so no unit uses a word that it has
not written since reset.

The macros' Liberty has a typical corner only. The macros therefore carry a 10%
derate, and every figure that rests on their timing or power is an estimate.

The two single-port macro pairs have simple schedules. The tag context is read
once per completion (one cycle in five at most) and written from its queue in
the other cycles. The replay buffer is written while new flits go out and read
only during a replay.

Ports
-----

The ports are listed pin by pin in *Interface of icb*. Every port is registered
next to its pin, in both directions.

================================================= ===== ================================= =============
Group                                             Pins  Edge                              Outside delay
================================================= ===== ================================= =============
AXI4 slave (``s_axi_*``)                          450   north, east half                  450 ps
AXI4 master (``m_axi_*``)                         450   north, west half                  450 ps
events (``evt_*``)                                29    north, centre                     450 ps
``core_clk``, ``core_rst_n``                      2     north, centre
link receive (``lnk_rx_*``)                       132   south, west of centre             350 ps
link transmit (``lnk_tx_*``)                      132   south, east of centre             350 ps
pass-through in (``pt_in``)                       288   west, mid band                    550 ps
pass-through out (``pt_out``)                     288   east, mid band                    550 ps
ring data and valid, ``ring_clk``, ``ring_rst_n`` 68    west, at the northwest corner     4 ns
``scan_en``, ``test_mode``, ``scan_in[7:0]``      10    west, just below the mid band
``scan_out[7:0]``                                 8     east, just below the mid band
total                                             1,857
================================================= ===== ================================= =============

An AXI4 interface with 48-bit addresses, 128-bit data and 8-bit IDs is 450
pins: 75 for AW, 147 for W, 12 for B, 75 for AR and 141 for R.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the cell and macro areas at 52% utilization, counted as
cells of the scan netlist plus macros over the core, at about 2:1. It was set
at RTL freeze from the scan netlist of the frozen RTL and does not move after
that, for revision B either.

================================ ================ ===================================
Figure                           Plan (estimate)  Frozen RTL (scan netlist, 53af2ef)
================================ ================ ===================================
cells                            48,000           82,015 (81,997 and 18 macros)
flops                            about 10,000     19,448 scan flops
standard-cell area (um2)         6,600            13,048
macro area (um2)                 5,998            5,998
core (um)                        220 x 110        273.456 x 133.920
die (um)                                          277.776 x 138.240, 38,400 um2
utilization                      52%              52.0%
================================ ================ ===================================

* Plan: 10,000 scan flops at 0.36 um2 (``SDFHx1``) and 38,000 other cells give
  6,600 um2. With 5,998 um2 of macros the core is (6,600 + 6,000) / 0.52 =
  24,230 um2, or 220 x 110 um.
* Frozen: ``ICB_SIZED_CELL_AREA`` = 13,040 um2 (``flow/floorplan.mk``), the
  13,037 um2 of the scan netlist before the last two RTL fixes, rounded up.
  (13,040 + 5,998) / 0.52 = 36,612 um2. The frozen netlist's 13,048 um2 gives
  the same outline, at 52.01%.
  The core height is a multiple of the 4.32 um M6 strap pitch, so that the
  macros flush with the top and the bottom edges both lie under a strap:
  sqrt(36,612 / 2) = 135.3 um rounds to 31 pitches, 133.92 um. The width then
  keeps the area, 36,612 / 133.92 = 273.4 um, on the 0.432 um site grid:
  273.456 um. The core is 2.04:1 and the die, with a 2.16 um margin on each
  side, 2.01:1.

RTL freeze
~~~~~~~~~~

The RTL of revision A was first frozen at commit 53af2ef (``rtl/`` last
changed in 86ac49f). Its scan netlist has 82,015 cells, 81,997 standard cells
and 18 macros, and the outline above is fixed from it.

The link model then found two protocol faults that must not ship, items M1
and M2 of the review table, and the bench found a third once its peer
followed the fix (B3). The freeze moved to bcf223f, the last of the three RTL
commits that fix them:

* 53451db, M1 and M2: the transmitter follows the four training rules on time
  (a 1,024-cycle hold-off after a round it starts, a 512-cycle confirm window
  and peer-seen timeout on one timer, and no new packet before a packet, ack
  or nack from the peer), replacing its 16-flit guard. Freed counts,
  snapshot and the record of the peer's count restart only at a reset, so a
  plain round keeps its credits, and the replay buffer's credit rebuild goes.
* 495b5e6, M2: the receiver passes acks and nacks to the transmitter only
  while the link is up, since nothing needs them during training once the
  rebuild is gone.
* bcf223f, B3: a side that is up ignores training flits with the peer-seen
  bit clear for as long as it still sends its own confirming flits, so that
  a retrain that one side starts takes one round and not four.

The outline stays as it was. The scan netlist of 495b5e6 has 80,625 cells
and 12,842 um2 of standard cells, 51.44% of the same core with the macros
(run 69082dd), which we report and do not re-target. A change to revision A after
this point is an ECO on the frozen database, and revision B is built in the
same outline and pins.

Revision B adds about 4,000 cells in the requirements' estimate. At the mean
of 0.159 um2 per scan-netlist cell that is 635 um2, or 53.7%, and if revision
B is underestimated by the same factor of 1.8 as revision A, it is 1,140 um2,
or 55.1%. Both are within the 56% that the requirements expect.

Size
~~~~

The window count is the requirements' sizing parameter (4 to 12 accepted). We
synthesized the same RTL (68c4728 with the combiner changes of 2d57dcb) with
``WINDOWS`` 8 and 4 and got 87,277 and 85,621 cells, about 414 cells per window.
No accepted value comes near 48,000, so ``WINDOWS`` was set to 4, the value
nearest the plan, once (e6bcbf0). The run records are in ``runs/``
(``runs.rst``, ``synthesis-7fe8508.rst`` and the placement records).

The flops by unit at 7fe8508 show where the excess over the plan lies:

====================== ===== ====================== =====
Unit                   Flops Unit                   Flops
====================== ===== ====================== =====
``write_combiner``     3,196 ``regs``               1,526
``link_tx``            2,135 ``replay``             1,394
``axi_slave``          2,133 ``rx_buffer``            738
``link_rx``            2,093 ``passthrough``          576
``inbound``            2,035 ``completion_queue``     519
``read_tags``          1,840 ``events``               338
``reorder``            1,531 ``ring_node``            236
====================== ===== ====================== =====

Bands
~~~~~

The core has three horizontal bands. The upper and lower bands hold every
macro, and the mid band holds none, so that the pass-through and the
north-south buses have room at mid-height.

========== =========== ============================== ========================== ============
Band       Height (um) Tallest macro (um)             Macro widths (um)          Of 275.2 um
========== =========== ============================== ========================== ============
upper      36          33.6 (128x64), 2.4 to spare    33.4 + 16.7 + 6.1 + 14.6   70.9
middle     58          none                           none
lower      44          42.0 (256x64), 2.0 to spare    33.4 + 66.9                100.3
========== =========== ============================== ========================== ============

In the upper band the two 32x46 macros (16.8 um each) stack into one column of
33.6 um, and the two 64x28 macros (6.0 um each) into one of 12 um. The spare
2.4 and 2.0 um are the macro halo toward the mid band. The mid band is what is
left, 138.2 - 36 - 44 = 58 um, against the plan's 110 - 36 - 44 = 30 um. The
band heights were kept, so the mid band took all of the extra height.

Macro placement
~~~~~~~~~~~~~~~

The macros sit by data flow. The inbound path runs up and down the west side,
the outbound path down the east side, and the reorder buffer sits between the
receiver and the AXI slave. ``flow/macro_placement.tcl`` finds each unit's
macros by instance name and places them in rows against the core edge.

====== ====================================================== ============================== ====================================================
Band   West                                                   Centre                         East
====== ====================================================== ============================== ====================================================
upper  ring node, registers, AXI master, inbound windows      reorder x4, events             combiner data x2, valids x2, tag context x2,
                                                                                             windows, swap, AXI slave
middle pass-through stage 1 (fence)                           receiver to reorder            pass-through stage 2 (fence),
                                                                                             combiner to transmitter
lower  receive buffer x2, completion queue x2, deskew,        lane pins, receive and         replay x4, staging banks, lane striping
       CRC check                                              transmit pipelines
====== ====================================================== ============================== ====================================================

* Upper band, centre: the reorder buffer as two back-to-back pairs (``R0`` and
  ``MY``) with a 10 um channel between the pairs, centred on the core.
* Upper band, east: the combiner data pair (``R0``, ``MY``), 10 um, the two
  valid macros stacked, 10 um, and the two tag-context macros stacked 96 nm
  apart, flush with the east edge.
* Lower band, west: the receive buffer and the completion queue, all four in
  ``MY`` with their pins facing east, from the west edge with 10 um channels.
  Both units sit here because the lane pins need the centre of the south edge.
* Lower band, east: the four replay macros (``MY``, ``R0`` ``MY``, ``R0``), whose
  pins share two 6 um channels, the last one flush with the east edge.

The lane pins take the middle 61 um of the south edge, and the registers behind
them must sit next to the pins, so no macro stands in front of them. The
receive buffer feeds the inbound unit across the mid band on the west side,
and the completion queue feeds the transmitter along the lower band.

Every macro sits flush with the north or south core edge. All signal pins of the
four macro types are on one vertical edge, on M4 (the west edge in ``R0``), so
each macro is turned until its pin edge faces its own unit's logic. Each macro
has straps of its own up to M8, and the M8 pitch follows the 6 um tag-context
macros (see "Power grid").

The north edge is almost full of pins (below), so the upper-band macros sit
under some of them. Those pins reach their registers over the macro on M5 or
M7, since the macros block M1 to M4 only, and the register then sits at the
macro's inner edge, about 36 um from the pin. That costs one buffer and well
under the port budget.

Pins
~~~~

Pins are placed at an average pitch of 0.23 um. They alternate between M5 and
M7 on the north and south edges and between M4 and M6 on the west and east, so
the pins on any one layer are twice as far apart.

* North: 931 pins take 931 x 0.23 = 214 um. That was almost all of the planned
  220 um edge, and is 77% of the 279.5 um die edge now. The ring pins (68)
  would not have fitted as well (999 x 0.23 = 230 um), so they sit on the west
  edge at its north end, 68 x 0.23 = 15.6 um down from the corner, where the
  upper band has no macro. ``flow/io_placement.tcl`` places them there, and the
  integration notes list every pin group's position.
* South: 264 lane pins take 264 x 0.23 = 61 um in the middle of the edge,
  receive west of centre and transmit east.
* West and east: 288 pass-through pins at 0.23 um would need 66 um, more than
  twice the planned 30 um mid band. They are placed at 0.192 um on each of M4
  and M6, staggered by half a pitch, so the 288 pins take 144 x 0.192 = 27.6 um
  in the middle of the mid band (now 58 um). ``pt_in[i]``
  and ``pt_out[i]`` sit at the same height, so the neighbours abut bit for bit.
* Scan pins sit on the west and east edges just below the mid band, clear of the
  pass-through. Shift runs at 10 ns, so they may pass over a macro on M6.

Pass-through
~~~~~~~~~~~~

The pass-through stages are the neighbours' fixed budget and cannot move or
be added to. Stage 1 is fenced within 20 um of the west edge and stage 2 within
20 um of the east edge, so each pin path is one buffer and the crossing
between the stages (about 235 um now, 180 um in the plan) gets a full cycle.
A script places each stage flop on the row next to its pin and fixes it, and
the fences are built after global placement. The detailed placement optimizer
(``ENABLE_DPO``) is off, because it moved cells out of the fences. The bus
crosses on M4 and M6. The mid band is 58 um high, which gives about 1,210 M4
tracks and 910 M6 tracks (625 and 468 in the planned 30 um), and the 288 bits
take an eighth of them. The north-south buses cross the mid band on M5 and M7.

Routing layers
~~~~~~~~~~~~~~

====== ========== ===========================================================
Layer  Direction  Use
====== ========== ===========================================================
M1     vertical   cell pins, supply rails
M2     horizontal supply rails, local routing
M3     vertical   local routing
M4     horizontal routing, macro pins, pass-through, west and east pins
M5     vertical   routing, straps, north and south pins, mid-band crossings
M6     horizontal routing, straps, pass-through, west and east pins
M7     vertical   routing, light straps, macro straps, north and south pins,
                  crossings
M8     horizontal power mesh only
M9     vertical   power mesh only, block supply pins
====== ========== ===========================================================

Signals use M1 to M7 only.

Power grid
----------

The standard cells get M1 and M2 rails on their rows, M5 and M6 straps every
4.32 um and M7 straps every 21.6 um. Above them, M8 straps 1.2 um wide
alternate between ``VSS`` and ``VDD`` every 3 um over the whole core, and M9
pairs of 1.6 um straps stand in 24 equal steps from the west core edge to the
east one, (273.456 - 4.8) / 24 = 11.194 um apart, so that every corner lies
under both supplies. The M9 straps are the block's supply pins.
M8 and M9 carry no signals, so their density costs no tracks.

Each macro has a grid of its own. Its M5 straps every 2.16 um tap the M4 supply
rails, M6 straps every 2.16 um cross them, and M7 straps 0.288 um wide every
4.32 um rise straight into the M8 mesh. The core's straps on M5 to M7 stay
2.16 um clear of every macro, except between the two stacked tag-context
macros and the two stacked valid macros, which have no halo between them.
The tag-context pair stands two M4 tracks (96 nm) apart, because the macro's
``rd_out[0]`` pin lies 48 nm from its south edge and the blockage of the macro
below is wide metal, which needs 72 nm. Abutted, that pin could not be reached
without a spacing error (the one marker that the router left in run 4f1cc07).
The valid macros' pins lie 96 nm or more from their edges, and they abut. A
macro grid drops its straps inside a neighbour's halo, and with one there the
upper tag-context macro lost its lower M6 straps and its ``VSS`` was cut off.
The halo is 2.16 um and not the 2 um of the rows, because at 2 um the core's
M7 straps under the upper band ended 30 nm inside a ``VSS`` M8 strap, and the
via in that sliver broke the deck's rule V7.AUX.1.

================== ========================= ======== ==================
Layer              Straps                    Pitch    Longest run to the
                                             (um)     layer above (um)
================== ========================= ======== ==================
M4 (macro rails)   0.096 um, in the macro    0.768    1.1
M5 (macro)         0.12 um                   2.16     1.1
M6 (macro)         0.288 um                  2.16     2.2
M7 (macro)         0.288 um                  4.32     3.0
M8                 1.2 um, VSS and VDD       6.0      5.6
                   alternating
M9                 1.6 um pairs, supply pins 11.194   fed along its length
================== ========================= ======== ==================

The static drop is held to 3% per rail, which at the typical corner's 0.70 V is
21 mV. We keep one level, so the whole 3% belongs to the block, measured from
its M9 pins. Sign-off feeds each rail along its M9 straps, so the drop builds
up on the way down. Its sheet resistance is 0.38 to 0.46 ohm a square from M5
to M9, so a 0.288 um M6 or M7 strap has 1.3 to 1.4 ohm per um, and a V5 or V6
cut 8 to 12 ohm.

The macros set the grid. Sign-off counts each of them at 4.3 to 7.0 mW (the
Liberty's power on the workload plus the figures below), which is up to 10 mA
in 8.4 x 33.6 um for a ``fakeregfile_128x64``. The first grid carried a
tag-context macro's 6 mA over one M6 strap and one M7 strap of each net, and
a few mA along a few um of 1.4 ohm per um took 41 mV on ``VDD``. ``VSS`` was
worse (54 mV), because the M8 pair at the top edge put ``VDD`` across the upper
tag-context macro's lower edge and ``VSS`` 2 um below it, so ``VSS`` ran twice
as far down its M7 strap. With the macro grids no strap below M8 carries a
macro's current more than 3 um, and the M8 pitch is the tag-context macros'
height, so each of them has one strap of each rail over it.

For IR analysis every ``fakeram_256x64`` is taken at 3 mW and every smaller
macro at 1.5 mW. The logic's power comes from the workload run on the final
netlist.

================================== ===== ============ ==========
Macro                              Count Each (mW)    Total (mW)
================================== ===== ============ ==========
``fakeram_256x64``                 4     3.0          12.0
``fakeregfile_128x64``             10    1.5          15.0
``fakeregfile_32x46``              2     1.5          3.0
``fakeram7_64x28``                 2     1.5          3.0
total                              18                 33.0
================================== ===== ============ ==========

The grid takes signal tracks only over the macros. There the macro grid's M6
straps cover 31% of the M6 tracks and its M7 straps 16% of the M7 tracks,
against 16% and 7% for the core straps that crossed the macros before. The
north pins that cross the upper band run on M5 and M7 with one M7 pin every
0.46 um, or one in seven M7 tracks, so they still fit. The channels between
macros keep no core strap on M6 or M7 within 2.16 um of a macro, and the mid band,
with the write combiner's crowded region, has the same M2 to M7 straps as
before.

Clock tree and scan
-------------------

``core_clk`` has one tree from the north-centre pin. The SRAM clock pins hang on
the register tree, not on a tree of their own. Port budgets count from the mean
clock arrival at the port registers, so the registers next to pins on all four
edges must stay within the sign-off skew limit of that mean. ``ring_clk`` has a
small tree of its own from the northwest corner to the ring node.

Clock gates are ``ICGx1`` cells behind ``icb_clock_gate``, with ``SE`` tied to
``scan_en``. Every register group of 8 or more flops that loads under one enable
gets one. The pass-through stages load every cycle and are not gated. Before
the tree is built, a gate whose registers number more than 12 or spread over
more than 20 um is copied once for each cluster of them, and each copy is
placed at its cluster's centre. The copies share the gate's clock, enable and
test enable. Without this, each of the write combiner's 32 tag gates drove a
tree across the whole 40 x 40 um comparator array, and every gate was clocked
about 220 ps ahead of its registers, which made the enable paths the worst in
the block after the tree. With the copies a gate is about 85 ps ahead.

Skew budget
~~~~~~~~~~~

Sign-off holds every port register within 50 ps of the mean clock arrival at
the port registers, at both corners, because the port budgets below count from
that mean. We build the tree to a tighter figure, so that the move from the
flow's estimate to sign-off's extraction does not cross the limit: in run
8173b33 the arrivals spread over 127 ps in the estimate after the tree and
128 ps in the extraction after routing, but their mean moved by 27 ps. Hold is
met with 8 ps of uncertainty, and a shift path from one flop's ``QN`` straight
into the next ``SI`` has only the flop's clock-to-output as delay, so every ps
by which the capturing flop is clocked later than the launching one comes out
of that, and beyond it the path needs a hold cell. The budget is therefore:

=========== ====================================================================
Clock       Budget
=========== ====================================================================
core_clk    every register within 40 ps of the registers' mean arrival, at SS
            and at FF
ring_clk    every register within 40 ps of the mean (the tree spans 15 ps)
SRAM clocks tapped three levels above the leaves, so ahead of the mean by up
            to about 70 ps at SS, because each SRAM input has 50 ps of hold time
=========== ====================================================================

``scripts/check_targets.tcl`` holds the registers to this budget on every
database it reads, with extracted parasitics once routed, and gives the SRAM
clock pins as a figure. On the final databases of both revisions in the
release run at 4432a61 (revision B in its repeat) it fails on one register,
``u_regs.inbound_cfg[365]``, 0.9 ps and 0.6 ps beyond the budget at SS, on a
leaf that the clock tree stage taps early for the west pass-through stage
registers; on the final database of run 8173b33 it failed with 911 of
19,305 registers over at SS (361.6 to 469.5 ps around a mean of 408.7 ps).

An odb script replaces the flops with ``SDFHx1`` scan flops after floorplan, and
the chains are stitched by location after global placement. Once the clock
tree is built they are stitched again in the order of their clock branches,
so that fewer shift paths cross between branches and need hold cells.
Chains 0 to 6 are in
``core_clk``, about 2,757 flops each (the plan had 1,400), and chain 7 is in
``ring_clk`` with 145, so no chain crosses a clock. The first stage of every
synchronizer is chained directly ahead of its own second stage, so that it
feeds nothing else, and only the four reset-synchronizer flops stay plain.
``SDFHx1`` has only a QN output, so every flop inverts and a chain's output is
its input inverted once per flop. The chains enter on the west edge and leave
on the east. At 10 ns per shift a chain of 2,756 flops loads in 27.6 us.

Budgets
-------

Cycle and macros
~~~~~~~~~~~~~~~~

The cycle is 1,000 ps less 30 ps of setup uncertainty and a 5% derate on cells
and nets, or about 12 to 15 gate levels between flops. Hold is met with 8 ps of
uncertainty at SS and FF. A macro read takes 218 ps in the Liberty, 240 ps with
the 10% derate, so every macro output is registered before any logic uses it.
SLVT cells are held to 32% of the cells, and LVT is free. The placement at
f9e1f47 has 6.5% SLVT.

Port budgets
~~~~~~~~~~~~

Each port path is one register and at most a buffer and a wire. What is left
inside is the cycle less the uncertainty and the outside delay, and the 5%
derate then scales the inside delay. Flop setup or clock-to-output comes out of
this figure.

============================= ============ ====================== ======================
Interface                     Outside (ps) Left, cycle - 30 -     Inside delay after
                                           outside (ps)           5% derate (ps)
============================= ============ ====================== ======================
AXI4 slave, master, events    450          520                    495
link lanes                    350          620                    590
pass-through, each side       550          420                    400
ring (10 ns cycle)            4,000        5,970                  5,686
============================= ============ ====================== ======================

The tightest, the pass-through, is a pin, one buffer and a flop within 20 um. The
longest pin paths are the north pins over the upper-band macros, about 36 um of
M5 or M7 and a buffer against 495 ps.

Acknowledgement latency
~~~~~~~~~~~~~~~~~~~~~~~

From a packet's last lane word at the ``lnk_rx_`` pins to its ack on the
``lnk_tx_`` pins, with the transmitter otherwise idle, the limit is 12 cycles.
The pipeline takes 9, and the ``ack_latency`` run measures 9:

===== ============================================================
Cycle Stage
===== ============================================================
1     input register
2     deskew FIFO (one cycle for the latest lane)
3     flit assembly
4     CRC update with the last flit
5     CRC compare and sequence check, commit
6     ack request into the transmitter
7     ack flit and its CRC
8     lane striping
9     output register, the ack is on the pins
===== ============================================================

That leaves three cycles of margin.

Throughput
~~~~~~~~~~

A full-line write is five flits, so one write every five cycles runs the link at
100%. The two staging banks make that possible. The combiner's data macros
deliver one 128-bit word per cycle, four per line, into the idle bank while the
other one is on the lanes. Acks and credits ride in the headers, which come every five
cycles, so no ack flit is needed. A partial-line write is six flits and takes
six cycles. Writes run at full rate in both directions at once. Reads reach the
same rate when the direction of their completions is not also full of writes,
because a completion is five flits as well.

Credit loop
~~~~~~~~~~~

The peer's receive buffer gives us 128 credits, one per flit. A write takes its
five credits at its credit check, and 128 credits hold 25 whole packets, so the
three left over never make up a packet. At one packet every five cycles a
packet's credits must therefore be back by the credit check of the 25th packet
after it, 125 cycles later.

We count the loop in clock edges at the pins, from the cycle of one credit check
to the first cycle in which a later check can use the credits that came back. A
lane of n cycles carries a word from one side's output register into the other
side's input register on the (n + 1)th edge. The peer's 24 cycles run from the
cycle in which its input register holds a packet's last flit to the cycle in
which its output register holds the ack that frees it, which is 23 edges. They
cover its receive pipeline and commit, the inbound unit's take of the five
flits, its freed count register, the wait for its next header (up to four
cycles) and its header pipeline.

====== ==============================================================================
Edges  Step
====== ==============================================================================
3      ours: credit check to the header in the output register (header fill, CRC,
       lane striping)
4      the four data flits behind the header
n + 1  lane to the peer
23     peer: last flit in its input register to the freeing ack in its output
       register
n + 1  lane back
4      ours: input register to the check stage (deskew, assembly, CRC update,
       compare)
1      ours: credit counter and credit check, fed straight from the check stage
37+2n  total
====== ==============================================================================

The bridge's own part is 12 edges. Full write rate therefore holds while the
lane round trip 2n (both directions of the PHY and the wires between the
chips) is at most 125 - 37 = 88 cycles. The workload run writes at that bound
with a peer that takes all of its 24 cycles. Each cycle beyond it costs one
cycle in every 25 packets, so a line takes 5.04 cycles at 89 and 5.08 at 90. A
longer link needs a larger receive buffer.

Read loop
~~~~~~~~~

64 tags at one read line every five cycles give each tag 64 x 5 = 320 cycles of
life, from its grant to its return to the free list. About 21 of them are spent
in our own bridge:

====== ==============================================================================
Cycles Step
====== ==============================================================================
1      tag grant register
2      combiner lookup, compare and resolve (a read that hits a line drains it first)
1      request queue entry
1      credit check
3      header fill and CRC, lane striping, output register
5      the completion's last lane word: input register, deskew, assembly, CRC
       update, compare and commit
7      reorder release: head tag picked (1), four beat reads (4), SRAM latency (2)
1      tag written back to the free list
21     total
====== ==============================================================================

That leaves 320 - 21 = 299 cycles for everything outside our block: the lanes
in both directions, the completion's five flits, and the peer's turnaround
(its receive, its AXI read and its completion). The workload run reads with a
tag life just under 320 cycles and reports the lane round trip it used. Note
that the peer's AXI master keeps at most 16 reads outstanding, so at one read
every five cycles the peer's memory must return a line within 16 x 5 = 80
cycles of its address.

Replay
~~~~~~

An ack always travels with or ahead of the credit or tag that it frees. The
peer commits a packet, and so acknowledges it in its next header, before it
frees the packet's buffer flits or reuses its tag. So at any time our
unacknowledged flits are at most

* 128 request flits, one for each credit of the peer's buffer, and
* 64 answers of at most five flits, one for each peer tag, or 320 flits.

That is 448 flits, against 512 in the replay buffer, so the buffer never holds
back a packet at these sizes.

Sequence numbers
~~~~~~~~~~~~~~~~

Every request packet takes at least one credit and every answer holds one of the
peer's tags, so at most 128 + 64 = 192 packets are unacknowledged at once. The
10-bit sequence number counts to 1,024. The receiver tells a duplicate (behind
the expected number) from a packet after a loss (ahead of it) by the modular
difference, which needs the window to stay below half the range, 512. The 10-bit
freed count works the same way. The peer's buffer holds at most 128 flits that
we have sent and not yet seen freed, well below 512.

Tag generations
~~~~~~~~~~~~~~~

Quarantine does the real work. A timed-out tag is not granted again until its
late answer has arrived and been dropped, so normally only the current use of a
tag can be answered. The one exception is a peer reset, after which the
quarantined tags return to the free list without their answers and with their
generation advanced. A stale answer for them cannot arrive anyway, because the peer lost
its state in the reset and the receiver drops everything on the lanes until the
alignment word. The generation check is the second line of defence against a
corrupted or misbehaving peer. With two bits, a generation repeats only after
the same tag has been released this way four times in a row, each by a peer
reset, while a stale answer cannot outlive even one.

Deskew depth
~~~~~~~~~~~~

Each lane may be up to 8 cycles late. Take lane 0 eight cycles ahead of lane 3.
When lane 3's word enters the deskew stage, lane 0 has written that word and the
eight after it, so its FIFO holds nine words in that cycle, and at every
following edge one word leaves as one enters. Each lane's FIFO therefore holds
``DESKEW_DEPTH`` + 1 = 9 words. A tenth word means the skew has grown past 8
cycles, which is a deskew overflow and starts a retraining.

Tag context write queue
~~~~~~~~~~~~~~~~~~~~~~~

A read burst grants a tag per cycle, and each grant writes the single-port tag
context. A completion read takes the macro at most one cycle in five. Over a
burst of 64 grants, completions take at most 13 cycles, so at most 13 writes wait.
The queue has 16 entries.

Verification
------------

A transaction-level reference model in SystemVerilog comes before the RTL, and
the testbench scoreboard uses it. The testbench's remote peer is a behavioural
model of the other chip on the lanes, with a configurable lane round trip, lane
skew and error injection.

============================= ================ ==============================================
Figure                        Run              Measured as
============================= ================ ==============================================
``write_out_cycles``          ``workload``     cycles per outbound full-line write, steady state,
                                               at the 88-cycle lane round trip
``write_in_cycles``           ``workload``     the same for inbound writes
``read_cycles``               ``workload``     cycles per read line at a tag life just under
                                               320 cycles
``ack_latency_cycles``        ``ack_latency``  last lane word in to the ack on the pins
============================= ================ ==============================================

The limits of these figures are in ``signoff/icb.limits.toml``. The workload run
also gives the activity for the power analysis.

Two Murphi models check the link protocol, and ``make model`` runs them. The
message model (``model/link.m``) holds sequence numbers, acks, nacks, replay,
credits and training, with loss and corruption and the resets of either side.
The full combination runs past five minutes, so it is checked in three
configurations: faults without resets, resets without corruption, and plain
retrainings without corruption. Each fix of the link protocol decisions (S1 to
S4) and each of the four training rules has a switch, and ``make
model-counterexamples`` checks that the model fails without it. The
pipeline model (``model/pipeline.m``) follows the combiner's lookup and
allocation, with its in-flight bypass, through the request queue to the remote
memory, cycle by cycle, with two lines, two addresses and a queue of three.

Inbound writes whose B response is not OKAY are exercised at the end of
``peer_reset``: such a write makes the next flush answer SLVERR and the one
after it OKAY, and such writes still on ``m_axi_`` at a peer reset, whose B
comes after the link is up again, leave the next flush at OKAY.

The bench figures at commit 4432a61 (``make function``) are
``write_out_cycles`` 5.00, ``write_in_cycles`` 5.00, ``read_cycles`` 4.94 (at a
lane round trip of 284 cycles) and ``ack_latency_cycles`` 9. Partial-line streams run at one line
every 6 cycles, as six flits a line require. The figures that rest on SRAM
timing or power (macro read paths, IR drop) are estimates, because the
macros' Liberty has a typical corner only.

Mutants that no test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check was run with the draws of seeds 1, 2 and 3 on the RTL
of 53af2ef, and each survivor got a bench case where one can tell it from the
design. The survivors below change nothing that a port shows, or nothing that
the interface specifies, so they stay.

The default draw on the RTL frozen at bcf223f left two more, which the bench
now catches. With ``freed_dirty`` inverted the transmitter sends an ack flit
about every four cycles on an idle link. The peer therefore fails an ack flit
that repeats the last ack and freed counts before the 256-cycle repeat is
due, except in training, after injected errors and after the peer's own
replays, and every run fails with the mutant. With ``header_good`` stuck at 1
in ``rx_traffic``, a header that fails its CRC counts as the peer's answer. In
ring's retrain with a bad header the DUT then stops confirming and joins the
peer's next flit with the bit clear as a second round, so the case now
requires ``LINK_STATUS`` to count exactly one round. On the current RTL the
default draw's survivors are the rows on ``access_done``, the inbound read
entry's clock gate and the byte-valid read enable, and the check catches 27 of
30 and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test can reach it
   * - ``u_regs.access_done`` keeps its value at a core reset
     - It follows ``access_valid`` a cycle late, and the ring node clears
       ``access_valid`` with the same registered reset. The one cycle in which
       they differ falls inside the ring node's reset, and the read word it
       loads is reloaded before a later response uses it.
   * - ``u_inbound.stat_inbound_miss`` keeps its value at a core reset
     - The same pattern. The one cycle in which it differs falls inside the
       reset of the register that counts it.
   * - Replay size table, ``kind == PKT_WRITE_FULL`` with bit 0 stuck at 1
     - It differs only for type 0, which never enters the replay copy, so a
       replay through the mutated entry brings the same packets.
   * - ``packet_flits`` of an empty staging bank, partial-write compare with
       bit 1 stuck at 1
     - It differs only for type 0, and the credit after a bank's send is kept
       only when that bank holds a request.
   * - Clock inverted at the gate of an inbound read entry
     - The entry's tag, generation and slot are loaded half a cycle early with
       the same values. Nothing reads them before the read's first R beat,
       which comes a cycle after the AR handshake at the earliest.
   * - Combiner's ``open_full`` stuck at 0
     - It is 0 in every reachable state. A new line holds a single beat,
       and the write that fills a line closes it in the same cycle, so an
       event that drains the open lines never finds a full one.
   * - Read enable of a byte-valid macro stuck at 1
     - The wrapper loads its output register only in the cycle after a read it
       asked for, so extra reads change nothing.
   * - ``read_status`` bit 1 stuck at 1 on an R beat
     - ``read_status`` is used only once ``read_error`` is set, and then it
       holds an error response, whose bit 1 is set anyway.
   * - ``rxb_freed_changed`` not set at the start of a round
     - The transmitter drops the flag while the link is down, and the link
       goes down in the cycle in which the round starts.
   * - Ring node's ``core_down`` without ``core_flag_ring``
     - An access that arrives in the first ring cycle of a core reset is
       answered one ring cycle later, still with an error. The interface sets
       no response time.
   * - Combiner queue pop without ``!req_valid``
     - A drained line waits one more cycle while the transmitter's request
       queue is full. The link sets the pace, and writes still leave every 5.00
       cycles.
   * - Link receiver, ``f3_kind <= CTL_TRAIN`` stuck at 1
     - Flits of types 12 to 15 with a good CRC are then ignored instead of
       nacked. The interface does not say what the receiver does with such a
       flit, so a test needs that rule first.

These survivors of the same draws are reachable, and no case catches them
yet: two in the replay copy's table of packet sizes (the entry of sequence 113
taking a five-flit packet as one flit, and the entry of sequence 253 written
at every header, which a replay after 256 full-line writes does not catch),
the completion queue's pop bit for completions, the alignment-mark read
pointer of one deskew lane, and ``f5_valid`` stuck at 1.

Decisions made while building
-----------------------------

These points were settled while the units were built, and the interface
specification gives the behaviour at the pins for each of them.

* The training flits are sent at least 17 cycles apart with two idle cycles
  before each, and a lane gives up its alignment word when the other lanes have
  not found theirs within eight cycles. With nine cycles, the behavioural peer
  paired lanes across two training flits at skews of 4 and more.
* Flushes taken before a peer reset get no write response, because the
  requester's tags restarted. Write responses carry OKAY or SLVERR, and error
  completions SLVERR or DECERR. Control flits go between packets only.
* An ack flit has a zero sequence field, and a nack carries the expected number
  in both its sequence and ack fields. A header-only packet zeroes only its
  CRC-32 field for the CRC, since its bits 81:66 are payload.
* The ring node crosses with a four-phase request, acknowledge and done
  handshake. It answers with an error while the core domain is in reset and
  until it has seen the domain leave reset, sees a core reset shorter than a
  ``ring_clk`` period through a flag that only its own acknowledge clears, and
  gives one error response after a ring reset to an access that the core had
  taken. A second request while one is outstanding is dropped.
* Registers: ``LINK_CONTROL`` reads 0, the training count counts rounds started
  and saturates, a counter write wins over an increment, ``LOST_PACKETS`` adds
  the replay buffer's count at once, and ``DROPPED_COMPLETIONS`` counts the
  receiver's drops and the two cases that only the read tags see.
* Events: the offer follows the best pending vector every cycle, a new event is
  offered two cycles after it arrives, and the offer is withdrawn for two cycles
  after a take.
* Inbound: stale reads are still issued and their data discarded, a stale read
  that misses the windows is dropped, a failing read completes as type 7 with
  its first non-OKAY response, and any non-OKAY B counts for the flush status.
  A read compares bits 21:6 of its translated address against up to 16
  outstanding writes, so an alias only delays it. Every inbound read spends at
  least two cycles in the issue stage.
* Outbound: the error precedence is window miss (DECERR) before FIXED, WRAP or
  a size above 16 bytes (SLVERR). Strobes outside a beat's byte lanes are
  cleared, the burst length comes from AW and ``WLAST`` is ignored. The
  combiner's round-robin input arbitration (write beats, read lines, events)
  defines the acceptance order, and a bufferable write's B is due when its last
  beat wins it. A non-bufferable write takes its flush tag before its first
  beat, and up to 8 write bursts wait for B. A line goes as a full write only if
  each of its four words got a beat with all 16 strobes. Every read line takes a
  tag, including the lines of a burst that fails locally, and error beats carry
  stale data. The ``s_axi_`` ready and valid outputs come straight from
  registers, and the first transfer after a core reset is taken one cycle after
  the ready outputs rise.

Revision B
----------

Revision B's coalescing (*Interface of icb*, "Revision B: interrupt
coalescing") sits in the event block, ``icb_events``, next to the pending table
that it extends, in the centre of the upper band. Each vector gains a held bit,
a 4-bit event count and a 4-bit threshold, and each level an 8-bit holdoff, an
8-bit timer and an expiry flop, with one 8-bit tick prescaler for all seven
timers. That is 9 flops a vector and 17 a level, 703 in all. The expiry flop is
loaded with the compare of the timer's and the holdoff's next values, so the
per-level OR of held vectors ends at the timer and the expiry flop, and only the
select of the level's expiry stands in front of the held bits. Only raised
vectors (pending and not held) feed stage 1 of the offer and ``evt_irq``, so the
offer logic of revision A is unchanged.

The moderation registers are decoded in the event block from the ring node's
access port. The register block ORs their read word into its own registered
read data, so the ring node, the crossing and the ports stay as they are. The
thresholds and holdoffs are written through one clock gate per register word,
15 gates in all. Levels and counts have no reset, because they are used only
while their vector is pending and its first event sets them. Note that
``evt_rx_ready`` reaches the pending table straight from its pin, as in
revision A, so the raise of a vector that starts again in the cycle of a take
is formed apart and selected last. The RTL is the patch
``eco/revb/rtl.patch``, and ``make revb-src`` applies it to a copy in
``build/revb/src``.

We synthesized both revisions with ``make netlist`` and ``make floorplan`` in
a scratch build folder, revision B from the patch at commit 0637b96 (before the
expiry flops) and
revision A from the same head of ``rtl/``, which carries the link fixes made
after the freeze (the frozen netlist of run 8173b33 had 81,349 cells).

=============================================== ============ ============ ========
Figure                                          Revision A   Revision B   Change
=============================================== ============ ============ ========
cells of the synthesised netlist (signoff)      79,959       85,859       +5,900
flops                                           19,157       19,853       +696
clock gates                                     268          283          +15
standard-cell area, synthesised (um2)           11,239       11,943       +704
``icb_events`` synthesized alone (cells)        3,801        10,196       +6,395
scan netlist at floorplan (um2)                 12,842       13,597       +755
utilization in the frozen core                  51.4%        53.5%        +2.1
=============================================== ============ ============ ========

The area fits the outline with room to spare, well within the 56% that the
requirements expect. The cell count does not meet the requirements' estimate
of about 4,000. It is 5,900 over revision A at the same head, and 510 over the
85,349 (81,349 and 4,000) that ``signoff/icb_revb.toml`` sets. Most of the new
logic is per vector: the step of the count and its compare with the threshold,
the select of its level's raise, the per-level OR of held vectors that runs
the timers, and the multiplexer of the 23 readable words. The flow's ABC
script maps for delay, and equivalent forms of this logic synthesized alone
moved by up to 700 cells.

With ideal wires at the slow corner, the synthesised netlist's worst path into
the event block from a register has 409 ps of slack (a level to a held bit),
and from ``evt_rx_ready`` 147.5 ps, against 440 ps and 142.1 ps for revision
A.

Layout
~~~~~~

Revision B's layout is an ECO on revision A's final database, so the outline,
the pins and every untouched cell, wire and tree buffer stay where they are.
``make revb-layout`` synthesizes the patched RTL with the flow's own settings
in a folder of its own (``build/revb/flow``), and ``scripts/revb_patch.py``
compares the two synthesized netlists. Register, clock gate and macro names
match between them, but gate and net names do not, and ABC maps even
unchanged logic a little differently each time, so cones are not matched
gate by gate. An endpoint (a register, clock gate or macro input, or an
output port) is replaced with revision B's cone when it belongs to
``u_events`` or ``u_regs``, when it is new, or when the registers and ports
that its cone reads differ between the netlists. ``flow/eco_revb.tcl`` then
works on a copy of the database:

#. Revision B's gates for the replaced endpoints are added, and each endpoint
   is connected to its new cone. A clock gate's copies from the tree stage
   follow the gate.
#. Revision A's gates that then drive nothing are swept, back to the
   registers and ports. Registers that revision B no longer has are removed
   the same way, and leave their scan chain.
#. New flops become ``SDFHx1`` scan flops, as in ``flow/scan_replace.tcl``, and
   each enters its chain ahead of the nearest old scan flop of ``core_clk``.
#. New cells are placed at the mean of their neighbours and legalized with
   every other cell locked.
#. A new flop joins the nearest net of its clock's tree that drives flops. A
   new clock gate joins the nearest net that drives clock gates, and drives
   its own register word directly.
#. Timing is repaired (slew and fanout, setup, hold, setup again), the
   changed nets are routed again, and the block is filled.

The proof that the patch is exact is ``signoff``'s equivalence check of the
ECO's database against revision B's synthesized netlist, with the
``[frozen]`` table of ``signoff/icb_revb.toml`` holding ports, pins, pin
order and outline to revision A's final database. The run records in
``runs/`` give the figures.
