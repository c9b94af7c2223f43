Run ec8dba7: revision B routed, and its first full sign-off
===========================================================

Revision A's flow read +0.1 ps of setup on its global routes and its ECO
read -21.4 ps on sign-off's extraction of the routed database (run
c524523). Revision B's layout repaired to a 12 ps margin on its global
routes (run b68f06c), so it would have needed an ECO of its own after
routing, which reroutes every wire (2 h 41 min in run 0ac56fc). At ec8dba7
the repair on global routes in ``flow/eco_revb.tcl`` keeps a 30 ps margin,
the measured 21.5 ps and 8.5 ps to spare, and sign-off reads the routed
database directly. Revision B was laid out on revision A's signed-off ECO
database of run 0ac56fc, in the same build folder:

.. code-block:: sh

   make revb-layout FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12
   signoff run signoff/icb_revb.toml -D results=build/revb/flow/results \
     -D frozen_start=build/r5/eco/results/6_final.odb --out build/signoff/icb_revb -j 12 --record

Layout
------

Every stage up to revision A's ECO reported its inputs unchanged, and
``revb-global`` took 12 minutes:

.. code-block:: text

   eco_revb: repaired setup WNS     4.0 ps TNS       0.0 ps (slow), hold WNS     9.9 ps TNS       0.0 ps (fast)
   eco_revb: global   setup WNS   -54.5 ps TNS   -1854.4 ps (slow), hold WNS    -2.3 ps TNS      -3.3 ps (fast)
   [INFO RSZ-0040] Inserted 45 buffers.
   [INFO RSZ-0051] Resized 184 instances: 47 up, 0 up match, 0 down, 137 VT
   [INFO RSZ-0032] Inserted 65 hold buffers.
   eco_revb: global_repaired setup WNS    30.3 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   Total          4871302       1531126           31.43%             0 /  0 /  0

The larger margin cost 21 buffers and 99 resized cells more than the 12 ps
margin of run b68f06c. The detailed router converged with no violation
after eight iterations in 3 h 01 min (peak 40.1 GB on 12 threads), against
eight iterations in 2 h 41 min for revision A's ECO reroute:

============ ======== ======== ======== ======== ======== ======== ======== ========
Iteration    0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
Revision B   42,160   7,325    5,283    201      38       1        1        0
Revision A   34,912   4,572    3,353    167      4        1        1        0
============ ======== ======== ======== ======== ======== ======== ======== ========

Iterations 1 and 2 took 59 and 48 minutes. The picture is
``runs/layout-revb-ec8dba7.png``.

Sign-off
--------

``SIGNOFF FAIL icb_revb (not signed off): 26 passed; failed: clocks,
electrical, goals``. Setup, hold, routing, LVS, DRC, IR drop, frozen
pins and outline, equivalence, gate simulation and the function checks
pass:

.. code-block:: text

   slack setup/func/SS pass 0.010319 ns (at least 0), u_ring_node.access_addr[1]$_DFF_P_/QN to u_regs.access_rdata[30]$_DFF_P_/D
   slack hold/func/FF pass 0.004892 ns (at least 0), u_passthrough.west_stage[68]$_DFF_P_/QN to u_inbound.u_in_slice.out_data[57]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk pass 0.038089 ns (at most 0.05), u_events.level[157]$_DFFE_PP_/CLK at 0.4041, mean 0.366
   ir drop/VDD pass 1.0697 % (at most 3)
   ir drop/VSS pass 1.1757 % (at most 3)
   power total pass 146.8 mW on the run test=workload, mode func, corner TT
   frozen ports, pins, pin_order, outline: pass, 0 changes
   equiv registers pass 19860 of 19860 registers' next states proved equal to the synthesised netlist
   fail slew/func/SS: 80 pins over; worst revb__087651_/A1 0.3781 ns (at most 0.32), revb__087649_/Y 0.3684 ns (at most 0.32)
   clocks slew/func/TT fail 160.33 ps (at most 60), u_events.g_threshold[4].word[18]$_DFF_P_/CLK; 297 of 19860 pins over
   fail synth_cells: 85981 (at most 83853)

Setup came out 19.7 ps below the +30.3 ps of the global routes, close to the
21.5 ps measured on revision A, so the margin served. The three misses have
these causes:

* Data slew. The 80 pins over 0.32 ns at SS are in revision B's patch
  (small RVT gates such as ``INVx1`` driving long wires) and on the data
  inputs of the threshold and holdoff registers' top bits. The repair on
  global routes left every pin under the limit, and the slew grew by up to
  18% to the extraction.
* Clock slew. The patch clocked each of the eight threshold words' 32 flops
  from its new clock gate alone (``ICGx4``), which gives 160 ps of slew at
  TT against 60 ps. The same flops are clocked up to 64 ps after the mean
  at SS, and one leaf buffer took 40 new flops and drove 79.
* Cells. The RTL of this run synthesizes to 85,981 cells as sign-off counts
  them, against at most 83,853.

The own checks on the same database:

.. code-block:: text

   SCAN PASS: 8 of 8 chains, 6162 shift cycles at 10.0 ns
   reset-sim: PASS
   PASS   utilization    ... this scan netlist 53.50% (13593 um2, macros 5998 um2, core 36621 um2), at most 56%
   FIGURE utilization    60.3% in this database (cells 16089 um2 without fillers and taps, macros 5998 um2)
   PASS   vt-mix         SLVT 7.9%, at most 32% (LVT 32765, RVT 62749, SLVT 8158)
   FAIL   clock-core_clk registers within 40 ps of their mean: slow 357.3 to 456.2 ps, mean 392.3 ps; fast 199.3 to 250.3 ps, mean 219.2 ps
          slow: 146 of 19713 register clock pins more than 40 ps from the mean of 392.3 ps (357.3 to 456.2 ps)
   PASS   clock-ring_clk registers within 40 ps of their mean
   PASS   pins           1857 pins on the plan's sides, in the order of icb_pins.csv

A listing of the late pins by the net that clocks them (a scratch OpenSTA
session on sign-off's SS extraction, with the SRAM pins in its mean) put
137 of 147 pins more than 40 ps after the mean on the eight threshold gates
and the other 10 on the overloaded leaf.
``make views-revb`` (run with the results read from this database) wrote
its 13 files; its reports give setup +10.3 ps and hold +8.6 ps at the slow
corner and +230.6 and +4.9 ps at the fast corner in the functional mode.

Fixes for the next run
----------------------

Written after this run and judged at global routing in
``runs/revb-cells-2cf95aa.rst``: the repair on global routes to 20% inside
the slew and capacitance limits, new clock gates copied by runs of at most
``GATE_CLONE_SINKS`` (12) sinks as the tree stage copies revision A's, a
leaf taking new flops only below 32 loads, and the event block with one
arrival path (83,695 cells in synthesis, ``doc/design_review.rst``, R4).

What was not run
----------------

No ECO ran on this database, and ``make signoff`` was not run as one
command. The stage took 3 h 12 min to the GDS.
