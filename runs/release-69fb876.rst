Release run at 69fb876: ``make signoff`` from a clean checkout
==============================================================

One ``make signoff`` at the Makefile's defaults (``THREADS=8``,
``ROUTE_THREADS=12``) on a fresh clone of 69fb876, beside the project's own
checkout so that ``signoff`` compares the specification's locked limits,
with ``build/`` linked to a new, empty folder, in the background with its
log, on 15 cores and 47 GB. It is the first layout of the RTL with the
peer-reset abort at the learning point, the turns between answers and
requests, staging out of the credit loop, the combiner's room drain ahead,
the ``REPLAYS`` count and the shift constraints on the scan flops' ``SE``
pins. Run 561c9a1 (``runs/runs.rst``) took the same RTL and flow files to
the global route before it: setup +0.5 ps and hold +10.0 ps after the
global route's repair, and no overflow, so the run was started.

.. code-block:: text

   release: commit 69fb87674d59eb787ff0877e965514404f80831d start 2026-12-24 18:52:03

Part 1
------

Started at 18:52:03 from an empty build folder.

Before the run, ``signoff run signoff/icb.toml --only lock,design,gatesim``
on run 561c9a1's synthesized netlist and its global-route database (in
place of the final one, which that run did not reach) passed 24 of 24, so
the longer bench runs of the mended RTL fit sign-off's gate-level runs.

Revision A's layout, stage by stage (time from one stage's stamp to the
next, peak memory of the stage's largest process in the flow's logs):

================================== =========== =================
Stage                              Time        Peak memory
================================== =========== =================
``netlist`` (Yosys)                2 min 35 s  1.0 GB
``synth``                          21 s
``floorplan``                      1 min 25 s  1.2 GB
``globalplace``                    6 min 25 s  2.1 GB
``place``                          1 min 47 s  1.5 GB
``cts``                            6 min 14 s  2.2 GB
``globalroute``                    12 min 11 s 3.3 GB
================================== =========== =================

The clock tree's database has the checksum of run 561c9a1's (3a62b2e6).
The global route had no overflow, and its repair ended at setup +0.5 ps
and hold +10.0 ps, as in run 561c9a1, but the two global-route databases
differ (checksums a5791bc2 and 8f81ca1b), so that stage did not repeat
exactly across the two runs on 12 threads. Detailed routing started at
19:23:01.

The detailed route converged to no violation in eight iterations, as on
the RTL of 79b35c6, ending at 23:06:10 (3 h 43 min, peak 38.8 GB):

============= ============ ============
Iteration     69fb876      79b35c6
============= ============ ============
0             35,717       35,602
1             4,774        4,698
2             3,051        3,150
3             95           151
4             14           8
5             4            2
6             4            2
7             0            0
============= ============ ============

Iteration 4 took about 33 minutes (5 minutes at 79b35c6) for 95 markers.

The ECO stage failed
~~~~~~~~~~~~~~~~~~~~

The flow's final stage wrote the GDS at 23:11:13, and the ECO stage started
on sign-off's extraction. Its repair went as in the runs before it:

.. code-block:: text

   eco: before  setup WNS   -21.0 ps TNS    -146.8 ps (slow), hold WNS     4.1 ps TNS       0.0 ps (fast)
   [INFO RSZ-0038] Inserted 17 buffers in 11 nets.
   [INFO RSZ-0051] Resized 26 instances: 0 up, 0 up match, 0 down, 26 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: repaired setup WNS    12.8 ps TNS       0.0 ps (slow), hold WNS     5.1 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 19 cells added, 45 new, resized or moved, wires of 92 nets removed
   [INFO FLW-0990] ECO: wires of 95562 nets kept, 92 nets routed again, non-default rule taken off 2510 kept nets for the routing

The detailed route then stopped in its first iteration, with 171 markers at
30%:

.. code-block:: text

   [ERROR DRT-1231] Pin u_events.level\[148\]$_SDFFE_PN0P_/SE does not have access point
   Error: eco.tcl, 214 DRT-1231
   signoff: revision A's layout ended 2026-12-24 23:25:09

The failing pin belongs to a scan flop whose own placement and nets the
stage did not change, by its log. The router found no access point for it
in the ECO's database, although the flow's detailed route had reached it.
The run was stopped at 23:30, since the next stage, ``revb-global``, had
started the same ECO again. Revision A's checks and revision B did not run.
The build folder holds the stamps of every stage through ``final``.

The ECO was then run again on the same database up to its detailed route
(``ICB_ECO_ROUTE=0 make eco``, 23:30 to 23:37), with the same repair and
counts, and its database was compared with the flow's final one:

* No cell within 2 um of the flop in its row or the rows beside it was
  added, moved or resized. A neighbour that blocks the pin is therefore not
  the cause.
* The ``SE`` net (``net14835``, 21 pins) keeps its wire, so the pin is not
  one that the stage routes again. The flop's other nets keep theirs too,
  and none of them carries a non-default rule.

The cause is not found. The error was raised inside the first iteration,
between 30% and 40% of its work, and not in the pin access step before the
routing. One explanation that fits is that the iteration took up a kept
wire in a region with markers and had to reach this pin, for which the
router had prepared no access point because none of its nets was to be
routed; this has not been checked. Preparing access for every pin, or
routing again the nets of every pin in a region that the router takes up,
is the next thing to try. Neither has been tried.
