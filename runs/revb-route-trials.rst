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

What was not run
----------------

No trial reached detailed routing, so revision B has no routed database,
no GDS and no sign-off run beyond the ``frozen`` and ``equiv`` checks of the
placed database of run 4f1cc07 (run record "Revision B as an ECO on run 4f1cc07").
