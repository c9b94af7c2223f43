Run 2cf95aa: revision B with one arrival path, judged at global routing
=======================================================================

Commit 2cf95aa takes up the third attempt at fewer cells in revision B (the
event block with one arrival path, ``doc/design_review.rst``, R4) and the
fixes for the misses of run ec8dba7 (``runs/revb-layout-ec8dba7.rst``):
the repair on global routes to 20% inside the slew and capacitance limits,
new clock gates copied by runs of 12 sinks, and a leaf taking new flops only
below 32 loads. The event block now loads each vector's count and level
through a clock gate of its own, 64 new gates of 7 flops each. The stages
were judged at global routing, in the build folder of run ec8dba7:

.. code-block:: sh

   make revb-global FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12

Synthesis gave 83,695 cells (Yosys's count), against 85,999 for the event
block of run ec8dba7 and the goal's 83,853 (which counts as sign-off does,
18 cells fewer than Yosys for revision A).

.. code-block:: text

   [INFO FLW-0942] Patch: 1578 endpoints, 14767 gates and 1050 sequential cells added, 9396 gates and 256 sequential cells removed
   eco_revb: repaired setup WNS     3.1 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   Total          4871062       1527131           31.35%             0 /  0 /  0
   eco_revb: global   setup WNS   -40.8 ps TNS    -908.8 ps (slow), hold WNS     4.2 ps TNS       0.0 ps (fast)
   [INFO RSZ-0034] Found 114 slew violations.
   [INFO RSZ-0038] Inserted 159 buffers in 81 nets.
   eco_revb: global_repaired setup WNS    28.4 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)

The slew margin found 114 pins to repair where run ec8dba7's repair found
13. Its clock tree was judged with a scratch OpenSTA session on placement
parasitics at the slow corner (the same script on run ec8dba7's database
for comparison, since sign-off's clock checks need the routed database):

================================= =============== ===========================
Database                          Clock pins over  Register arrivals at SS
                                  100 ps of slew   (placement parasitics)
================================= =============== ===========================
ec8dba7, routed                   256, worst 173.9 378.4 to 450.7 ps, mean
                                                   416.2, none beyond 40 ps
2cf95aa, global route             399, worst 187.7 376.3 to 481.4 ps, mean
                                                   416.5, 206 beyond 40 ps
================================= =============== ===========================

Worse, so it was not routed in detail. The worst pin,
``u_events.count[188]``, hangs on its vector's new gate with the six other
count and level flops of vector 47, which the placer had put up to 55 um
apart (each count bit sits by the read and arrival logic that it feeds).
The copies by runs of 12 sinks do nothing for a gate with seven.

Second trial: copies by spread as well as by count
--------------------------------------------------

The patch now halves a new gate's sinks along the longer side of their
spread until each copy drives at most ``GATE_CLONE_SINKS`` (12) sinks within
``GATE_CLONE_DIAMETER`` (20 um), the two limits of the tree stage, which
gave 171 copies of the 79 new gates:

.. code-block:: text

   [INFO FLW-0944] Clocks: 971 new flops, 79 new clock gates and 171 copies of them
   eco_revb: repaired setup WNS     2.7 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   Total          4870811       1529457           31.40%             0 /  0 /  0
   eco_revb: global   setup WNS   -60.2 ps TNS   -2028.0 ps (slow), hold WNS   -39.1 ps TNS   -1313.6 ps (fast)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco_revb: global_repaired setup WNS    29.1 ps TNS       0.0 ps (slow), hold WNS   -48.6 ps TNS     -93.8 ps (fast)

No clock pin was over 100 ps of slew any more (worst 93.6 ps at the slow
corner), but register arrivals spread from 345.6 to 540.5 ps around 416.8,
338 beyond 40 ps, and hold repair left -48.6 ps at ``u_events.count[81]``
because its buffers would have broken the setup margin. The latest pins
were revision A's: the flops of ``u_axi_slave.u_window.g_copy[0]``, at
537 ps. Every new gate and copy had joined the nearest net that drives
clock gates, and the 250 of them slowed those nets, which also clock
revision A's gates.

Third trial: new gates kept off full nets
-----------------------------------------

A new gate or copy now joins the nearest gate-driving net below 32 loads,
as new flops do:

.. code-block:: text

   eco_revb: repaired setup WNS     2.1 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   Total          4870811       1529752           31.41%             0 /  0 /  0
   eco_revb: global   setup WNS   -57.7 ps TNS   -6424.5 ps (slow), hold WNS    -8.8 ps TNS     -42.2 ps (fast)
   eco_revb: global_repaired setup WNS    22.4 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)

Hold is repaired again, and setup ended 7.6 ps short of the 30 ps margin.
On the placed database, with the same script:

================================= =============== ===========================
Database                          Clock pins over  Register arrivals at SS
                                  100 ps of slew   (placement parasitics)
================================= =============== ===========================
2cf95aa, second trial, global     0, worst 93.6    345.6 to 540.5 ps, mean
route                                              416.8, 338 beyond 40 ps
2cf95aa, third trial, placed      0, worst 93.6    345.6 to 470.6 ps, mean
                                                   416.1, 155 beyond 40 ps
================================= =============== ===========================

Of the 155, 78 are early: flops of the event block that a new gate or copy
drives directly, one buffer level short of revision A's gated branches, whose
gates drive BUFx12 trees. The other 74 are late, on revision A's gated
trees (``u_axi_slave.u_window``, ``u_regs.g_window``, ``u_inbound``),
whose gates still share nets with new gates. Run ec8dba7's database, on the
same estimate, had none beyond 40 ps but 146 on sign-off's extraction, so
this estimate understates the spread.

What was not run
----------------

None of the three trials was routed in detail or signed off. The worst
clock slew at the slow corner on placement parasitics (93.6 ps) does not
show that the 60 ps limit at TT will hold once routed. The next step is a
gate structure that matches revision A's: a new gate copy with a leaf
buffer of its own, hung where revision A's gates hang without adding to
their nets, then routing and sign-off.

A fourth trial hung the new gates and copies on the nets that drive flops
(below 32 loads) in place of the nets that drive gates. On the placed
database the arrivals spread from 385.7 to 518.6 ps around 418.7, 683 pins
beyond 40 ps, since the gate's delay then comes on top of a flop leaf's
arrival. It was stopped before global routing and taken out again; the
committed script is the third trial's. ``make revb-global`` was run again
with it at f884076 and repeated the third trial's figures (setup +22.4 ps
and hold +10.0 ps on the global routes).
