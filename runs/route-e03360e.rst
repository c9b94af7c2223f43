Run e03360e: the frozen RTL to GDS with the tag-context gap and the gate-copy repair
====================================================================================

This run took the RTL frozen at bcf223f through the flow of commit e03360e,
from an empty build folder, with the stages before routing on 8 threads and
routing on 12:

.. code-block:: sh

   make final FLOW_WORK=$PWD/build/r4 THREADS=8 ROUTE_THREADS=12

Against run 4f1cc07 it changes two things, each aimed at one of that run's
open sign-off items.

* The router's one marker in run 4f1cc07 sat between the two stacked
  tag-context macros. Their ``rd_out[0]`` pin lies 48 nm above the macro's
  south edge, and the M4 blockage of the macro below is wide metal, which
  the kit's spacing table puts 72 nm from anything. With the macros abutted
  no wire could reach the pin legally. The pair now stands two M4 tracks
  (96 nm) apart, the lower macro moved down, so the pins stay on their
  tracks. The grid counts macros within 0.2 um as stacked, and no grid shape
  falls in the gap (checked on the floorplan database: the nearest straps end
  0.24 um apart).
* The 118 test-enable pins over the slew limit were on the gate copies that
  the tree step makes, after the placement stage's repair had buffered the
  enable nets for the original gates. The tree step now runs the design
  repair again after copying. It found 44 slew, 49 fanout and one
  capacitance violation and inserted 177 buffers in 81 nets.

Results to GDS
--------------

Synthesis to GDS took 1 h 47 min. The scan netlist is the same as in run
4f1cc07 (80,519 cells, 12,851 um2, 51.47% of the frozen core). Global
routing took 41 s with three extra iterations and ended with no overflow.

========== ============= ============ ============
Iteration  Violations    Minutes      Run 4f1cc07
========== ============= ============ ============
0          35,602        20           35,023
1          4,698         29           4,761
2          3,150         19           3,202
3          151           11           102
4          8             2            1
5 to 7     2, 2, 0       2            1 (to iteration 60)
========== ============= ============ ============

Detailed routing converged with no violation after eight iterations, in
1 h 24 min on 12 threads, with a peak of 38.3 GB.

ECO stage
---------

``make eco`` (12 threads) had sign-off extract the final database and
repaired timing on those parasitics:

.. code-block:: text

   eco: before   setup WNS -21.4 ps TNS -193.8 ps (slow), hold WNS 3.3 ps (fast)
   eco: repaired setup WNS   3.0 ps TNS    0.0 ps (slow), hold WNS 5.0 ps (fast)
   ECO: 5 cells added, 26 new, resized or moved, wires of 53 nets removed

The repair resized 21 cells (18 by threshold voltage, 3 up) and added 5 hold
buffers. The setup misses were again the pass-through inputs.

The first ECO route kept the wires of the unchanged nets. The router read the
database with 6,384 violations after its first iteration and 6,173 after its
second, among them 2,448 M1 and 3,712 M2 spacing violations whose count did
not move, where the flow's route of the same database had ended with none.
It was stopped. The ECO stage now removes every signal wire after the global
router has renewed the guides of the changed nets, and the second run routed
from the guides: 35,258, 4,674, 3,068, 138, 3, 1, 1 and 0 violations after
iterations 0 to 7, in 79 minutes (peak 41.7 GB), 82 minutes for the whole
stage. That costs a full detailed route for a few changed nets, and we have
not found why the kept wires read back with violations.

Sign-off of the ECO database
----------------------------

``signoff run signoff/icb.toml -D results=build/flow/eco/results --record``
on the ECO's results ended ``SIGNOFF FAIL`` with 26 checks passed. Routing,
LVS, DRC, IR, clocks, gatesim, equivalence, power, coverage, mutants and the
goals passed. Two checks failed: ``slack`` in one of its 42 items, setup in
the functional mode at SS at -5.6 ps (the ECO's own estimate after the
reroute was +3.0 ps), with hold at +5.4 ps; and ``electrical`` in two of its
13 items. The build folder of this run was lost with the machine before the
electrical report was read, so its items are not known here. The figures
that ``--record`` wrote are in ``runs/signoff.csv``. The own checks on the
same database passed: ``make scan-sim``, ``make reset-sim`` and
``make check-targets`` (the skew budget included).
