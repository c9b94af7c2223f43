ECO on run 8173b33: timing repair on sign-off's parasitics
==========================================================

The ECO stage (``make eco``, ``flow/eco.tcl`` at commit 97d8d8b) repairs
timing on the routed database with the parasitics that sign-off extracts,
legalizes only the cells that it adds or resizes, and reroutes the nets that
changed. We ran it on the final database of run 8173b33 at four threads.
Timing repair and placement were done, but detailed routing was not, so
sign-off could not judge the result. The figures below are OpenROAD's.

.. code-block:: sh

   signoff run signoff/icb.toml --only parasitics -D results=RESULTS --out OUT -j 4
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 run \
     RUN_SCRIPT=flow/eco.tcl ICB_DATABASE=RESULTS/6_final.odb ICB_PARASITICS=OUT/parasitics

Parasitics and the starting point
---------------------------------

Sign-off extracts with the kit's only rule set (``rcx_patterns.rules``), so
its ``SS.spef``, ``FF.spef`` and ``TT.spef`` are the same file. The
extraction took 194 s and 2.4 GB. The script reads each file for its own
corner, reads the flow's constraints with the tree built and then reads the
files again. On this database it found the same misses as sign-off::

  eco: before  setup WNS   -18.2 ps TNS    -197.4 ps (slow), hold WNS    -6.2 ps TNS     -37.3 ps (fast)

Sign-off gave -18.4 ps of setup on 30 pass-through inputs and -6.2 ps of
hold on 18 endpoints (37.3 ps in all). The flow's constraints leave
``scan_en`` and ``test_mode`` free, so one repair covers both modes.

Repair
------

Setup repair found 34 endpoints under its 2 ps margin, all of them
west-stage inputs of the pass-through. On each it replaced one of the two
HB4xp67 delay cells by an SLVT BUFx4, which brought the worst slack to
+3.4 ps. Hold repair then found 286 endpoints under its 5 ps margin and
added 261 HB4xp67 cells::

  [INFO RSZ-0051] Resized 34 instances: 0 up, 0 up match, 0 down, 34 VT
  [INFO RSZ-0046] Found 286 endpoints with hold violations.
  eco: repaired setup WNS     3.4 ps TNS       0.0 ps (slow), hold WNS     5.0 ps TNS       0.0 ps (fast)
  [INFO FLW-0991] ECO: 261 cells added, 295 new, resized or moved, wires of 588 nets removed

Detailed placement with the other cells locked moved only the new and
resized ones. From reading the database to the start of the router took
about two minutes, and the router's pin access then took 5.9 minutes.

============================================ ================ ==========================
Figure                                       8173b33          after repair, not routed
============================================ ================ ==========================
setup at the slow corner, WNS / TNS          -18.2 / -197.4   +3.4 / 0
hold at the fast corner, WNS / TNS           -6.2 / -37.3     +5.0 / 0
sign-off setup / hold                        -18.4 / -6.2     not run
router violations                            268              not reached
cells (without fill and taps)                91,020           91,281
HB delay cells                               3,905            4,132
cell area, um2                               14,354           14,381
============================================ ================ ==========================

The detailed router did not finish
----------------------------------

The router's first iteration visits every region of the die even when only
588 nets are open. It grew from 6.9 GB to 35.5 GB within the first quarter
of that iteration at four threads. At two threads it was at 16.5 GB right at
the start. It reached 18.9 GB at four threads when the guides of the
untouched nets were removed, which cut track assignment to the rerouted
nets but not the memory. Run step by step from the saved database with
workers of 3 gcells instead of 7 (``-single_step_dr`` and ``drt::step_dr``),
it went from 2.3 GB to 20.2 GB as the first iteration began. We stopped each
of these runs because the stage could have no more than 20 GB beside another
route. The flow's own route of
this design used 34 to 36 GB at twelve threads, so ``make eco`` needs about
the same memory as ``make route``. Removing the guides was not kept in the
script.

Estimated and extracted hold
----------------------------

On the same database before the ECO we timed hold at the fast corner three
ways: estimated from placement, estimated after a fresh global route (the
flow's last hold repair works on this estimate, to its 5 ps margin) and with
sign-off's parasitics. The table compares the global-route estimate with the
extraction on the 2,026 endpoints that the flow left within 10 ps.

========================================= ==========
Estimated minus extracted hold slack      ps
========================================= ==========
mean                                      0.1
median                                    0.1
90th percentile                           2.3
99th percentile                           6.4
largest                                   14.0
========================================= ==========

On 938 of those endpoints the extraction is better, and on 39 it is worse by
more than 5 ps. Those 39 include 16 of the 18 sign-off misses (estimated +5.1
to +9.6 ps, extracted -6.2 to -0.1 ps). The other two were estimated at +10.1
and +10.2 ps and extracted at -1.5 and -1.0 ps. Of the 39, 17 are in the
write combiner and 11 in the read tags.

We propose a pre-route hold margin of 10 ps (``HOLD_SLACK_MARGIN``). With it
only 6 of these 2,026 endpoints would have lost more than the margin, and
the ECO's own repair on extracted parasitics takes those. A margin that
leaves nothing for the ECO would be 15 ps, one above the largest difference
seen. On this database 4,220 endpoints sit under 15 ps at global routing,
against 2,026 under 10 ps, so it would add many more delay cells, most of
them in the write combiner's crowded area. This
margin has not been tried in the flow.

What was checked and what was not
---------------------------------

* Not run: the detailed route after the ECO and everything after it on the
  repaired database (fill, final report, GDS, sign-off's slack and the
  router's violation count).
* ``make eco`` was not run as one command. Its parts were run on their own:
  the extraction with the same ``signoff`` command line, the repair through
  the flow's ``run`` target outside ``make``, and the final report and GDS
  steps on the unchanged database copied into the ECO's results folder.
  These gave a GDS of the same size as the flow's own, and ``signoff --only
  parasitics,slack`` on that folder repeated the figures of 8173b33 (setup
  -18.4 ps on 30 endpoints, hold -6.2 ps on 18 in both modes).
* The handling of DRT-1231 was never triggered.
* Setup and hold after the repair are timed on sign-off's parasitics for the
  untouched nets. The new and changed nets have no wire parasitics until
  they are routed and extracted again. Estimating them from placement
  before reading the extraction stopped ``repair_timing`` with EST-0104
  (inconsistent parasitics state).
