Revision B layout of 00e972f, and its threshold swap
=====================================================

Run 00e972f is revision B's layout with the clock structure of the
seventh clock trial (``runs/revb-clock-trials.rst``) and the event block
with one arrival path (83,695 cells in synthesis). Commands, on revision
A's signed-off database of run 0ac56fc, with nothing else heavy beside the
detailed route::

   make revb-global FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12
   make revb-layout FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12

Global stage: 21 minutes, setup +28.3 ps and hold +10.0 ps on the global
routes, no overflow (31.55%). Detailed route: converged to no violation
in nine iterations (44,314 / 8,307 / 6,564 / 388 / 37 / 15 / 5 / 5 / 0),
2 h 40 min and 40.4 GB peak on 12 threads; ``FLW-0949 Detailed routing of
revision B took 163 minutes``; stage 2 h 48 min to the GDS.

.. image:: layout-revb-00e972f.png

The picture (``scripts/layout_picture.py`` on the routed database) shows
the same outline, macros and fences as revision A; the threshold swap
below changes no cell's outline.

First sign-off: the routed database
-----------------------------------

``signoff run signoff/icb_revb.toml -D results=build/revb/flow/results -D
frozen_start=build/r5/eco/results/6_final.odb --out build/signoff/icb_revb
-j 12 --record``, with the three revision B rows taken out of
``signoff/pending``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 257 s
   FAIL  slack        41 of 42 items passed, 260 s
           fail setup/func/SS: -0.031621 ns (at least 0), u_ring_node.access_addr[1]$_DFF_P_/QN to u_regs.access_rdata[19]$_DFF_P_/D; 12 of 42668 endpoints miss, by 0.2256 ns in all
   PASS  clocks       16 of 16 items passed, 1286 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL icb_revb (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The three items that failed on run ec8dba7 pass here: data slew (the
repair on global routes 20% inside the limits), clock slew at TT (the new
gates' leaf buffers) and the cell goal (synth_cells 83,677 as sign-off
counts them, against at most 83,853). Hold +3.5 ps at FF, power
146.75 mW.

Setup missed by 31.6 ps on the register ring's read path into
``u_regs.access_rdata``, which revision B's moderation registers widen:
after the launch flop the path runs through six BUFx2 buffers that
synthesis built to fan ``access_addr[1]`` out over the read multiplexer
(fanout 10 each), then four gates. On a fresh global route of the sixth
clock trial's database, the same start point reached
``u_regs.access_rdata[15]`` with +36.3 ps; the seventh trial's database
was not timed that way, so the loss on this path from the global routes
to the extraction is not measured, only that it is larger than the 30 ps
margin.

Threshold swap (revb-vt)
------------------------

The ``revb-vt`` stage (``flow/eco_revb_vt.tcl``) takes sign-off's
parasitics of the routed database (``signoff run --only parasitics``),
times it on them with the flow's SDC, and swaps combinational cells of
the data path that lie on paths under a 10 ps setup margin from RVT or LVT
to SLVT of the same size. Flops, clock gates and clock cells keep their
threshold. The ASAP7 cells of each flavour share one layout, so no wire
changes; the flow's final report and GDS steps then run on the result::

   make revb-vt FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12

.. code-block:: text

   eco_revb_vt: before  setup WNS   -31.6 ps TNS    -225.6 ps (slow), hold WNS     3.5 ps TNS       0.0 ps (fast)
   eco_revb_vt: round1  setup WNS    -7.8 ps TNS     -12.7 ps (slow), hold WNS     3.5 ps TNS       0.0 ps (fast)
   eco_revb_vt: round2  setup WNS     2.9 ps TNS       0.0 ps (slow), hold WNS     3.5 ps TNS       0.0 ps (fast)
   eco_revb_vt: round3  setup WNS    10.1 ps TNS       0.0 ps (slow), hold WNS     3.5 ps TNS       0.0 ps (fast)
   [INFO FLW-0960] Threshold swap: 84 cells to SLVT

The script's timer read the same -31.6 ps and -225.6 ps as sign-off
before the swap.

Own checks on the swapped database
----------------------------------

* ``make scan-sim-revb``: ``SCAN PASS: 8 of 8 chains, 6152 shift cycles
  at 10.0 ns``.
* ``make reset-sim-revb`` (on the RTL, unchanged by the layout):
  ``reset-sim: PASS``.
* ``make check-targets-revb`` (after ``make revb-floorplan`` on the
  current RTL): utilization 53.06% of the scan netlist (13,433 um2, at
  most 56%, pass), 60.3% in the database; SLVT 8.4% (pass); aspect ratio
  and pins pass; ``clock-ring_clk`` passes; ``clock-core_clk`` fails the
  40 ps skew budget: ``slow: 31 of 19725 register clock pins more than
  40 ps from the mean of 394.3 ps (357.6 to 438.2 ps)``, that is 3.9 ps
  over at worst (146 pins and 456.2 ps in run ec8dba7); the fast corner
  (200.6 to 256.6 ps around 220.7) is within. The 31 pins were not
  listed by name in this run; the global-route estimate had put 20 late
  pins on revision A's ``u_inbound.u_w_slice`` branch.

Final sign-off: the swapped database
------------------------------------

``signoff run signoff/icb_revb.toml -D results=build/revb/flow/vt/results
-D frozen_start=build/r5/eco/results/6_final.odb --out
build/signoff/icb_revb_vt -j 10 --record`` at 5d0d52b, with no row for
``icb_revb`` in ``signoff/pending``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        42 of 42 items passed, 258 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 1209 s
   PASS  rtl          7 of 7 items passed, 2525 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS icb_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=83677 ... cell_area_um2=16086 ... power_mw=146.76 period_ns=1 setup_slack_ns=0.010097 hold_slack_ns=0.00351 ...

Setup +10.1 ps at SS, as the swap script read; hold +3.5 ps at FF; IR
drop 1.07% (VDD) and 1.18% (VSS); every check of the first run passes
again, and ``frozen`` (4 of 4), ``equiv``, ``lvs``, ``drc`` and
``routing`` pass on the swapped cells. The figures are in
``runs/signoff.csv``.
