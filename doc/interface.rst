Interface of icb
================

The bridge has four interfaces that carry traffic (the AXI4 slave for local
requests, the AXI4 master for requests from the peer chip, the event ports and
the four link lanes), the register ring, and the pass-through bus of the
neighbouring blocks, which only goes through. This document gives what is seen
at each of them, the register map, the link's packet format and protocol, and
what happens when two requests meet on one address or resource.

Every port is registered next to its pin, in both directions.

Clocks and resets
-----------------

================= ====== ===========================================================
Port              Dir    Description
================= ====== ===========================================================
``core_clk``      in     1 GHz functional clock of everything but the ring node
``core_rst_n``    in     Reset of the core domain, active low, asynchronous assert
``ring_clk``      in     100 MHz ring clock, asynchronous to ``core_clk``
``ring_rst_n``    in     Reset of the ring domain, active low, asynchronous assert
``scan_en``       in     Scan shift enable, 0 in functional mode
``test_mode``     in     Test mode, 0 in functional mode; bypasses the reset synchronizers
``scan_in[7:0]``  in     Scan chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``ring_clk``)
``scan_out[7:0]`` out    Scan chain outputs, low until the chains are stitched
================= ====== ===========================================================

Each reset is released through a two-stage synchronizer in its own domain.
The ring node takes a word on the third ``ring_clk`` edge after ``ring_rst_n``
rises. Every core-domain unit registers the synchronized reset once more, so
the core domain leaves reset on the fourth ``core_clk`` edge after
``core_rst_n`` rises.

Valid, ready and interrupt outputs are known from the edge on which their
domain leaves reset. A payload output (an ID, address, data, strobe,
response, last, lane data, ring data or event vector and level) is undefined
while the valid that qualifies it is low, so it can be unknown after reset
until its first transfer.

AXI4 slave (``s_axi_``)
-----------------------

All five channels, 48-bit address, 128-bit data, 8-bit ID. ``AWLOCK``, ``AWQOS``,
``AWREGION``, ``AWPROT`` and the user signals are not present (the same on AR).

=========================== ====== ============================================
Port                        Dir    Notes
=========================== ====== ============================================
``s_axi_awid[7:0]``         in
``s_axi_awaddr[47:0]``      in
``s_axi_awlen[7:0]``        in
``s_axi_awsize[2:0]``       in     1 to 16 bytes
``s_axi_awburst[1:0]``      in     INCR only; FIXED and WRAP get SLVERR
``s_axi_awcache[3:0]``      in     bit 0 Bufferable, bit 1 Modifiable
``s_axi_awvalid``           in
``s_axi_awready``           out
``s_axi_wdata[127:0]``      in
``s_axi_wstrb[15:0]``       in
``s_axi_wlast``             in
``s_axi_wvalid``            in
``s_axi_wready``            out
``s_axi_bid[7:0]``          out
``s_axi_bresp[1:0]``        out
``s_axi_bvalid``            out
``s_axi_bready``            in
``s_axi_arid[7:0]``         in
``s_axi_araddr[47:0]``      in
``s_axi_arlen[7:0]``        in
``s_axi_arsize[2:0]``       in
``s_axi_arburst[1:0]``      in
``s_axi_arcache[3:0]``      in     not used beyond the port register
``s_axi_arvalid``           in
``s_axi_arready``           out
``s_axi_rid[7:0]``          out
``s_axi_rdata[127:0]``      out
``s_axi_rresp[1:0]``        out
``s_axi_rlast``             out
``s_axi_rvalid``            out
``s_axi_rready``            in
=========================== ====== ============================================

A burst is translated by the outbound window that its start address hits. AXI4
bursts never cross a 4 KiB page and windows are whole pages, so one burst has
one window. The lowest-numbered enabled window that matches wins when windows
overlap. A window matches when ``(addr[47:12] & mask) == (base & mask)``, and the
remote address is ``(translation & mask) | (addr[47:12] & ~mask)`` with the page
offset unchanged. A burst that hits no window gets DECERR on every beat (reads)
or on its B response (writes), and nothing is sent on the link.

A burst that hits a window but has ``AxBURST`` FIXED or WRAP, or ``AxSIZE``
above 16 bytes, gets SLVERR in the same way. A window miss takes precedence,
so such a burst outside every window gets DECERR.

Bursts are split into 64-byte line requests. Narrow transfers are allowed and
use the byte lanes that AXI4 assigns them, and strobes outside a beat's byte
lanes are cleared. The swap is applied to the 128-bit beat after that. The
number of W beats is taken from ``AWLEN``, and ``WLAST`` is ignored.

``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` come straight from registers. After a core reset the ready
outputs rise on the fourth ``core_clk`` edge after ``core_rst_n`` rises, and the
first transfer is taken on the fifth.

Writes
~~~~~~

Write data is merged into the write combiner. B responses leave in the order in
which the bursts were accepted, whatever their ID.

The combiner takes one input per cycle, round robin between write beats, read
lines and events. The order in which they win this arbitration is the
acceptance order used everywhere below.

* A bufferable write (``AWCACHE[0]`` set) gets OKAY when its last beat wins the
  combiner's arbitration.
* A non-bufferable write (``AWCACHE[0]`` clear) takes a flush tag before its
  first beat. Each of its lines drains after the burst's last beat into it, and
  a flush request follows them on the link. Its B response carries the status
  of the peer's write response to that flush (OKAY or SLVERR), so it arrives
  only when the data has been written in the other chip. Up to 8 write bursts
  of either kind can wait for their B, so at most 8 non-bufferable bursts hold
  a flush tag. The next one's first W beats (two at most) can be taken into
  the port register, where they wait until a B has left and the burst has its
  tag. A peer reset fails with SLVERR every non-bufferable burst accepted
  before the reset is seen that holds a flush tag then. A burst that still
  waits for its tag then is carried out after the round, and its B carries the
  status of its own flush.
* A write with ``AWCACHE[1]`` clear (not modifiable) is never merged with
  another write. Its first beat in a line closes any open line for that
  address, and its lines drain as soon as its last beat is in.

A combiner line drains when it is full, when a read hits it, when its age
timer expires, when 28 newer lines have been opened, when a non-bufferable or
non-modifiable write has written it, or when an event is accepted (every line
written before the event). A line is full when each of its four 16-byte words
has been written by a beat with all 16 strobes set, so a line whose 64 bytes
are all valid through partial beats is not full and waits for another drain.
Lines are allocated in ring order, so the lines that drain for room are the
four oldest, and their slots are free again before a new line needs them. The
age timer ticks every max(1, ``COMBINE_AGE``/4) cycles, rounded down, and a
line drains on its fourth tick, 3 to 4 tick periods after it was opened.

A full line goes as a full-line write. Any other line goes as a partial write
with its byte mask, even if the mask is all ones. Partial writes are six
flits, so a stream of them runs at one line every 6 cycles, whichever rule
drains its lines.

Reads
~~~~~

Each 64-byte line of a read burst takes one of 64 tags, one tag per cycle. R
beats leave in the order in which the bursts were accepted, whatever their ID.
A read line that hits a line in the combiner drains that line first, so the
read sees the data. A read line that is not answered within ``READ_TIMEOUT``
cycles gets SLVERR on its beats, and so does every outstanding read when the
peer is seen to reset. The time-out runs from the write of the line's tag
context and is checked when the line is at the head of the release order. A
line whose answer is in when it reaches the head is released with its answer,
whatever its age. The reads that a peer reset fails are the lines of every
read burst accepted before the reset is seen and not answered yet, whether
their requests were sent, still wait to be sent, or have not been made yet.

Every read line takes a tag, including the lines of a burst that fails locally
(DECERR or SLVERR), which send nothing on the link. A tag stays busy until its
line is answered. A tag that timed out stays busy too, so its late answer is
committed, dropped and counted in ``DROPPED_COMPLETIONS``, and only then is the
tag free. Error beats carry whatever data the reorder slot held, and
``RDATA`` has no meaning on them.

Requests that meet
~~~~~~~~~~~~~~~~~~

* Two writes to one line, in any two cycles, are merged or drained in
  acceptance order, so the later data wins in every byte that both write.
* A read accepted after the B response of a write to the same bytes returns
  that write's data (or a later write's). A read and a write that overlap and
  are both outstanding at once may return old or new data per line; the order is
  free, as in AXI4.
* An event accepted on ``evt_tx_`` after the B response of a write is raised in
  the peer only after that write has been written there.

AXI4 master (``m_axi_``)
------------------------

The same widths as the slave. The master issues only 64-byte INCR bursts of four
16-byte beats (``AWLEN = 3``, ``AWSIZE = 4``), aligned on the line, with
``WSTRB`` from the line's byte mask. ``AWCACHE`` and ``ARCACHE`` are driven as
``0011``. Up to 16 reads are outstanding; ``ARID`` and ``AWID`` are table
indices and carry no meaning outside the bridge.

=========================== ====== ============================================
Port                        Dir    Notes
=========================== ====== ============================================
``m_axi_awid[7:0]``         out
``m_axi_awaddr[47:0]``      out
``m_axi_awlen[7:0]``        out
``m_axi_awsize[2:0]``       out
``m_axi_awburst[1:0]``      out
``m_axi_awcache[3:0]``      out
``m_axi_awvalid``           out
``m_axi_awready``           in
``m_axi_wdata[127:0]``      out
``m_axi_wstrb[15:0]``       out
``m_axi_wlast``             out
``m_axi_wvalid``            out
``m_axi_wready``            in
``m_axi_bid[7:0]``          in
``m_axi_bresp[1:0]``        in
``m_axi_bvalid``            in
``m_axi_bready``            out
``m_axi_arid[7:0]``         out
``m_axi_araddr[47:0]``      out
``m_axi_arlen[7:0]``        out
``m_axi_arsize[2:0]``       out
``m_axi_arburst[1:0]``      out
``m_axi_arcache[3:0]``      out
``m_axi_arvalid``           out
``m_axi_arready``           in
``m_axi_rid[7:0]``          in
``m_axi_rdata[127:0]``      in
``m_axi_rresp[1:0]``        in
``m_axi_rlast``             in
``m_axi_rvalid``            in
``m_axi_rready``            out
=========================== ====== ============================================

Requests from the peer are translated by four inbound windows with the same
base, mask and translation registers as the outbound ones (no swap). An inbound
write that hits no window is dropped and counted, and a read that hits none is
answered with DECERR.

Inbound requests are taken in link order and issued with these rules:

* A write is issued once the previous write's address and data have been
  accepted.
* A read to a line that has an earlier write without its B response waits for
  that B. Reads and writes to different lines are not ordered against each
  other, so a read may be issued before an earlier write to another line.
* An event is raised only after every earlier write has its B response.
* A flush is answered only after every earlier write has its B response. Its
  write response carries SLVERR if any write since the previous flush got a B
  response other than OKAY or missed the inbound windows, DECERR never, and
  OKAY otherwise. A peer reset starts this status anew, so the first flush
  after the reset covers only writes taken after it.

A read waits for an earlier write to its line by comparing bits 21:6 of the
translated address against up to 16 outstanding writes. Two different lines
that alias in those bits only delay the read. Every inbound read spends at
least two cycles in the issue stage.

A read whose AXI response is not OKAY is answered with an error completion
(type 7) that carries the first non-OKAY ``RRESP`` of its four beats. A read
that was marked stale at a peer reset is still issued on ``m_axi_`` and its data
are discarded, and a stale read that misses the inbound windows is dropped
without a response.

Events (``evt_``)
-----------------

=========================== ====== ============================================
Port                        Dir    Notes
=========================== ====== ============================================
``evt_tx_valid``            in     raise ``evt_tx_vector`` in the peer
``evt_tx_ready``            out
``evt_tx_vector[5:0]``      in
``evt_tx_level[2:0]``       in     1 (lowest) to 7 (highest)
``evt_irq[7:1]``            out    level L is high while a vector is pending at level L
``evt_rx_valid``            out    a pending vector is offered
``evt_rx_ready``            in     takes the offered vector and clears it
``evt_rx_vector[5:0]``      out
``evt_rx_level[2:0]``       out
=========================== ====== ============================================

An outbound event is sent after every write accepted before it. An event with
level 0 is accepted and dropped, and counted in ``EVENT_DROPS``.

Each of the 64 inbound vectors has a pending bit and a level. ``evt_rx_`` offers
the pending vector of the highest level, and among those the lowest vector
number. An event for a vector that is already pending leaves it pending once, at
the higher of the two levels. An event that arrives in the cycle in which its
vector is taken stays pending, at that event's level. The offer follows the best
pending vector in every cycle, so ``evt_rx_vector`` and ``evt_rx_level`` may
change while ``evt_rx_valid`` is high, and a newly arrived event is offered two
cycles after it arrives. After a take the offer is withdrawn for two cycles.

An event packet reaches the pending table 14 cycles after its last lane word.
If the ``core_clk`` edge that samples that word at the ``lnk_rx_`` pins is
edge 0, the event arrives in the cycle that ends on edge 14 and drives
``evt_irq`` from edge 15. This holds when the receive buffer and the inbound
unit hold no earlier packet and no earlier inbound write waits for its B.
Otherwise the event arrives later, in link order.

Link lanes (``lnk_``)
---------------------

=========================== ====== ============================================
Port                        Dir    Notes
=========================== ====== ============================================
``lnk_tx_data[127:0]``      out    lane k is bits 32k+31 to 32k
``lnk_tx_valid[3:0]``       out    one bit per lane, all four rise together
``lnk_rx_data[127:0]``      in     lane k is bits 32k+31 to 32k
``lnk_rx_valid[3:0]``       in     one bit per lane, each lane up to 8 cycles late
=========================== ====== ============================================

Pass-through and ring
---------------------

=========================== ====== ============================================
Port                        Dir    Notes
=========================== ====== ============================================
``pt_in[287:0]``            in     the neighbour's bus, west edge
``pt_out[287:0]``           out    ``pt_in`` two ``core_clk`` cycles later, east edge
``ring_in_data[31:0]``      in     ring words from the previous node
``ring_in_valid``           in
``ring_out_data[31:0]``     out    ring words to the next node
``ring_out_valid``          out
=========================== ====== ============================================

The pass-through has no enable and no reset.

A ring packet is two words on consecutive ``ring_clk`` cycles, a header and a
data word.

=========== ===================================================================
Header bits Field
=========== ===================================================================
31:28       hop count
27:26       kind: 0 read request, 1 write request, 2 read response, 3 write response
25:24       status: 0 OKAY, 2 error
23:16       zero
15:2        register word address
1:0         zero
=========== ===================================================================

A node takes a request whose hop count is zero and answers it with a response
packet (kind plus 2, the same address, read data or zero). Any other request
leaves with its hop count one lower, and responses pass unchanged. A word that
this node samples on one ``ring_clk`` edge and forwards is sampled by the next
node on the following edge.
The ring master has at most one request outstanding. Two copies of the bridge on
one ring are told apart by hop count alone.

A ring access reaches the registers through a four-phase request and
acknowledge handshake across the clocks, with the request's words held steady
until it is acknowledged. Every access gets exactly one response:

* While ``core_rst_n`` is held, and until the node has seen the core domain
  leave reset (about three ``ring_clk`` cycles after the synchronized core reset
  is released), the node answers with an error status at once. A core reset
  shorter than a ``ring_clk`` period is still seen, because it sets a flag in
  the ring domain that only the ring side's acknowledge clears.
* A request that arrives while another is still outstanding breaks the ring
  master's rule and is dropped. A response header carries hop count 0, and the
  data word of a write response or an error response is zero.
* An access that is in the crossing when the core domain is reset is answered
  with an error status, whatever the length of that reset, and is performed at
  most once (a write that had been performed before the reset still gets the
  error status).
* While ``ring_rst_n`` is held the node forwards nothing. The ring outputs are
  a register that the ring reset clears on the first ``ring_clk`` edge after
  ``ring_rst_n`` falls. The word on ``ring_out_data`` at that edge is the last
  one that the node loaded before the reset and counts as sent, so a ring reset
  can leave a header without its data word, and the ring master drops such a
  header. An access in flight when the ring domain is reset is performed at
  most once; if the core side had taken it, the node sends one error response
  after the reset ends.

Registers
---------

Registers are 32 bits wide and sit at word addresses on the ring. Unused
addresses and bits read as zero and ignore writes. Counters (access RC) are 16
bits and stop at their maximum. Any write clears a counter, whatever its data,
and a read leaves it unchanged. A write to a counter wins over an increment in
the same cycle.

=========== ======================== ====== ===================================
Address     Name                     Access Description
=========== ======================== ====== ===================================
0x000       ``ID``                   RO     0x1CB0_000A (revision A)
0x004       ``LINK_CONTROL``         WO     bit 0: write 1 to retrain the link without a reset; reads 0
                                            (a write of 1 while the link is not up starts no round and is not counted)
0x008       ``LINK_STATUS``          RO     bit 0 up, bit 1 training, bits 15:8 training rounds started (saturates at 255)
0x00C       ``COMBINE_AGE``          RW     bits 15:0: combiner age timer in cycles, reset 256
0x010       ``READ_TIMEOUT``         RW     bits 15:0: read time-out in cycles, reset 4095
0x020       ``CRC_ERRORS``           RC     packets and control flits with a bad CRC
0x024       ``LOST_PACKETS``         RC     unacknowledged packets dropped at a peer reset, all added at once
0x028       ``DROPPED_COMPLETIONS``  RC     completions dropped (see below)
0x02C       ``READ_TIMEOUTS``        RC     read lines that timed out
0x030       ``REPLAYS``              RC     replays started (nack or replay timer)
0x034       ``INBOUND_MISSES``       RC     inbound requests that hit no inbound window
0x038       ``EVENT_DROPS``          RC     outbound events with level 0
0x03C       ``PEER_RESETS``          RC     peer resets seen
0x100+32w   ``OUT_BASE_LO`` (w)      RW     window w, base page bits [31:0] (address bits 43:12)
0x104+32w   ``OUT_BASE_HI`` (w)      RW     base page bits [35:32] (address bits 47:44)
0x108+32w   ``OUT_MASK_LO`` (w)      RW
0x10C+32w   ``OUT_MASK_HI`` (w)      RW
0x110+32w   ``OUT_TRANS_LO`` (w)     RW
0x114+32w   ``OUT_TRANS_HI`` (w)     RW
0x118+32w   ``OUT_CONTROL`` (w)      RW     bit 0 enable, bits 2:1 swap mode
0x300+32w   ``IN_BASE_LO`` (w)       RW     inbound window w, laid out as the outbound ones
...         ...                      ...    ``IN_CONTROL`` has only bit 0 (enable)
0x800-0xFFC                          --     reserved for interrupt moderation (revision B)
=========== ======================== ====== ===================================

Outbound windows take w from 0 to ``WINDOWS`` minus 1 (``WINDOWS`` is 4), and
inbound ones from 0 to 3. Every window register resets to zero, so all windows
start disabled. A window must be changed only while no burst that hits it, with
the old or the new setting, is in progress. Otherwise the setting that such a
burst gets is free.

``DROPPED_COMPLETIONS`` counts the completions that the receiver drops (stale
generation, or a tag that is not outstanding) and those that the read tags
drop. The read tags count only two cases that the receiver cannot see: the
late answer to a timed-out read, and an answer that commits in the cycle in
which a peer reset is taken.

Swap modes: 0 none, 1 swaps bytes within each 16-bit unit, 2 within each 32-bit
unit, 3 within each 64-bit unit. The same permutation is applied to ``WSTRB``
and to read data.

Link packets
------------

A flit is 128 bits and crosses the four lanes in one cycle. A packet is a header
flit followed by its data flits, sent on consecutive cycles with no pause.

=================== ============ ========= ====================================
Type                Code [3:0]   Flits     Credits, sequence
=================== ============ ========= ====================================
Write, full line    1            5         5, yes
Write, partial line 2            6         6, yes (flit 1 is the byte mask)
Read request        3            1         1, yes
Event               4            1         1, yes
Flush               5            1         1, yes
Completion          6            5         none, yes
Completion, error   7            1         none, yes
Write response      8            1         none, yes
Ack                 9            1         none, no
Nack                10           1         none, no
Training            11           1         none, no
=================== ============ ========= ====================================

Header fields common to every packet and to ack and nack flits:

=========== =========================================================================
Bits        Field
=========== =========================================================================
3:0         type
13:4        sequence number (packets), expected sequence number (nack), zero (ack)
23:14       acknowledge: the next sequence number that the sender expects to receive (the same as bits 13:4 in a nack)
33:24       freed: receive-buffer flits freed since the link came up, modulo 1024
65:34       CRC-32 of the packet, or of the flit for ack and nack
=========== =========================================================================

Type-specific fields:

=================== =========== =================================================
Type                Bits        Field
=================== =========== =================================================
1, 2 (write)        81:66       CRC-16 of the header
                    123:82      line address (address bits 47:6)
6 (completion)      81:66       CRC-16 of the header
                    87:82       tag
                    89:88       generation
                    91:90       status (always OKAY)
3 (read request)    107:66      line address
                    113:108     tag
                    115:114     generation
4 (event)           71:66       vector
                    74:72       level
5 (flush)           71:66       tag
                    73:72       generation
7, 8                71:66       tag
                    73:72       generation
                    75:74       status (type 7: SLVERR or DECERR; type 8: OKAY or SLVERR)
=================== =========== =================================================

All other bits are zero. A write header uses bits 123:0. A partial write's flit 1 holds the 64-bit byte mask of
the line in bits 63:0 (bit n for byte n), and data flit k holds bytes 16k to
16k+15 of the line, byte 0 in bits 7:0.

The CRC-32 uses the IEEE 802.3 polynomial (0x04C11DB7), starts at 0xFFFFFFFF, is
not reflected and has no final inversion, and takes each flit from bit 127 down
to bit 0. It runs over the packet's data flits in order and then over the header
with both CRC fields zero, so that the header can be filled in with current ack
and freed counts at every send. The CRC-16 (polynomial 0x1021, start 0xFFFF, not
reflected) runs over the header with both CRC fields zero. A header-only
packet has no CRC-16, and its bits 81:66 are payload, so only the CRC-32 field
is zeroed for its CRC-32.

Training flit:

=========== ===================================================================
Bits        Field
=========== ===================================================================
3:0         type 11
4           peer seen: the sender has received a training flit of this round
5           sender reset: the sender's core domain was reset before this round
31:16       alignment word 0xBC5A
39:32       the sender's snapshot of free receive-buffer flits (see Training)
63:48       alignment word 0xBC5A
95:80       alignment word 0xBC5A
111:96      CRC-16 of the flit with this field zero
127:112     alignment word 0xBC5A
=========== ===================================================================

Link protocol
-------------

Normal operation
~~~~~~~~~~~~~~~~

Each side numbers its packets from 0 after training, modulo 1024, and the
receiver accepts only the next expected number. Acknowledges are cumulative. The
receiver checks a header in its own cycle: a header with data by its CRC-16, a
header-only packet or control flit by its CRC-32. The data flits behind a good
header with the expected sequence number are steered into the receive buffer
(requests) or into the reorder slot of their tag (completions), and the packet
is committed only when its CRC-32 is good. A completion whose generation does
not match its tag's, or whose tag is not outstanding, is committed as received
but its data is dropped and counted.

Requests (writes, reads, events and flushes) share one queue in acceptance
order. The head of the queue waits until the peer's receive buffer has a credit
for each of its flits. Credits are taken at the first transmission, never on a
replay. Completions and write responses need no credit and pass the queue,
and control flits pass everything between packets. An answer never waits for
a request that lacks credit. While answers wait, the request at the head of
the queue leaves after at most two of them once it has its credits.

Every header, first sent or replayed, carries the current acknowledge and freed
counts, and both CRCs are computed on the way out. When either count has changed
and no header will carry it within four cycles, an ack flit is sent. While the
link is otherwise idle an ack flit is repeated every 256 cycles.

From the last lane word of a packet at the ``lnk_rx_`` pins to the ack that
carries it on the ``lnk_tx_`` pins takes at most 12 cycles when the transmitter
is otherwise idle.

Errors and replay
~~~~~~~~~~~~~~~~~

After a bad CRC (either one) or a packet whose sequence number is ahead of the
expected one, the receiver sends one nack with the expected sequence number and
drops every packet until that number arrives. A packet whose number is behind
the expected one is a duplicate: it is dropped and an ack is sent.

After a bad header the receiver cannot tell where the packet ends, so it drops
every flit until it has seen at least two idle cycles in a row, and takes the
next flit as a header. The transmitter never pauses inside a packet, and leaves
at least two idle cycles before every replay and every training flit, so payload
is never parsed as a header.

The transmitter replays go-back-N, from the sequence number of a nack or, when
the acknowledged sequence has not advanced for 1,024 cycles while packets are
unacknowledged, from the oldest unacknowledged packet. That timer restarts only
when the acknowledged sequence advances, a replay starts, or a packet enters an
empty replay buffer; an ack that repeats the old sequence does not restart it.
A nack is also a cumulative ack of the packets before its sequence number. The
transmitter sends no new packet while the replay buffer lacks room for it.

Training
~~~~~~~~

A side starts a training round after its own core reset (with the sender-reset
bit set in every training flit of that round), after a deskew overflow or 16
bad CRCs in a row (bit clear), after a write of 1 to ``LINK_CONTROL`` (bit
clear), and when it receives a training flit with the peer-seen bit clear while
up and no longer sending training flits of its own (it then joins the peer's
round). Any header or control flit that passes its check, including the header
of a packet that is then dropped and an idle ack, starts the count of bad CRCs
in a row again.

A side takes a snapshot of its free receive-buffer flits and zeroes its freed
count in the same cycle at two points: when its own core reset ends, and when
it learns in a round that the peer was reset, from the first training flit
with the sender-reset bit that it takes while not reset itself. At the same
points it restarts its record of the peer's freed count at zero. The snapshot
goes in every training flit. Freed counts are never zeroed on going up or in a
plain round, so flits freed while the link trains are reported in the first
headers after it. Training flits are sent singly,
at least 17 cycles apart (more than twice the largest lane skew), with at least
two idle cycles before each. The receiver drops lane words until it has found
the alignment word on all four lanes within eight cycles of the first lane that
found it; a lane that found it and waits longer for the others gives up its
place, so that lanes are never paired across two training flits. It then aligns
the lanes and checks the flit's CRC-16. While a side trains it commits no packet
and frames what it receives by the packets' lengths, so payload is never taken
for a header.

The first training flit of every round carries the peer-seen bit clear, and a
side sets the bit once it has taken a training flit of the peer. A side goes up
when it takes a training flit with the peer-seen bit set, provided it has
already sent a training flit in the round. It keeps sending training flits with
the bit set, between its packets, until it receives a packet, an ack or a nack.
The first flit after going up is an ack flit, sent before any packet, so it
carries the round's expected sequence number. A side that is up ignores
training flits with the peer-seen bit set. While it still sends its own
training flits after going up, it also ignores those with the bit clear,
because the peer sent them before it took our answer. A peer that joined our
round clears its bit again under rule 3 while our hold-off ignores its flits,
so without this, one write to ``LINK_CONTROL`` could take several rounds.

A training flit does not say which round it belongs to, and no state survives a
core reset, so a side could go up on a flit that the peer sent before its own
latest reset, restart at sequence 0 and lose a committed packet. Four rules on
time prevent this. Both sides must follow all four, because the link model
fails with the rules on one side only.

#. A side that starts a round itself (after its own core reset, a deskew
   overflow, 16 bad CRCs or a write to ``LINK_CONTROL``) ignores every training
   flit it receives for the hold-off. A side that joins the peer's round has no
   hold-off.
#. A side stops sending training flits with the peer-seen bit set one confirm
   window after going up, even if it has received nothing from the peer.
#. A side that has taken a training flit of the peer and is still not up one
   confirm window later clears its peer-seen bit again, so that a peer which
   went up on an older flit sees a new round and joins it. The window restarts
   when the bit is set again.
#. After going up, a side sends no new packet until it has received a packet,
   an ack or a nack from the peer in the round. Replays, acks and nacks may go
   out before that.

The timers hold for a lane round trip of up to 450 cycles and the lane skew of
up to 8 cycles. The answer to a training flit is back at its sender within the
lane round trip, the skew in each direction, 19 cycles of waiting for the next
training flit and 12 cycles from receive pins to transmit pins, which is at most
497 cycles. The confirm window must be longer, so that a normal bring-up never
reaches it. The peer may still send flits of its earlier round for one confirm
window after it acted on our last flit before our round started, so the last
of them arrives at most 497 + 512 = 1,009 cycles after that start, and the
hold-off must be longer. Every flit that the peer sends with the bit clear
before it takes our first flit after going up reaches us within 497 cycles,
inside the confirm window, where it is ignored. A peer that was reset instead
keeps sending such flits through its own hold-off, so we join its round once
the confirm window has closed.

=================== ======= =====================================================
Timer               Cycles  Runs from
=================== ======= =====================================================
Hold-off            1,024   the start of a round that the side starts itself
Confirm window      512     going up (rule 2), or setting the peer-seen bit
                            while training (rule 3)
=================== ======= =====================================================

An idle cycle inside a packet means that its sender was reset in the middle of
it. The receiver drops the packet, counts a CRC error, sends a nack and waits
for an idle gap, as after a bad header.

A round is a reset round if either side's flits carry the sender-reset bit.
Acks and nacks that arrive while the link is not up are ignored, and the link is
not up from the cycle after the one in which a round starts.

* In a reset round both sides restart their sequence numbers and expected
  sequence numbers at zero, and each takes the peer's snapshot as its credit.
  The side that was not reset also treats the peer as reset: it completes
  every outstanding read and flush with SLVERR, counts in ``LOST_PACKETS``
  every packet not acknowledged when its round started and drops them, drops
  the completions queued for the peer, and marks every read and flush that it
  had already taken from the peer (in its receive buffer or at its AXI master)
  so that no completion or write response is ever sent for it. Writes and
  events taken before the reset are still carried out. Its read tags that were
  waiting for a late completion return to the free list with a new generation.
* Otherwise the round is a plain round, and only the lanes are realigned.
  Sequence numbers, tags, queues, freed counts and credits are kept, the
  snapshot in the training flits is ignored, and each side replays from the
  oldest packet not acknowledged when its round started. Such a packet took
  its credit when it was first sent, and its room in the peer's buffer stays
  reserved until the peer commits and frees it, so the replay takes no credit.

Reset of one domain
-------------------

A core reset clears every core-domain register. From the second ``core_clk``
edge after ``core_rst_n`` falls until the domain leaves reset,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``m_axi_bready`` and
``m_axi_rready`` are low, no ``s_axi_bvalid``, ``s_axi_rvalid``,
``m_axi_*valid`` or ``lnk_tx_valid`` is driven, ``evt_irq`` and
``evt_rx_valid`` are low, and ``evt_tx_ready`` is low. Bursts that were in
progress on either AXI interface are abandoned, since the fabric side of both
interfaces shares ``core_rst_n``. The first access after the reset ends is
accepted normally, at the edge given under "AXI4 slave", and outbound traffic
waits in the bridge until the link is up again. The ring keeps running, and
register accesses during the reset are answered with an error status.

A ring reset clears only the ring node. The core domain keeps running, and
register values are kept.

Revision B: interrupt coalescing
--------------------------------

Revision B coalesces inbound events, so that a burst of events from the peer
reaches the local cores as one interrupt. Everything above describes
revision A and holds for revision B except where this section says otherwise.
There are no new pins, the link packets are unchanged, and the outbound event
path is the same. Revision B's ``ID`` register reads 0x1CB0_000B.

Coalescing is done where event packets are received, so that the bridge
whose cores take the interrupts sets their rate, whatever the peer is. The
peer still sends one event packet for every event. An inbound event still
sets its vector's pending bit and level as described under "Events", but a
pending vector is now either held or raised. Only raised vectors drive
``evt_irq`` and are offered on ``evt_rx``. A held vector counts its events
and waits until its count reaches its threshold or the holdoff timer of its
level expires, whichever comes first, and is then raised. It stays raised
until it is taken. The holdoffs reset to zero, which raises every pending
vector at once, so after a core reset the event ports behave as in revision A.
Only the ``ID`` and ``EVENT_COUNT`` registers read differently.

For example, take vector 12 with a threshold of 4, and level 3 with a holdoff
of 10 ticks. Three events for vector 12 at level 3 arrive close together, and
the vector is held with a count of 3. No other vector is held at level 3
when the first event arrives. If a fourth event arrives within the holdoff,
``evt_irq[3]`` rises one cycle after it. If none does, the vector is raised
when the timer of level 3 expires, 2,306 to 2,561 cycles after the
first event. Either way the core takes vector 12 once, and its count returns
to zero.

Counts, thresholds and holdoffs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 64 vectors has a 4-bit event count and a 4-bit threshold, and
each level from 1 to 7 has an 8-bit holdoff and an 8-bit timer. The timers
count ticks, and a tick is 256 ``core_clk`` cycles. A free-running 8-bit
prescaler, shared by the seven timers, makes the ticks. Counting the edge on
which the core domain leaves reset as edge 1, the timers advance on edges 256,
512, 768 and so on.

The count of a vector is the number of events received for it since it was
last taken. It stops at 15, and because no threshold is above 15, a count
that has stopped has reached any threshold other than 0. Only a vector that
is not pending has a count of 0. An event that arrives in the cycle in which
its vector is taken leaves the vector pending with a count of 1. Events keep
counting while a vector is raised, so ``EVENT_COUNT`` shows how many events
have arrived since the last take, up to 15. A take also covers the events
that arrive after a read of ``EVENT_COUNT`` and before the take. An inbound
event with level 0 is ignored and not counted. At most one inbound event
reaches the pending table in a cycle.

================ ============ ===============================================
Threshold        Holdoff      A pending vector is raised
================ ============ ===============================================
any              0            at once, as in revision A
1                any          at once, so the vector is never held
0                1 to 255     when the timer of its level expires
2 to 15          1 to 255     on its count reaching the threshold, or when
                              the timer of its level expires, whichever comes
                              first
================ ============ ===============================================

When a vector is raised
~~~~~~~~~~~~~~~~~~~~~~~

Every rule below is evaluated in one ``core_clk`` cycle and takes effect at
the end of it. The count and level of a vector are those after the cycle's
event, if there is one, and a threshold or holdoff is the register's value
during the cycle (a write to it takes effect at the end of the cycle in which
it is performed). A pending vector is raised at the end of a cycle when
either of these holds:

* its threshold is not 0 and its count is at or above its threshold,
* the timer of its level expires in that cycle.

The timer of level L is judged at the start of the cycle, that is, before
the cycle's event:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the start of the cycle
     - At the end of the cycle
   * - The timer is at or above ``HOLDOFF`` (L).
     - The timer expires. Every pending vector at level L is raised, and the
       timer is 0.
   * - The timer is below ``HOLDOFF`` (L) and a vector is held at level L.
     - The timer is one higher if the cycle ends on a tick edge, and
       unchanged otherwise.
   * - The timer is below ``HOLDOFF`` (L) and no vector is held at level L.
     - The timer is 0.

With a holdoff of 0 the timer expires in every cycle, so every pending vector
of the level is raised at once. The timer never passes 255. It can start a
cycle at or above the holdoff with no vector held at level L only when the
last held vector of the level was raised or moved to a higher level on the
edge on which the timer became due (by a tick or by a holdoff write). An
event at level L in that cycle is raised at once.

A vector that becomes held in any other cycle that starts with no vector held
at its level stays held for at least 256 x (H - 1) + 2 and at most
256 x H + 1 cycles, counted from the edge on which it becomes held to the
edge on which it is raised, where H is the level's holdoff. A vector that
becomes held while another is held at its level joins a timer that is
already running, so it is raised within the same upper bound. When an event
raises the level of a held vector, the vector leaves the old level's timer
and joins the new level's, and the bound counts from that event. Its wait
from its first event can then be longer than the bound of either level, up
to the sum of the upper bounds of the levels at which it has been held.

A raised vector is offered and drives its ``evt_irq`` line as a newly arrived
event does in revision A. ``evt_irq`` rises one cycle after the vector is
raised, and the offer follows one cycle after that. When an event raises its
vector at once, the latency from the event to ``evt_irq`` and to the offer is
therefore that of revision A.

Several vectors can be raised at the end of one cycle, because an expiring
timer raises every pending vector of its level, several levels can expire
together, and the cycle's event can raise its own vector as well. They are
offered in the order of revision A, the highest level first and among those
the lowest vector number. Their ``evt_irq`` lines rise together.

Writes to the registers
~~~~~~~~~~~~~~~~~~~~~~~

A write never changes a count, and never withdraws a raised vector. Because
the rules above are evaluated in every cycle, a write acts on a count or timer
that is in progress as follows:

* A threshold written at or below a held vector's count (and not 0) raises
  that vector at the end of the cycle after the write. A threshold written
  above the count, or 0, leaves the vector held until its count reaches the
  new threshold or its timer expires.
* A running timer keeps its value when its holdoff is written. A holdoff
  written at or below the timer's value, including 0, raises every pending
  vector of that level at the end of the cycle after the write. A higher
  holdoff extends the wait, and the ticks already counted still count.

Either raise shows on ``evt_irq`` before the response of the write leaves
the ring node. An event in the cycle in which a write is performed is judged
against the old value, and the new value applies from the next cycle.

Cycles at the pins
~~~~~~~~~~~~~~~~~~

The rules above are stated in the cycle in which an event reaches the
pending table, which "Events" ties to the pins, and the cycle in which a
register access is performed, which follows from the pins as below.

A ring access is performed in the cycle that ends on the fourth or the fifth
``core_clk`` edge after the ``ring_clk`` edge that follows the one that
samples its data word at the ``ring_in`` pins. At the nominal clocks that is
13 to 15 ns after the data word is sampled. Which of the two edges it is
cannot be known, because the request crosses into ``core_clk`` through a
two-flop synchronizer. So an event that meets a write sees either the old or
the new value, and exactly one of them:

* For a ``THRESHOLD`` or ``HOLDOFF`` write, an event in the cycle that ends on
  the fifth edge is judged against either value. Events before it are judged
  against the old value and events after it against the new one.
* For a read of ``EVENT_COUNT``, an event in the cycle that ends on the fourth
  edge is either included in the count returned or not. Events before it are
  included and events after it are not.

For example, take a vector with count 1 and threshold 2, a write of threshold
4 to it, and its second event in the cycle that ends on the fifth edge. The
vector is then either raised at once or stays held for two more events or
its timer, and a testbench must accept both outcomes.

Resets
~~~~~~

A core reset clears every pending vector (held or raised), every count and
timer, the prescaler and the moderation registers, which return to the reset
values in the table below. Events held or raised when it is asserted are
lost, as in revision A, and the peer does not send them again. A moderation
register write that is in the crossing at a core reset gets an error status,
and the register holds its reset value after the reset whether or not the
write was performed.

A ring reset leaves the core domain as it is. Counts, timers and held vectors
carry on, and vectors are raised on time while the ring is in reset. A write
that is in flight at a ring reset is performed at most once, as for every
register, so software reads the register back when it is unsure.

Moderation registers
~~~~~~~~~~~~~~~~~~~~

The moderation registers sit in the range that revision A reserves
(0x800 to 0xFFC). This register map awaits the lead customer's approval and
may still move within that range. Every other address in the range reads as
zero and ignores writes, and so do the unused bits of each register.

============== ===================== ====== =========== ======================================
Address        Name                  Access Reset       Description
============== ===================== ====== =========== ======================================
0x800+4L       ``HOLDOFF`` (L)       RW     0           bits 7:0: holdoff of level L in
                                                        ticks, for L from 1 to 7
0x840+4k       ``THRESHOLD`` (k)     RW     0           bits 4i+3:4i: threshold of vector
                                                        8k+i, for k and i from 0 to 7
0x880+4k       ``EVENT_COUNT`` (k)   RO     0           bits 4i+3:4i: count of vector 8k+i,
                                                        for k and i from 0 to 7
============== ===================== ====== =========== ======================================

Address 0x800 itself has no register, since level 0 has no timer. For
example, the threshold of vector 13 is in bits 23:20 of ``THRESHOLD`` (1) at
0x844, and changing it alone takes a read, a change of those bits and a write.
A read of ``EVENT_COUNT`` returns the counts at the start of the cycle in
which the read is decoded, without that cycle's event.
