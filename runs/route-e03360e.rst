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
