Revision B's layout: routing trials on revision A's routed databases
====================================================================

Revision B's ECO (``flow/eco_revb.tcl``) had been run on a placed database
only. These trials ran its routed path on revision A's final databases, run
4f1cc07's and then run e03360e's, each stopped before detailed routing
(``ICB_ECO_STOP=global``) because a detailed route of revision A ran beside
them and the machine has room for one. The patch was written by
``scripts/revb_patch.py`` from each run's netlist and revision B's synthesis:

.. code-block:: sh

   python3 scripts/revb_patch.py A/1_synth.v build/revb/flow/results/1_synth.v PATCH \
     --replace 'u_link_tx.*crc*' 'u_link_rx.*crc*'
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... NUM_CORES=3 run \
     RUN_SCRIPT=flow/eco_revb.tcl ICB_DATABASE=A/6_final.odb ICB_PATCH=PATCH \
     ICB_ECO_ROUTE=1 ICB_ECO_STOP=global

The patch replaces 2,643 of 23,379 endpoints (1,154 in the register file and
1,077 in the event unit), adds 18,539 gates and 974 sequential cells and
removes 10,690 gates and 256 flops. Timing repair on placement parasitics
ended at +2.3 ps of setup and +10.0 ps of hold on both databases.

Trials
------

=========================================== ================================================
Routing of the patched database              Outcome
=========================================== ================================================
Global router in incremental mode, opened    20,143 of the 23,897 nets without wires had no
after the patch (run 4f1cc07)                guide. The router routes only nets that it saw
                                             created (a two-buffer test showed the same).
Incremental mode opened before the patch     Timing repair stopped with GRT-0703 (no route
(run 4f1cc07)                                segment at a pin position).
Opened before the patch, closed and opened   The closing route was still in its maze
again before repair (run 4f1cc07)            routing after 45 minutes on one thread.
Full global route, unchanged nets keep       Overflow left after 26 extra iterations; the
their wires (run 4f1cc07)                    kept wires took about 40% of the M2 resources.
Full global route, every wire removed        Overflow left after 10 extra iterations
(run e03360e)                                (stopped to protect the route beside it).
The same, new cells spread to 10 um bins     Overflow left after 28 of 30 extra iterations
under 72% first (run e03360e)                (stopped for memory at 1.8 GB free).
=========================================== ================================================

The detailed placer puts each new cell on the nearest free site, so the
patch packed the free sites around its old logic. The densest 10 um bins of
the patched database held 95 to 101% cell area, against 74% at most in run
e03360e. Spreading the new cells first (``flow/eco_spread.tcl``, 4,037 of
20,200 moved) brought the densest bin to 86%, but global routing still did
not converge. We have not yet found where its overflow lies. The next step is
a global route with ``-allow_congestion`` and its congestion report, on a
machine with no other route running. One likely cause is the density that
is left around the event unit. A wide bus between the register file and the
event unit (about 570 nets of thresholds, holdoffs and counts, review item
R4) is not the cause, since the RTL patch has always decoded the moderation
registers inside the event unit. The two units share the access port and
the 32-bit moderation read word, 84 nets in all with clock, reset,
``scan_en`` and ``stat_event_drop``.

Where the overflow lies, and global placement of the new cells
----------------------------------------------------------------

Two more trials ran on the clock-tree database of run c524523 (the same
flow scripts as run e03360e, rebuilt on a new machine), whose placement is
that of the routed database without fill. The patch now compares the
register file's endpoints by their sources, as it does elsewhere, since the
register file changes only in its read word: 1,521 endpoints are replaced
instead of 2,643 (32 in ``u_regs`` instead of 1,154), with 17,558 gates
and 974 sequential cells added and 9,723 gates and 256 flops removed.

.. code-block:: sh

   python3 scripts/revb_patch.py A/1_synth.v build/revb/flow/results/1_synth.v PATCH \
     --replace 'u_link_tx.*crc*' 'u_link_rx.*crc*'
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... NUM_CORES=2 run \
     RUN_SCRIPT=flow/eco_revb.tcl ICB_DATABASE=A/4_cts.odb ICB_PATCH=PATCH \
     ICB_ECO_ROUTE=1 ICB_ECO_STOP=global \
     GLOBAL_ROUTE_ARGS="-allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose"

With the new cells spread as before (8,290 of 18,532 moved), the congestion
report after five extra iterations listed 7,814 congested gcells with 30,303
tracks of overflow, and after 25 iterations 11,638 with 37,570. Summed over
25 x 20 um windows, it all lies in the upper-left part of the core, west of
the reorder buffer's macros, where the event unit and the register file
sit:

.. code-block:: text

   overflow after 5 iterations, by window (x from, um; y from, um)
   y\x      0     25     50     75    100   125..275
   120      0    521   1724  14766    190    0
   100     32   1415   4068   5487    146    0
    80     30    994    826     71      0    0
    60      0     24      2      0      0    0

After spreading, the 10 um bins of that corner held 57 to 85% cell area,
with the new cells up to 84% of a bin. The patch adds 2,463 um2 of new cells
(the placer's count), most of them to this corner, and the spreading only
moves a cell to the nearest bin under its target, so the corner stayed
full. The router
then took the non-default rules off 29 clock nets of ``u_regs`` and
``u_axi_slave`` and started again; the trial was stopped there.

In the second trial the global placer placed the new cells, with every cell
of revision A fixed, at a target density of 65%. The pass-through fences
are taken off for it, their areas held by blockages, since the placer
diverges with an empty fence (GPL-0304), and put back before legalization.
The same global route then converged:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 3/30
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              782189        350269           44.78%             0 /  0 /  0
   M3             1104085        474119           42.94%             0 /  0 /  0
   M4              855806        322723           37.71%             0 /  0 /  0
   M5              870472        158984           18.26%             0 /  0 /  0
   M6              602868        210318           34.89%             0 /  0 /  0
   Total          4871350       1531529           31.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1073520 um
   [INFO GRT-0303] Global routing runtime = 00:01:05

Revision A's own global route of the same run used 28.0% of the resources
with 960,191 um of wire, also after three extra iterations. The timing
repair of that trial ended at +2.4 ps of setup and +10.0 ps of hold on
placement parasitics, and sign-off's ``frozen`` and ``equiv`` checks passed
on its placed database against revision B's netlist (``signoff run
signoff/icb_revb.toml --only frozen,equiv``, 2 passed), which also shows
that the narrower patch is exact. ``flow/eco_revb.tcl`` now places the new
cells so, and ``flow/eco_spread.tcl`` is gone. Only the target of 65% was
tried.

Timing on the global routes
---------------------------

A third trial ran ``flow/eco_revb.tcl`` to its global route
(``ICB_ECO_STOP=global``, two threads) on the flow's final database of run
c524523, before revision A's ECO. After the repair on placement parasitics
(setup +2.4 ps, hold +10.0 ps) the global routes gave:

.. code-block:: text

   eco_revb: global   setup WNS   -21.8 ps TNS    -518.4 ps (slow), hold WNS    -0.6 ps TNS      -0.6 ps (fast)

so the ECO now repairs on the global routes as the flow's global-route
stage does (slew, then setup to a 12 ps margin, the margin that revision
A's ECO keeps for the step to sign-off's extraction, then hold), with only
new and changed cells legalized and the global route updated after each
step:

.. code-block:: text

   [INFO RSZ-0038] Inserted 28 buffers in 14 nets.
   [INFO RSZ-0051] Resized 71 instances: 8 up, 0 up match, 0 down, 63 VT
   [INFO RSZ-0032] Inserted 70 hold buffers.
   Total          4871360       1530658           31.42%             0 /  0 /  0
   eco_revb: global_repaired setup WNS    12.0 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)

The global route still has no overflow after the repair.

The first detailed route
------------------------

``make revb-layout FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12`` on
the ECO database of run 0ac56fc (commit b20720a, one stage then). The
patch, placement and repair gave:

.. code-block:: text

   [INFO FLW-0942] Patch: 1521 endpoints, 17558 gates and 974 sequential cells added, 9723 gates and 256 sequential cells removed
   eco_revb: repaired setup WNS     2.1 ps TNS       0.0 ps (slow), hold WNS     9.7 ps TNS       0.0 ps (fast)
   eco_revb: global   setup WNS   -31.9 ps TNS    -689.7 ps (slow), hold WNS    -4.1 ps TNS     -11.0 ps (fast)
   eco_revb: global_repaired setup WNS    12.0 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)

and the detailed router stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-0222] Pin place14924/Y is not visited by any guide
   [ERROR DRT-0222] Pin place14921/Y is not visited by any guide
   [ERROR DRT-0222] Pin place14902/Y is not visited by any guide
   [ERROR DRT-0222] Pin clkbuf_leaf_166_core_clk_regs/Y is not visited by any guide
   [ERROR DRT-0222] Pin clkbuf_leaf_169_core_clk_regs/Y is not visited by any guide
   [ERROR DRT-0222] Pin clkbuf_leaf_172_core_clk_regs/Y is not visited by any guide

A second global route of the whole block (f6be709) and a second pin
access before it (b3420a0) gave the same six errors; they did
not touch the cause. Reading the six nets in the placed database showed
it: each had only its driver left (one pin, against 12 to 21 in revision
A), since every flop that it served was a removed flop of revision A, and
the patch swept only the data inputs of removed flops. The global router
gives a one-pin net no guide. The patch now sweeps the clock and scan
enable nets of removed flops too, which removed the six buffers (9,729
gates removed in place of 9,723), and the layout is two stages with a
database each, ``revb-global`` and ``revb-layout``, so that routing can
start again from the global route.

With the sweep (commit 005bdd1, ``make revb-layout`` as above, which ran
``revb-global`` first) the patch removed 9,729 gates, and:

.. code-block:: text

   eco_revb: repaired setup WNS     4.0 ps TNS       0.0 ps (slow), hold WNS     9.9 ps TNS       0.0 ps (fast)
   [INFO GRT-0018] Total wirelength: 1073460 um
   eco_revb: global   setup WNS   -54.5 ps TNS   -1854.4 ps (slow), hold WNS    -2.3 ps TNS      -3.3 ps (fast)
   eco_revb: global_repaired setup WNS    12.6 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   Total          4871302       1531126           31.43%             0 /  0 /  0
   [INFO FLW-0947] ECO to global routing took 12 minutes

The detailed router then started without DRT-0222. On the globally routed
database (``6_eco_revb_global.odb``), against revision A's signed-off ECO
database of run 0ac56fc as the frozen start:

.. code-block:: text

   $ signoff run signoff/icb_revb.toml --only frozen,equiv -D results=DIR -D frozen_start=build/r5/eco/results/6_final.odb
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  frozen       4 of 4 items passed, 91 s
   $ sim/scan/scan_sim.sh build/revb/flow/results/6_eco_revb_global.odb build/revb/flow/reports/scan_chains.txt OUT
   SCAN PASS: 8 of 8 chains, 6162 shift cycles at 10.0 ns

where DIR holds that database as ``6_final.odb`` and revision B's
synthesized netlist. ``make reset-sim-revb`` passed on revision B's RTL.
On revision A's flow the slack went from +0.1 ps on the global routes to
-21.4 ps on sign-off's extraction of the routed block, so revision B's
+12.6 ps is expected to need its ECO stage (``make revb-eco``).

What was not run
----------------

Revision B's detailed route had not finished when this record was written
(42,375 and 7,414 violations after iterations 0 and 1, 2 h 15 min in, 38 GB
on 12 threads; revision A's ECO reroute had 34,912 and 4,572),
so revision B has no routed database, no GDS, no ECO and no sign-off run
beyond the ``frozen`` and ``equiv`` checks of placed and globally routed
databases.
