Clock tree and global routing before RTL freeze
===============================================

These runs took the RTL of c62d5d7 (unchanged up to c46d8f5) from the outline
that 52% of its scan netlist gives through the clock tree and global routing,
on six threads up to the tree and twelve from global routing on. They found
four faults of the flow, each fixed before the next run. The last one was
stopped in detailed routing when two bench findings changed the RTL, and the
flow was started again on the frozen RTL (``runs/route-53af2ef.rst``).

Outline
-------

The scan netlist of 31a6069 has 81,850 cells and 13,037 um2. At 52% and 2:1,
snapped to 2.16 um rows, that gave a 270.4 x 136.1 um core, and the power grid
check stopped the floorplan::

  [WARNING PSM-0039] Unconnected instance u_read_tags.u_context_high.u_macro/VDD at location (265.277um, 135.360um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The M6 straps stand every 4.32 um from the core's bottom edge. With a height
of 31.5 pitches, the macros flush with the top edge had no strap over their
supply pins. The height now snaps to 4.32 um and the width keeps the area:
273.456 x 133.920 um, 52.0%, 2.04:1 (``flow/floorplan.mk``).

Clock tree
----------

The first tree left the SRAM clock pins on the nets that we had taken them
off, below the nearest register. An SRAM clock pin loads 25 fF, so the leaf
slowed and the SRAM clocks arrived up to 585 ps after the root, against 410 ps
at the registers that feed them. Hold repair at the SRAM data pins was at
-109 ps after 6,257 buffers and 11,700 iterations, and the run was stopped::

  Clock core_clk
   410.12 source latency u_link_tx.comb_mask_rd_line[4]$_DFF_P_/CLK ^
  -584.75 target latency u_write_combiner.u_data_low.u_macro/rclk ^
  -213.09 hold skew

Each SRAM clock pin now gets a BUFx4 of its own beside it, driven from the net
above the nearest leaf buffer, the tree is of BUFx12 alone, and hold repair
may use the HB delay cells (``flow/post_cts.tcl``, ``flow/cts.mk``). The next
tree met setup (+0.07 ps at SS) and hold (+5.0 ps at FF with the 5 ps margin)
with 2,018 hold buffers. Global routing then found no access point on 515
pins of the west and east edges::

  [ERROR DRT-0074] No access point for PIN/pt_in[101].

Those pins had been drawn 0.192 um along the edge and one track deep, which
is the shape of a north or south pin turned. They are now a track wide and
0.192 um deep (``flow/io_placement.tcl``). The old shapes had also made the
pin placer spread the pass-through pins over 37 um instead of 28 um, and out
of bit order.

Run c46d8f5
-----------

From the new pins the flow ran to detailed routing:

=============================== ================ ======================
Stage                           Setup WNS, SS    Hold WNS, FF
=============================== ================ ======================
detailed placement              0 ps (repaired)  not repaired
clock tree and repair           +0.39 ps         +5.0 ps, 7,950 buffers
global route and repair         +0.08 ps         +5.0 ps, 636 buffers
=============================== ================ ======================

Global routing had no overflow; M2 to M4 were 33 to 40% used, M7 2%, and the
wire length was 926,101 um. The standard-cell area grew from 13,076 um2 after
placement to 14,670 um2 after the tree and 14,709 um2 after global routing
(94,056 cells). Global routing with its repair took 36 min, most of it in pin
access and hold repair.

The worst setup endpoints after the tree are clock-gate enables, which are
clocked about 220 ps before the registers that drive them, and the SRAM
clocks still arrive late where the macros sit in the upper band: the nearest
leaf buffer is 30 to 50 um below them, so the buffer of
``u_read_tags.u_context_high`` clocks it at 508 ps against 400 ps at the
registers that feed it. Hold repair then pads those data pins. Both are open.

Detailed routing was stopped after 37 minutes, at 60% of its first iteration
with 15,230 violations found so far (normal for that iteration), when the
frozen RTL's run reached global routing. The two runs would not both fit the
machine's memory (the router took 22.5 GB), and only the frozen RTL's layout
is worth signing off.
