First full sign-off run (run 27983b6 to GDS)
============================================

We rebuilt run 27983b6 from an empty build folder and ran every check of
``signoff`` on its GDS, in both modes, with the project's own checks after it:

.. code-block:: sh

   make final  FLOW_WORK=$PWD/build/freeze THREADS=3 ROUTE_THREADS=12
   make signoff FLOW_WORK=$PWD/build/freeze THREADS=3 ROUTE_THREADS=12 SIGNOFF_ARGS="--record -j 10"

The commit was cc212af, whose RTL is the frozen 53af2ef and whose flow is that
of a008fa0 (detailed routing stops after four iterations, no antenna rounds
after it). The rebuild repeated the earlier run exactly: setup +0.092 ps and
hold +5.005 ps after global routing, the router's counts 32,628, 4,144, 2,908
and 260 after its four iterations, and a layout picture equal byte for byte
to ``layout-27983b6-gds.png``. On this machine it took 1 h 38 min from the
empty folder to the GDS: global placement 4 min, the clock tree with its
repair 4.5 min, global routing with repair 11 min, detailed routing 69 min
on 12 threads (37.8 GB at its peak) and the final stage 3 min.

Verdict
-------

``signoff`` ended with::

  SIGNOFF FAIL icb (not signed off): 21 passed; failed: routing, ir, drc, lvs,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

============ ====== ============================================================
Check        Result Figure
============ ====== ============================================================
lock         pass   the project's copies equal the locked files
design       pass   14 of 14
bench        pass   16 of 16 on the RTL
coverage     pass   99.84% of lines, 99.29% of branches
mutants      pass   86.7% over all modules, 75% in control logic
gatesim      pass   24 of 24 on the synthesised and the final netlist
size         pass   81,349 cells in the synthesised netlist
equiv        pass   final netlist equal to the synthesised one (scan off)
rtl          pass   final netlist matches the RTL (192 of 61,417 points by
                    20,000 random cycles, the rest by proof)
structure    pass   the listed constant outputs and unread inputs only
crossings    pass   7 of 7
placement    pass   94,468 cells placed legally
macros       pass   19 of 19
grid         pass   7 of 7
routing      fail   177 markers in 19 rules, 33 shorts
antenna      n/a    the kit has no antenna rules
power        pass   143.3 mW on the bench's workload, 116.1 mW of it in the
                    macros
ir           fail   13.7% on VDD, 16.1% on VSS (3% at most)
drc          fail   8 markers in 4 rules, in 79 of 392 windows
lvs          fail   10 shorts
corners      pass   11 of 11
parasitics   pass   3 of 3
slack        fail   setup -40.2 ps (func, SS), hold -1.5 ps (both modes, FF)
clocks       fail   clock-pin slew 101.2 ps at TT (60 at most)
electrical   fail   88 pins over the 0.32 ns slew limit at SS
sdc          pass   23 of 23
constrained  pass   19 of 19
exceptions   pass   3 of 3
goals        pass   writes 5.0 and 5.0, reads 4.94 cycles per line, ack 9
record       n/a    17 figures written to ``runs/signoff.csv`` (since renewed
                    by run 8173b33)
============ ====== ============================================================

The run took 21 minutes with ten jobs. Every failure then went into
``signoff/pending`` with its figure and cause, and a second full run on the
same GDS ended::

  SIGNOFF OPEN icb (not signed off): 22 passed; open: routing, ir, drc, lvs,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults

with the figures of ``runs/signoff.csv`` repeated (``record`` passed, 19 of
19 items).

What failed and why
-------------------

*Routing, LVS and DRC.* The router stopped after four iterations with 260
violations. Sign-off's own router check counts 177 markers, 113 of them in the
20 um bin at x 100 to 120 um, y 60 to 80 um, the hot spot over the write
combiner's comparators that the earlier records describe. Its trace finds 33
shorts, and the LVS trace of the GDS 10, several on the combiner's tag clock
nets. The DRC deck, on a sample of 79 windows, marks 8 spacing errors at the
same leftovers. These need the next placement (fewer hold cells in the hot
spot) and an ECO stage on the routed database, which is not written yet.

*Setup.* All 63 setup misses are pass-through inputs, worst -40.2 ps::

  0.5500    0.9618 v input external delay
  0.1591    1.1409 v hold14908/Y (HB4xp67_ASAP7_75t_R)
  0.0550    1.1960 v input996/Y (BUFx2_ASAP7_75t_L)
  0.1662    1.3622 v hold14909/Y (HB4xp67_ASAP7_75t_R)
           -0.0402   slack (VIOLATED)

The 0.55 ns budget counts from the register that sign-off takes for the mean
arrival of ``core_clk`` (a write-combiner tag register behind a clock gate,
0.41 ns late in this path), while ``u_passthrough.west_stage[150]`` is clocked
at 0.38 ns. Hold repair had put two HB4xp67 cells on each such input, 0.33 ns
at SS. The flow's own timing called these paths met (+0.09 ps after global
routing), so the gap is extraction against the flow's estimate.

*Hold.* Six endpoints miss by 4.1 ps in all, worst -1.5 ps at FF, in both
modes: three scan-in pins, two SRAM inputs and one ``m_axi_rdata`` input. The
flow repairs hold to a 5 ps margin on estimated parasitics, and extraction
took more than that here.

*Slew.* 88 pins exceed 0.32 ns at SS, worst 0.373 ns at
``u_ring_node.held_addr[3]`` SE: 72 scan-enable pins and 16 logic inputs in
the read tags, each on a net where one BUFx10 from placement's repair drives
74 to 113 loads over long wires. The clock-pin slew at TT, 101.2 ps against
60, is on 31 of 19,452 clock pins at the ends of gated branches; the worst
leaf net spreads 12 registers of ``u_axi_slave.u_window`` over 41 x 32 um.

*IR drop.* The worst drop is at the tag-context SRAMs in the top-right
corner. Worst drop on ``VDD`` in each 20 um bin, in percent (rows by y from
the top, columns by x; a dash is a bin with no supply node in the report)::

  x         0   20   40   60   80  100  120  140  160  180  200  220  240  260
  y 120   0.3  0.4  0.6  1.0  1.8  3.2  4.5  4.4  3.1  2.5  3.5  7.7 10.3 13.7
  y 100   0.5  0.3  0.4  0.7  1.3  2.1  4.5  4.5  2.3  1.6  2.9  5.4  5.3  4.5
  y  80   0.6  0.5  0.6  0.5  0.7  1.0  1.4  1.4  1.3  1.0  1.4  1.7  1.7  1.5
  y  60   0.8  0.7  0.7  0.6  0.5  0.3  0.4  0.5  0.7  0.5  0.6  0.6  0.6  0.7
  y  40   1.3  1.2  1.0  0.8  0.7  0.6  0.5  0.5  0.5  1.0  1.7  1.7  1.8  1.6
  y  20   3.0  2.9  2.4  1.7  1.1  0.6  0.5  0.5  0.6  1.0  1.4  1.6  1.6  1.5
  y   0   3.0  3.1  3.1  2.6  1.1  0.6  0.6  0.5  0.6  1.0  1.4    -  1.6    -

The M8 straps (pitch 21.6 um) end at y 119.6 um for ``VDD`` and 116.4 um for
``VSS``, so the top 16.5 to 19.7 um of the core, where the upper band's SRAMs
sit, has no M8 and is fed only down the M7 straps, one per net every 21.6 um.
The lower-left corner, by the receive buffer and completion queue SRAMs,
reaches 3.1%.
The macros count 4.3 to 7.0 mW each in this analysis, 116 mW for the 18:
sign-off adds the specification's 3 or 1.5 mW to the 2.8 to 5.5 mW that the
placeholder Liberty gives on the workload, while the specification assumes
3 and 1.5 mW in all (33 mW). The figure rests on those views and is an
estimate.

The project's own checks
------------------------

The same ``make signoff`` ran them on the final database and netlist:

* scan shift: ``SCAN PASS: 8 of 8 chains, 5620 shift cycles at 10.0 ns``;
* reset simulation: ``RESET SIM PASS`` for both resets;
* targets: utilization 52.01% of the scan netlist (56.7% with this database's
  14,758 um2 of cells), aspect ratio 2.01:1, SLVT 6.2% of cells, 1,857 pins on
  the plan's sides in the order of ``doc/icb_pins.csv``; clock insertion with
  extracted parasitics ``core_clk`` 352.0 to 479.6 ps at the slow corner (skew
  127.6 ps) and 195.8 to 280.9 ps at the fast one (85.1 ps), ``ring_clk`` 151.5
  to 165.3 ps (13.9 ps) and 83.5 to 88.2 ps (4.7 ps).

The last line was ``signoff: 3 passed, 1 failed``, the failed step being the
``signoff`` run itself.

Changes for the next run
------------------------

* Scan chains restitched in clock order after the tree and SRAM clock taps
  three levels up (``SCAN_REORDER=1 SRAM_TAP_LEVELS=3``, tried through global
  routing in ``route-53af2ef.rst``), to take hold cells out of the hot spot.
* A pair of M8 straps near the core's top edge, so that the M9 pins feed the
  upper band.
* A scan-enable tree with bounded fanout per buffer, and the clock tree's
  gated leaves kept within a smaller box.
* Pass-through input registers clocked near the mean arrival of ``core_clk``,
  so that their inputs need no hold cells.
* A post-route ECO stage for the router's leftovers and the last hold and
  slew misses.
