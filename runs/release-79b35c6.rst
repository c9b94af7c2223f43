Release run at 79b35c6: ``make signoff`` from a clean checkout
==============================================================

One ``make signoff`` at the Makefile's defaults (``THREADS=8``,
``ROUTE_THREADS=12``) on a fresh clone of 79b35c6, with ``build/`` linked
to a new, empty folder, in the background with its log, on 15 cores and
47 GB. The command prints the start and end time of each part. Memory is
the machine's used memory, sampled every 30 seconds beside the run.

The whole run takes longer than the machine is reserved at a time, so it is
made in parts: the same command, at the same commit, on the same build
folder, whose stages resume by the content of their inputs. Each part is
listed below with the stages that it ran.

Part 1
------

.. code-block:: text

   release: commit 79b35c6d0b9461b176ac0f5766e9ae297c8bfbe2 start 2026-12-23 22:24:43
   signoff: start 2026-12-23 22:24:43
   signoff: revision A's layout ended 2026-12-24 02:33:59

Revision A's layout, every stage run from empty. Time is from one stage's
stamp to the next; peak memory is the largest of the stage's processes in
the flow's logs, and for the ECO stage the machine's used memory:

================================== =========== =================
Stage                              Time        Peak memory
================================== =========== =================
``netlist`` (Yosys)                2 min 43 s  1.0 GB
``synth``                          20 s        0.9 GB
``floorplan``                      1 min 32 s  1.2 GB
``globalplace``                    5 min 57 s  2.1 GB
``place``                          2 min 18 s  1.5 GB
``cts``                            6 min 59 s  2.2 GB
``globalroute``                    11 min 11 s 3.2 GB
``route`` (detailed route, fill)   3 h 2 min   38.9 GB
``final`` (report, GDS)            4 min 48 s  3.6 GB
``eco``                            31 min 8 s  39.3 GB (machine)
================================== =========== =================

Synthesis to GDS took 3 h 38 min (22:24:43 to 02:02:51), against 2 h
55 min for the same stages in run c524523. The router's counts after
iterations 0 to 7 were those of c524523 (35,602, 4,698, 3,150, 151, 8, 2,
2 and 0), with the iterations at 38, 60, 44, 25, 5, 3, 0 and 1 minutes;
c524523 took 2 h 24 min for the same stage. The results repeat; the
machine is slower.

The ECO stage
~~~~~~~~~~~~~

The first run of the ECO that keeps the unchanged wires
(``runs/eco-keep-wires.rst``). Its repair is that of run 0ac56fc, on the
same routed database:

.. code-block:: text

   eco: before  setup WNS   -21.4 ps TNS    -193.8 ps (slow), hold WNS     3.3 ps TNS       0.0 ps (fast)
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0051] Resized 31 instances: 3 up, 0 up match, 0 down, 28 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: repaired setup WNS    12.9 ps TNS       0.0 ps (slow), hold WNS     5.0 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 9 cells added, 39 new, resized or moved, wires of 85 nets removed
   [INFO FLW-0990] ECO: wires of 94680 nets kept, 85 nets routed again, non-default rule taken off 2502 kept nets for the routing
   [INFO DRT-0199]   Number of violations = 386.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:41:22, elapsed time = 00:15:20, memory = 35523.30 (MB), peak = 38700.35 (MB)
   [INFO FLW-0993] ECO took 23 minutes

The router kept the wires of 94,680 nets, routed the 85 changed ones, and
converged to no violation in three iterations (386, 1 and 0 markers, 7 min
21 s, 7 min 56 s and 2 s), 15 min 20 s in all with a peak of 38.7 GB. The
full reroute of run 0ac56fc needed eight iterations and 2 h 41 min. The
stage took 31 min 8 s: sign-off's extraction 3 min, repair and routing 23
min, the flow's final report and GDS 4 min 30 s. The aim of a stage under
40 minutes is met.

.. image:: layout-79b35c6.png
   :alt: Revision A's ECO database of the release run at 79b35c6

Revision A's checks beside revision B's global stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From 02:33:59 to 03:06:41 (32 min 42 s): ``signoff run`` in full on the
ECO database (``make signoff-run``), then ``scan-sim``, ``reset-sim`` and
``check-targets``, beside ``make revb-global revb-floorplan``. The
machine's used memory peaked at 27.8 GB in this part.

.. code-block:: text

   signoff: revision A's checks and revision B's global stage ended 2026-12-24 03:06:41

``signoff`` on revision A's ECO database (excerpt of its log):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  routing      6 of 6 items passed, 920 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1648 s
   SIGNOFF PASS icb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures from its report: setup at SS +10.5 ps (``resolve_same`` to a
compare clock gate's enable; +7.1 ps in run 0ac56fc, whose ECO routed every
wire again), at TT +158.5 ps and at FF +237.1 ps; hold at FF +4.8 ps (+3.0
ps in 0ac56fc), at SS +11.2 ps; IR drop 1.07% on VDD and 1.18% on VSS;
power 145.83 mW; skew at the clock pins 62.1 ps, port registers 31.6 ps.

Its ``lock`` check reported N/A: the clean clone lay outside the folder
where ``signoff`` finds the specification's locked limits, so it compared
nothing in this run. ``signoff lock`` in the project's own checkout, at the
same commit, compared them: ``LOCK PASS``, 0 of 1 locked files missing or
changed. The next part runs from a clone that ``signoff`` can compare.

The own checks, each ``pass`` in ``build/signoff-logs``: the scan shift
simulation, the reset simulation, and the targets check:

.. code-block:: text

   PASS   clock-core_clk registers within 40 ps of their mean: slow 353.1 to 419.8 ps, mean 387.0 ps; fast 197.2 to 241.0 ps, mean 216.5 ps (19010 pins, extracted)
   PASS   clock-ring_clk registers within 40 ps of their mean: slow 152.4 to 167.3 ps, mean 161.0 ps; fast 84.6 to 88.0 ps, mean 86.4 ps (147 pins, extracted)
   PASS   pins           1857 pins on the plan's sides, in the order of icb_pins.csv
   [INFO FLW-0993] Targets met

Revision B's global stage (``revb-global``, 02:34 to 02:59:21, 25 min)
repaired to setup +24.6 ps and hold +10.0 ps on the global routes, the
figures of the rule of 9a6487b in ``runs/revb-clock-trials.rst``:

.. code-block:: text

   [INFO FLW-0944] Clocks: 971 new flops, 79 new clock gates, 171 copies of them, a buffer under each and 32 leaf buffers over them, at most 42.7 um from their tree net's nearest pin
   [INFO FLW-0946] ECO: 17226 cells new, resized or moved, 219713 cells before and 107189 after, wires of 85108 nets removed
   eco_revb: global_repaired setup WNS    24.6 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   [INFO FLW-0947] ECO to global routing took 22 minutes

End of part 1
~~~~~~~~~~~~~

Revision B's detailed routing (``revb-layout``, which routes every wire
again) started at 03:06:41. At about 3 h 30 min on this machine (2 h 48
min in run 00e972f, scaled as revision A's routing) it could not end
before the machine's reservation did, so part 1 was stopped at 03:08:53,
with the stamps of every stage up to ``revb-global`` and ``revb-floorplan``
written. Part 2 runs the same command at 79b35c6 on the same build folder.
It repeats revision A's checks, which keep no stamp (about 33 minutes
beside nothing else), and then routes revision B.

Part 2 was not run
------------------

The build folder of part 1 did not survive the machine that held it, so
part 2 would have had to start again from empty. The RTL changed after
79b35c6 (the peer-reset abort, the link's arbitration between answers and
requests, the credit loop's staging, partial-write streams, the
``REPLAYS`` count and the shift-mode constraints), so this release run
ends here. Its figures stand for the layout of 79b35c6 only, and revision
B was never routed in it. The release run is made again at the commit
that carries those changes.
