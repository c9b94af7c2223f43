First synthesis of the full RTL
===============================

We synthesized the RTL at commit 7fe8508 with ``WINDOWS = 8`` (the default),
at the slow corner (``CORNER = WC``), with LVT, RVT and SLVT cells, no adder
map and ``SYNTH_ARGS = -noabc``. Yosys took 5 min 48 s on one thread. The
netlist is nearly twice the size the plan was drawn for.

========================== ============ ==========
Figure                     Plan         Netlist
========================== ============ ==========
cells                      48,000       85,550
flip-flops                 about 10,000 20,267
clock gates (``ICGx1``)                 284
standard-cell area (um2)   6,600        11,992
scan netlist area (um2)    6,600        13,677
========================== ============ ==========

The 85,550 cells include 16,572 buffers, inverters and tie cells. The 20,267
flops are 20,263 plain ones, which become scan flops, and the four
asynchronous-clear flops of the two reset synchronizers. The cells are 62.6%
RVT, 25.5% LVT and 11.9% SLVT.

Flops by unit, from the register names in the netlist:

======================== =====
Unit                     Flops
======================== =====
``u_write_combiner``     3,196
``u_link_tx``            2,135
``u_axi_slave``          2,133
``u_link_rx``            2,093
``u_inbound``            2,035
``u_read_tags``          1,840
``u_reorder``            1,531
``u_regs``               1,526
``u_replay``             1,394
``u_rx_buffer``            738
``u_passthrough``          576
``u_completion_queue``     519
``u_events``               338
``u_ring_node``            236
======================== =====

Outline
-------

After the scan flops went in at floorplan, the netlist held 86,198 cells and
13,677 um2. At 52% with the 5,998 um2 of macros the core needs 37,900 um2,
so ``ICB_SIZED_CELL_AREA`` is now 13,700 um2 and the outline 275.2 x 138.2 um
(core) in place of the plan's 220 x 110 um. The bands keep their heights
(36 and 44 um), so the mid band grows from 30 to 58 um.

The outline stays provisional until ``WINDOWS`` is set and the RTL is frozen.
Eight windows cannot account for the excess on their own, since ``u_regs``,
which holds every window register, has 1,526 flops.

Window count
------------

The window count is the plan's sizing parameter. We synthesized the same RTL
(commit 68c4728 with the combiner changes of 2d57dcb) twice with the flow's
synthesis script, changing only ``WINDOWS``:

=========== ========
``WINDOWS`` Cells
=========== ========
8           87,277
4           85,621
=========== ========

Each window costs about 414 cells (its registers, two comparators of the
duplicated address and its share of the translation and swap selects), so no
value from 4 to 12 comes near 48,000. We set ``WINDOWS = 4``, the value nearest
the plan, and it is not changed again. The netlist is about 1.8 times the
plan's estimate; the flop count per unit above shows where. It stays under the
specification's ceiling of 96,000 cells.
