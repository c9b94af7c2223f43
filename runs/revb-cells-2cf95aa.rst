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
