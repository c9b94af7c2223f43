Clock tree trials on the placement of run 8173b33
=================================================

Run 8173b33 clocked its registers from 341.4 to 469.5 ps at the slow corner
after routing, 128 ps of skew, and missed sign-off's port-register limit by
4.9 ps at the tag-context read registers in the top-right corner. We rebuilt
only the tree and global routing on that run's detailed placement, at the
commit that followed it, to find the causes and judge the fixes before the
next full run. All trials ran the tree stage on 3 threads and global routing
on 4:

.. code-block:: sh

   make globalroute FLOW_WORK=$PWD/build/tryB THREADS=3 ROUTE_THREADS=4
   make globalroute FLOW_WORK=$PWD/build/tryA THREADS=3 ROUTE_THREADS=4 GATE_CLONE_SINKS=12 GATE_CLONE_DIAMETER=20

Trial C is trial A with the SRAM branch buffers of ``flow/post_cts.tcl``.
Arrivals are the flow's placement estimates after the tree stage's timing
repair, and the routing demand is read from the global router's guides.

Causes
------

Two things set the spread. Thirteen SRAM clock buffers, tapped three levels
above their leaves, all hung on one level-3 net of the register tree, which
then drove 15 loads across the east half (54 fF, 105 ps of slew at its far
end) and clocked every register below it about 40 ps late. And the tree
builder gave each clock gate a tree of its own over all its registers: each
write-combiner tag gate had four leaves across the whole 40 x 40 um comparator
array, and gated registers arrived from 388 to 473 ps. The gates themselves
sat on the macro tree about 220 ps ahead of their registers.

Fixes and figures
-----------------

Gates with more than 12 sinks or a spread over 20 um are copied by sink
cluster before the tree (252 gates into 972 more), and SRAM buffers that share
a tree net are driven by one branch buffer beside that net's driver.

===================================== ============ ============ ============
Figure (slow corner, estimates)       B, as built  A, copies    C, copies and
                                                                branches
===================================== ============ ============ ============
register arrivals, ps                 388 to 496   381 to 475   381 to 442
registers over 40 ps from the mean    844          629          0
tag-context read registers, ps        493.6        472.9        429.8
west stage at FF against the mean     +16.0        +10.0        +11.5
gate to its registers, ps (mean)      about 220                 85 (326 gates)
HB cells after global routing         4,351        3,363        3,267
hot spot demand M2 / M3 / M4          70 / 72 / 53 71 / 74 / 57
===================================== ============ ============ ============

The gate figure of B is the one recorded for run 8173b33; that of C was read
on 326 of its 1,224 gates before the script stopped. The copies do not relieve the routing hot spot over the write combiner:
clock wires are 9 to 10% of the tracks there either way, and the signal
demand of the comparators is the rest. That stays for the next runs.
