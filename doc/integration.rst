Integration of icb
==================

``icb`` is a hard block with one bridge per chip-to-chip link, so the die places
it twice, and both copies are the same layout, netlist and views. Revision A and
revision B have the same outline, pins and pin order, so either revision drops
into the same place in the chip floorplan with the same wiring.

Every port is registered next to its pin. The pass-through stages are the only
flops on the pass-through bus, and there is no combinational path from an input
to an output.

Outline
-------

The die is 277.776 x 138.240 um (38,400 um2), a core of 273.456 x 133.920 um
inside a 2.16 um margin. The outline was fixed at RTL freeze from the scan
netlist of the frozen RTL at 52% utilization (*Plan of icb*, section
"Floorplan"), and revision B keeps it.

Two copies on one ring
----------------------

There is no strap or identity pin, and both copies read the same ``ID`` value.
The copies are told apart by their place on the register ring. A node answers a
request whose hop count is zero and passes any other on with the count one
lower, and responses pass through unchanged. So the ring master reaches the first
node after it with hop count 0, the next with 1, and so on.

For example, take a ring that runs from the ring master to the bridge of link 0,
then to the bridge of link 1, then back. A read with hop count 1 passes the first
bridge, which lowers the count to 0, and is answered by the second. Software
needs the ring order of the chip to pick the hop count for each link.

While ``ring_rst_n`` of a copy is held, that copy forwards nothing, so the ring is
open at that node for every node behind it.

Pins
----

Positions are along the edge from the die's west or south end, and the centre
of the north and south edges is x = 138.888 um. Pins alternate between the two
layers of their edge, so the pitch on one layer is twice the pitch given.

===== ============================================== ======================================= ====== ======
Edge  Ports                                          Position                                Pitch  Layers
                                                                                             (um)
===== ============================================== ======================================= ====== ======
north ``m_axi_*`` (450)                              103.5 um ending 3.7 um west of centre   0.23   M5, M7
north ``evt_tx_*`` (11)                              3.5 to 1.2 um west of centre            0.23   M5, M7
north ``core_clk``, ``core_rst_n``                   0.7 um each side of centre              1.4    M5, M7
north ``evt_rx_*``, ``evt_irq*`` (18)                1.2 to 5.1 um east of centre            0.23   M5, M7
north ``s_axi_*`` (450)                              103.5 um starting 5.3 um east of centre 0.23   M5, M7
south ``lnk_rx_*`` (132)                             30.4 um ending 0.1 um west of centre    0.23   M5, M7
south ``lnk_tx_*`` (132)                             30.4 um starting 0.1 um east of centre  0.23   M5, M7
west  ``ring_*`` (68)                                15.6 um ending 0.5 um below the top     0.23   M4, M6
west  ``pt_in`` (288)                                27.6 um centred on the mid band         0.096  M4, M6
west  ``scan_en``, ``test_mode``, ``scan_in[7:0]``   1 to 4 um below the mid band            0.33   M4, M6
east  ``pt_out`` (288)                               27.6 um centred on the mid band         0.096  M4, M6
east  ``scan_out[7:0]``                              1 to 4 um below the mid band            0.43   M4, M6
===== ============================================== ======================================= ====== ======

Each pin is snapped to the nearest routing track of its layer. The mid band
runs from 44 um to 102.2 um above the core's south edge, so the pass-through
pins sit between about 59 and 87 um. The ring pins sit on the west edge at its
north end, not on the north edge, because the north edge holds 931 pins
already. The pass-through pins are denser than the others (0.192 um on each of
M4 and M6, staggered), so that the 288 bits fit in the middle of the mid band.

``pt_in[i]`` and ``pt_out[i]`` sit at the same height, so the west and east
neighbours line up with the block bit for bit. Their pins must follow the same
order and pitch, which the pin order file gives pin by pin.

Supplies are ``VDD`` and ``VSS`` on the block's M9 straps. Signals use M1 to M7,
and M8 and M9 carry the block's power mesh.

Pin order
---------

``doc/icb_pins.csv`` lists every signal pin with its edge, its place in order
along that edge, its direction, its layer and the position of its centre in um.
Order and position count from the die's west end on the north and south edges
and from its south end on the west and east edges, as in the table above. The
rows run north, south, west, east, and the first line names the database that
the file was written from and the die size. For example, bit 0 of the
pass-through bus is:

.. code-block:: text

   west,11,pt_in[0],input,M4,59.340
   east,9,pt_out[0],output,M4,59.340

So the west neighbour drives bit 0 into the eleventh pin from the south end of
the west edge, on M4 at 59.340 um above the die's south edge, and the east
neighbour takes it from the ninth pin of the east edge at the same height.

``scripts/write_pin_order.tcl`` writes the file from a database whose pins are
placed. It runs through the flow's environment like ``scripts/report_timing.tcl``,
with ``ICB_DATABASE`` naming the database and ``ICB_PIN_ORDER`` the file
(``doc/icb_pins.csv`` by default). Pins are placed at floorplan by
``flow/io_placement.tcl`` and do not move in later stages, so the floorplan
database (``2_floorplan.odb``) serves. ``scripts/check_targets.tcl`` holds the
final database to the committed file and fails on any pin whose edge, order,
direction, layer or position (to 1 nm) differs, or that is missing on either
side.

The outline is provisional until RTL freeze, so the file is written again from
the frozen floorplan and handed over then. Revision B must keep it exactly.
Written from revision B's floorplan it has to come out identical, and revision
B's final database is held to the same committed file.

Clocks and resets
-----------------

================ ====================================================================
Pin              Use
================ ====================================================================
``core_clk``     1 GHz, clocks everything but the ring node, including the link
                 lanes and the pass-through
``core_rst_n``   reset of the core domain, active low, asynchronous assert
``ring_clk``     100 MHz, asynchronous to ``core_clk``, clocks the ring node only
``ring_rst_n``   reset of the ring node, active low, asynchronous assert
``scan_en``      0 in functional mode
``test_mode``    0 in functional mode, 1 in test to bypass the reset synchronizers
================ ====================================================================

Each reset is released through a two-stage synchronizer in its own clock. The
ring node takes a word on the third ``ring_clk`` edge after the pin rises, and
the core domain leaves reset on the fourth ``core_clk`` edge, since its units
register the synchronized reset once more. The resets can be asserted
alone, in any order, at any time.

``core_rst_n`` is also the reset of the fabric side of both AXI interfaces. The
chip must reset the fabric's ends of ``s_axi_`` and ``m_axi_`` with the same
signal, because a burst in progress is abandoned at a core reset. During the
reset the AXI slave's ready outputs, ``evt_tx_ready``, every valid output,
``evt_irq`` and the lane valids are low. The ring keeps running and answers
register accesses with an error status. Afterwards the link retrains, the peer
sees the reset and fails the reads it had sent to us, and outbound traffic
waits in the bridge until the link is up again.

``ring_rst_n`` resets the ring node alone. The core domain keeps running with its
register values, and an access caught in the crossing gets exactly one response.

The exact behaviour at the pins is in *Interface of icb*, section "Reset of one
domain".

Link PHY
--------

The PHY abuts the south edge. Lane k is bits 32k+31 to 32k of ``lnk_tx_data`` and
``lnk_rx_data``, with one valid bit per lane. The four transmit valids rise
together with each flit. On receive, each lane may arrive up to 8 cycles after
the earliest one, and the block deskews them itself. The PHY's side of each lane
path has 350 ps of the 1 ns cycle in both directions, and its lane interface is
clocked by ``core_clk``.

A lane of n cycles carries a word from one side's output register into the
other side's input register on the (n + 1)th edge. Full write rate needs a lane
round trip (both PHY directions and the wires between the chips) of at most 88
``core_clk`` cycles, with a peer that takes its whole 24 cycles. The peer's 24
cycles run from the cycle in which its input register holds a packet's last
flit to the cycle in which its output register holds the ack that frees it. Full read rate needs the
lanes in both directions plus the peer's turnaround to stay within about 299
cycles. The derivations are in *Plan of icb*, section "Budgets". A longer link
still works, at a lower rate, up to a lane round trip of 450 cycles, for which
the training timers are set (*Interface of icb*, section "Training").

Pass-through
------------

``pt_out`` is ``pt_in`` two ``core_clk`` cycles later. The two stages belong to the
neighbours' pipeline and are fixed, so the chip can neither move them nor add to
them. They have no reset, no enable and no clock gate. Stage 1 stands within
20 um of the west edge and stage 2 within 20 um of the east edge. The west
neighbour's path to ``pt_in`` and the east neighbour's path from ``pt_out`` each
have 550 ps of the cycle.

Fabric ports and ring
---------------------

The AXI4 and event ports give the fabric 450 ps of the cycle in each direction.
The ring ports give the ring 4 ns of the 10 ns ``ring_clk`` cycle in each
direction.

Scan
----

There are eight chains. Chains 0 to 6 are clocked by ``core_clk`` and hold
about 2,757 flops each, and chain 7 is clocked by ``ring_clk`` and holds 145.
They enter on the west edge and leave on the east. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` at 1, so a load of the longest chain takes about
27.6 us. The scan flops have only an inverting output, so every chain inverts
once per flop.

``scan_en`` also drives the ``SE`` pin of every clock gate. A chip-level shift
SDC must hold shift on the scan flops' ``SE`` pins, as the block's own does,
and not by case analysis on ``scan_en``, because the timer passes no clock
through a gate whose ``SE`` is held at 1 and would leave every flop behind a
gate untimed in shift.

The first stage of every synchronizer is in a chain, directly ahead of its own
second stage, so that it feeds nothing else. Only the four reset-synchronizer
flops stay out of the chains. The exact lengths and order are written with
the scan netlist.

SRAM power for IR analysis
--------------------------

The macros' Liberty is a typical-corner placeholder, so the static IR analysis
takes the specification's figures for them: 3 mW for each ``fakeram_256x64``
and 1.5 mW for each smaller macro. With the 18 macros of the plan that is
33 mW, or 47 mA at the 0.70 V of the typical corner. These are assumptions,
not results, and every drop figure that rests on them is an estimate.

====================== ================================================ ===== ========= ==========
Macro                  Use                                              Count Each (mW) Total (mW)
====================== ================================================ ===== ========= ==========
``fakeram_256x64``     replay buffer                                    4     3.0       12.0
``fakeregfile_128x64`` combiner data 2, reorder buffer 4, receive       10    1.5       15.0
                       buffer 2, completion queue 2
``fakeregfile_32x46``  combiner byte valids                             2     1.5       3.0
``fakeram7_64x28``     tag context                                      2     1.5       3.0
total                                                                   18              33.0
====================== ================================================ ===== ========= ==========

The figures stand in ``signoff/icb.limits.toml``, the file of the
specification's limits, under ``[power]``:

.. code-block:: toml

   macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 1.5, fakeregfile_32x46 = 1.5, fakeram7_64x28 = 1.5 }

Sign-off's power check runs the bench's workload on the final netlist with
extracted parasitics and adds each figure to every instance of that macro, on
top of what the macro's Liberty gives for the workload's activity. The ir check
then draws that power from the block's M9 supply pins and holds the static drop
on ``VDD`` and on ``VSS`` to 3% each (``ir_drop_pct`` under ``[limits]`` in the
same file).

The logic's power comes from the same workload run. The 3% is the whole limit
of the specification, measured from the block's own M9 pins, so the chip's grid
drop comes on top of it and has to be budgeted at chip level.

On the first routed GDS (``runs/signoff-27983b6.rst``) the placeholder Liberty
gave each macro 2.8 to 5.5 mW on the workload, so with the figures above added
the macros drew 116 mW of the block's 143 mW, against the 33 mW that the
specification assumes for them. The drop there was 13.7% on ``VDD`` and 16.1%
on ``VSS``, at the tag-context macros in the top-right corner, where the grid
had no M8 strap above y 119.6 um. With an M8 pair near the top edge (run
8173b33, ``runs/route-8173b33.rst``) it was 5.9% and 7.8%, at the same macros.

The present grid gives each macro its own straps up to M8 (the plan's "Power
grid" section). We rebuilt the floorplan with it at commit b6f2674, put the
cells of run 8173b33 on that grid in place of its own, and ran the same
analysis that sign-off runs, with the same power per instance:

=============== ======== ======== ======== ========
Grid            ``VDD``  ``VSS``  ``VDD``  ``VSS``
                (116 mW) (116 mW) (33 mW)  (33 mW)
=============== ======== ======== ======== ========
run 8173b33     5.90%    7.77%    1.98%    2.59%
commit b6f2674  1.20%    1.18%    1.18%    0.88%
=============== ======== ======== ======== ========

The first two columns count the macros as sign-off does (116 mW in all), and
the last two at the specification's figures alone (33 mW).

Sign-off's own analysis, with its larger macro power, is the figure that is
signed off. The grid holds it under 3% on both rails (1.08% and 1.18% on
revision A's signed-off ECO database of the release run at 4432a61, and on
revision B's signed-off database built on it; 1.07% and 1.18% on the routed
block of run 4f1cc07), so no check of our own at the specification's
figures stands in for it. With this grid the
worst ``VDD`` point is a clock buffer at (237.5, 134.2) um, in the channel
between the write combiner's data and valid macros, where no M7 strap runs
because the channels are left to signals. The worst ``VSS`` point is the lower
valid macro under sign-off's count, and a buffer in the same channel with the
specification's figures.

Between revisions
-----------------

Revision B drops into the same place as revision A. The outline, the pins,
their layers and their order are the same, and sign-off holds revision B to
revision A's final database for all four (``[frozen]`` in
``signoff/icb_revb.toml``). What changes for the integrator is in the
register map and the interrupt behaviour only:

* ``ID`` reads 0x1CB0_000B in place of 0x1CB0_000A, so software can tell the
  two apart.
* The moderation registers (*Interface of icb*, "Revision B: interrupt
  coalescing") answer in the range that revision A reserved. Their layout
  awaits the lead customer's approval.
* Every holdoff resets to 0, which raises each inbound event at once, so
  after a core reset revision B behaves as revision A at the pins until
  software programs a holdoff.
* The block grows by about 4,200 cells in synthesis (85,291 against
  81,131 as sign-off counts them, on the RTL of 4432a61). On revision B's
  signed-off database (its layout in the repeat of the release run at
  4432a61, after the threshold swap), the power on the bench's workload is
  152.7 mW against revision A's 151.4 mW, and the IR drop 1.08% and 1.18%
  as in revision A; SLVT cells are 7.5% of the cells against 5.2%. The
  timing views, SPEF and Liberty of each revision come from its own final
  database.

Hand-off
--------

For each revision the block is handed over as GDS, LEF, Liberty, netlist, SPEF and
SDC by mode, with its timing reports, the pin order file (``doc/icb_pins.csv``)
and this document. ``make views`` writes them from each revision's final
database, revision A's into ``build/views/icb`` and revision B's into
``build/views/icb_revb``. The pin order file is the same for both revisions,
and sign-off's ``[frozen]`` check holds revision B to it:

================== ==============================================================
File               Contents
================== ==============================================================
``icb.gds``        the layout, as the flow streams it
``icb.v``          the final netlist, with the scan chains
``icb.lef``        abstract of the block: outline, pins, obstructions up to M9
``icb_slow.lib``   timing model of the functional mode at the slow corner
``icb_fast.lib``   the same at the fast corner
``icb_slow.spef``  parasitics extracted from the layout (ASAP7 has one set of
``icb_fast.spef``  extraction rules, so the two files are equal)
``icb_func.sdc``   constraints of the functional mode, port budgets resolved
``icb_shift.sdc``  constraints of scan shift, the same way, with shift held on
                   each scan flop's ``SE`` pin
``timing/``        setup and hold reports of each mode at each corner
                   (``func_slow.rpt`` and so on), on the SPEF above, with the
                   slew, capacitance and fanout violators
================== ==============================================================

Each Liberty file is written in a session of its own with only its corner's
libraries loaded, because with both loaded the model takes the slow delays at
the fast corner too and would hide hold misses at the top. The models are
written without the port driver that the SDC sets, since it would be added to
every arc, and with the clocks' source latency at zero. The SDC files keep the
drivers and loads and give every port budget against a reference register
(``-reference_pin``), as ``signoff`` times them. Revision A's views are
written from its signed-off database, the ECO database of the release run
at 4432a61 (``make views-icb``). Revision B's views are written from its
signed-off database, that of the ``revb-vt`` stage of the same run's repeat
(``make views-revb``). The block's timing rests on SRAM
models that have a typical corner only, with a 10% derate, so its figures for
paths through the macros are estimates.
