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
