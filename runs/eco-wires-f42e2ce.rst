Revision A's ECO with the unchanged wires kept (f42e2ce)
=========================================================

Revision A's ECO stage (``flow/eco.tcl``) repairs timing on sign-off's
extraction of the routed database and then removes every signal wire and
routes the block again: 2 h 41 min and 41.5 GB on 12 threads in run
0ac56fc, for 39 cells and 85 nets changed. Keeping the other wires had
failed in run e03360e, where the router read them back with 2,448 M1 and
3,712 M2 spacing violations that no iteration cleared. These experiments
look for the cause, on the flow's routed database of run c524523 (the
database that 0ac56fc's ECO starts from) and with the flow files of
f42e2ce. Each ran alone with the detailed router, except where said.

Experiments
-----------

* (a) ``detailed_route -droute_end_iter 1`` on the final database,
  unchanged, 8 threads: 0 markers at 10% and 20% of the first iteration,
  2,333 at 30% (16 min 30 s, 35.4 GB). The kernel then killed it for
  memory, with a 40 GB check (below) beside it.
* (a) again, on the routed database before fill, with a fresh global
  route of another database beside it, 8 threads: the first iteration took
  58 min 52 s (peak 35.5 GB) and ended with 6,273 markers, every one of
  them metal spacing: 2,557 on M1, 3,712 on M2 and 4 on M3. No wire of any
  net had been removed. The router went on to its second iteration
  (``-droute_end_iter 1`` ends after it), 59 min 32 s, and ended with the
  same 6,273 markers. Its report: 5,221 of the markers lie between a
  supply net (VSS or VDD, the M1 and M2 rails) and a signal net, 407
  between a net and a cell, and the signal nets that they name are clock
  nets in 6,372 of 6,795 mentions (for example
  ``u_rx_buffer.g_fifo[3].entry_clk_clone1`` against VSS on M1 next to its
  clock gate). The flow's clock nets carry the tree's non-default rule
  (wider spacing), which is the next thing to check against these
  markers.
* The router's own check, ``drt::check_drc``, without routing, on the final
  database and on the routed database before fill (``5_2_route.odb``;
  ``make router-markers``): 152 markers in the strip x = 55 to 85 um, the
  same on both: 101 end-of-line keep-out, 13 end-of-line spacing, 23 metal
  spacing, 8 corner spacing, 7 minimum width, on M2 (83), M3 (56) and M4
  (13). The one looked at lies on a 36 nm M2 stub between a V1 and a V2
  via. Fill is not the cause. The whole die in one call took over 40 GB and
  was stopped; in 28 um strips it takes about 18 GB on four threads.
* (c) The ECO with the changed nets' wires removed, and also the wires of
  every net that the router's check marks on the changed database (a
  variant of ``flow/eco.tcl``; 12 threads). The repair was as in 0ac56fc
  (setup -21.4 -> +12.9 ps, hold +5.0 ps, 9 cells added, 39 cells
  changed). The check found 1,058 markers in ten 28 um strips (end-of-line
  keep-out 695, metal spacing 147, end-of-line spacing 91, corner spacing
  80, minimum width 45; M1 4, M2 511, M3 369, M4 104, M5 50, M6 20),
  naming 433 nets; 518 nets lost their wires in all. The first iteration
  took 43 min (peak 41.3 GB) and ended with 9,243 markers, among them
  2,449 M1 and 3,803 M2 metal spacing; the second (38 min) with 6,239,
  among them 2,448 M1 and 3,702 M2 metal spacing, the counts of e03360e.
  Everything else had nearly cleared (shorts 518 -> 10 on M2). Stopped.
* (b) As (a) with ``-no_pin_access`` (the router uses the access points
  stored in the database), on the routed database before fill, 8 threads:
  0 markers at 10% and 20% of the first iteration, 2,378 at 30% (17 min
  26 s, 32.7 GB), as in (a). Stopped there.

What this shows: the M1 and M2 spacing markers come with a routed
database read back into the router, with nothing changed: 2,557 and 3,712
on the flow's own routed database, about the 2,448 and 3,702 of the ECO
with its changes. They are not in the wires as
stored (the router's static check marks 4 on M1 over the whole die), do not
depend on the ECO's changes (the same counts with 26 cells changed in
e03360e and 39 here), and do not come from fill. They appear when the
router's iteration works on a database that already has its wires, and they
do not fall from one iteration to the next. Nor does the pin access that the router computes again on reading: with
the access points stored in the database, (b) marked as many as (a) at
the same point. The markers of the unchanged database lie almost all between clock
nets and the supply rails; the next step is to find why the router marks
them only on reading back (the clock nets' non-default rule is the first
suspect) and then the router's option or the ECO step that avoids them,
for example routing the clock nets again with the changed ones. Until the cause is found, the ECO stage keeps its full reroute,
so it still takes about 2 h 45 min, against the aim of 40 minutes.

Commands::

   # (a); (b) adds -no_pin_access
   detailed_route -output_drc drc.rpt -droute_end_iter 1 -verbose 1
   # the router's check, on the database
   drt::check_drc -output_file check.rpt -box {55000 0 85000 138240}
   make router-markers DATABASE=build/r5/results/5_2_route.odb

The variant of (c) put the router's check (``scripts/router_markers.tcl``,
run in a process of its own on a copy of the database after the changed
nets' wires were removed) before ``global_route -end_incremental`` and
removed the wires of every net that a marker named; the rest of the stage
was that of f42e2ce without its loop that removes every wire.

``make router-markers`` stops with an error where the router cannot read
the database as routed: on the detailed placement of run c524523
(``DATABASE=.../3_place.odb``, no global-route grid) it ended with
DRT-0001 and ``make`` failed.
