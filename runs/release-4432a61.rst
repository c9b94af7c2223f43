Release run at 4432a61: ``make signoff`` from a clean checkout
==============================================================

One ``make signoff`` at the Makefile's defaults (``THREADS=8``,
``ROUTE_THREADS=12``) on a fresh clone of 4432a61, beside the project's own
checkout, with ``build/`` linked to a new, empty folder, in the background
with its log, on 15 cores and 47 GB. It is the first layout of the RTL with
the freed count fed to the credit counter from the receiver's check stage
(77bdf63) and the write combiner's age drain that closes the oldest expired
line first without holding the write behind it (dce19b2, 5b37e37). Two
earlier starts of the same run, at bf7eed8 and dce19b2, were stopped in the
clock tree and global route stages when each of the two combiner faults was
found; they are not recorded further.

CI on a clean clone of 1b2a3b2 ran beside the placement, clock tree and
global route stages (07:23 to 07:36), so those stage times are longer than
they would be alone.

================================== =========== ==========================
Stage                              Time        Result
================================== =========== ==========================
``netlist`` (Yosys)                2 min 39 s  81,797 scan cells, 51.9%
``synth``                          17 s
``floorplan``                      1 min 15 s
``globalplace``                    5 min 14 s
``place``                          1 min 44 s
``cts``                            4 min 59 s  setup +0.6 ps, hold +10.0 ps
``globalroute``                    9 min 21 s  setup +0.2 ps, hold +10.0 ps
================================== =========== ==========================

The scan netlist has 81,797 cells (12,994 um2 of standard cells and
5,998 um2 of macros), 51.9% of the frozen core, by its floorplan log
(``FLW-0911``). An earlier version of this record gave 81,255 cells,
12,930 um2 and 51.7%, against the 12,994 um2 that the targets check read
from the same log; the repeat below reads 81,797 cells and 12,994 um2.
After the clock tree's repair the worst setup endpoint is a combiner
clock-gate copy's enable, as at 69fb876, and the new credit path from the
receiver's check stage into the transmitter's credit counter is not among
the worst. The global route has no overflow on any layer (M2 42.3%, M3
39.9%, M4 33.4% of capacity), and its repair ends at setup +0.2 ps and hold
+10.0 ps at FF, with 152 cells resized and 27 buffers added. Detailed
routing started at 07:38:54.

The detailed route converged to no violation in five iterations, in
2 h 34 min at a peak of 40.0 GB (3 h 43 min and eight iterations at
69fb876), and ``final`` wrote the GDS at 10:19:23:

============= ============ ============
Iteration     4432a61      69fb876
============= ============ ============
0             35,599       35,717
1             4,987        4,774
2             3,408        3,051
3             104          95
4             0            14
5                          4
6                          4
7                          0
============= ============ ============

The ECO stage started on sign-off's extraction of that GDS:

.. code-block:: text

   eco: before  setup WNS   -16.6 ps TNS    -127.8 ps (slow), hold WNS     3.6 ps TNS       0.0 ps (fast)
   [INFO FLW-0996] ECO: 34 slew, capacitance and fanout violators before
   [INFO FLW-0996] ECO: 1 slew, capacitance and fanout violators buffered
   eco: repaired setup WNS    12.2 ps TNS       0.0 ps (slow), hold WNS     5.1 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 19 cells added, 46 new, resized or moved, wires of 87 nets removed
   [INFO FLW-0990] ECO: wires of 96176 nets kept, 144 nets without wires to route, non-default rule taken off 2510 kept nets for the routing

The picture (``scripts/layout_picture.py`` on the final database of the
flow) is ``runs/layout-4432a61.png``.

Its one detailed route converged in four iterations (511, 3, 2, 0) in
23 minutes, without ``DRT-1231``, and the stage ended at 10:56:42, 37 min
19 s after the flow's GDS. Revision A's layout took 3 h 43 min from the
empty build folder. ``signoff`` and the project's own checks then started
on the ECO database, beside revision B's global stage.

Sign-off and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` on the ECO database (10:56 to 11:32) passed 28 checks and failed
``record`` on power alone:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 151.45, recorded as 145.83 (within 2.92)
   SIGNOFF FAIL icb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figure was that of 79b35c6. The workload run has been longer
since faee0db and 4794492 (1,500 full lines alone, 256 partial lines both
ways), and the cell area is 1.2% larger (15,211 um2). Power was recorded
anew by ``signoff run --only power --record`` on the same database
(f0e7ea5). Other figures of that run:

================================== ===================================================
Item                               Figure
================================== ===================================================
setup, func, SS                    +9.4 ps, ``u_write_combiner.resolve_same`` to
                                   ``line_words_full[44]``
hold, func, FF                     +3.2 ps, a receive-buffer SRAM output register into
                                   its FIFO
setup, shift, SS                   +42.9 ps, ``scan_en`` into a ``ring_clk`` clock gate
IR drop, VDD and VSS               1.08% and 1.18%
clock-pin slew at TT               31.2 ps
timed and excepted endpoints       85,605 and 530
synthesised cells                  81,131
================================== ===================================================

The ECO's own timer had read +12.2 ps of setup after its repair; sign-off
reads 2.8 ps less on its extraction of the rerouted database.

Of the project's own checks, the scan shift simulation passed (8 of 8 chains,
5,580 shift cycles). The reset simulation failed to compile: Icarus rejects
the variable first index into the transmitter's two-dimensional
``credit_after`` (six errors). At 1b686dd the credit step is selected by a
mux, Yosys proves that transmitter equivalent to the one of 4432a61
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, 5,073 of
5,073 cells; the same script on a copy with one credit update pointed at the
wrong candidate stops with an error instead of a proof), and ``make
reset-sim`` passes. The targets check passed utilization (57.9%), aspect
ratio, SLVT share (5.2%), the ``ring_clk`` skew and the pins, and failed the
plan's 40 ps skew budget on one ``core_clk`` register clock pin at SS
(350.7 ps against a mean of 391.6 ps, 0.9 ps over).

``signoff`` ran again on the same ECO database from the project's checkout
at 9dce138, with the new power record and the transmitter of 1b686dd
(12:33 to 13:00 on the next day, 1,731 s, nothing beside it but CI in its
last minutes):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1731 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the first run (setup +9.4 ps at SS, hold +3.2 ps
at FF, shift setup +42.9 ps, power 151.45 mW, IR drop 1.177%, synthesised
cells 81,131). ``equiv`` and ``rtl`` judge the netlist of 4432a61 against
the RTL of 1b686dd and pass.

The skew miss, traced at ad3e767 (the targets check now names each pin
beyond the budget, and a timing run on sign-off's SS extraction lists the
arrivals on its leaf): the pin is the clock of
``u_regs.inbound_cfg[365]``, on leaf ``clkbuf_leaf_143_core_clk_regs``
with 13 west pass-through stage registers (of ``u_passthrough.west_stage``
274 to 287, at 351.8 to 352.3 ps). ``flow/post_cts.tcl`` moves every leaf
of which at least three quarters are west-stage registers up the tree by
``PT_TAP_LEVELS`` (1), behind a ``pt_branch`` buffer, so that the stage
registers are clocked early on purpose. Here the branch buffer
``pt_branch_7`` hangs on ``clknet_3_2_0_core_clk_regs`` (279.3 ps), and
the leaf buffer's input sees 314.6 ps: below the third level the leaf
takes two buffers (the branch and the leaf), where the register paths of
the same subtree take three (levels 4 and 6 and their leaf). The
stage registers lie within the budget by 0.2 to 0.7 ps, and the one other
register on the leaf, 1.1 ps earlier than the earliest of them on its own
wire, lies 0.9 ps beyond it. The rule moves a leaf's other registers with
its stage registers. This layout keeps the miss, since revision B is built
on it; the mend belongs to the clock tree stage of the next layout.

Revision B's global stage ran beside the checks on this ECO database
(10:57 to 11:29): setup -34.8 ps and hold -16.8 ps on the global routes
before their repair, -0.2 ps and +10.0 ps after it. The run was then stopped
before revision B's detailed route, which takes about 3 h 30 min and needs
the memory that a second sign-off run of revision A used.

Revision B's detailed route in the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make revb-layout`` then ran from the clone of 4432a61 on the same build
folder, alone on the machine (from 13:01:14 on the next day). Its detailed
route converged in nine iterations (45,568, 8,943, 7,041, 443, 62, 41, 10,
10, 0 violations), ``FLW-0949`` gave 210 minutes, the machine's memory in
use peaked at 40.4 GB, and the stage wrote its final report and GDS about
16:35. The machine was replaced while ``make revb-vt`` ran sign-off's
extraction, and its build folder, with both revisions' databases and the
logs of these stages, was lost with it. The figures in this section are
those noted from the logs while the run went on.

Repeat from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the new machine (15 cores, 47 GB) the same clone of 4432a61 ran ``make
eco`` from an empty build folder at the Makefile's defaults, alone but for
CI on a clean clone of d412737 in its first 11 minutes and the synthesis
and floorplan of revision B (``make revb-synth revb-floorplan``) during its
placement (its floorplan log: 85,957 scan cells, 13,646 um2, 53.6% of the
core). Each stage repeated the figures of the first build:

================================== =========== ======================================
Stage                              Ended       Result
================================== =========== ======================================
start                              16:47:52
``netlist``, ``synth``             16:50:33    81,797 scan cells, 12,994 um2, 51.9%
``floorplan``                      16:51:43
``globalplace``, ``place``         16:58:20
``cts``                            17:03:27
``globalroute``                    17:12:01    152 resized, 27 buffers, setup +0.213
                                               ps; hold +10.006 ps; M2 42.29%, M3
                                               39.90%, M4 33.35%
``route``                          19:28:00    35,599, 4,987, 3,408, 104, 0; 2 h 15
                                               min 41 s, peak 39.2 GB
``final``                          19:32:15
``eco``                            19:59:23    the ECO lines below; route 511, 3, 2,
                                               0 in 17 min
================================== =========== ======================================

.. code-block:: text

   eco: before  setup WNS   -16.6 ps TNS    -127.8 ps (slow), hold WNS     3.6 ps TNS       0.0 ps (fast)
   eco: repaired setup WNS    12.2 ps TNS       0.0 ps (slow), hold WNS     5.1 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 19 cells added, 46 new, resized or moved, wires of 87 nets removed
   [INFO FLW-0990] ECO: wires of 96176 nets kept, 144 nets without wires to route, non-default rule taken off 2510 kept nets for the routing

The flow prints the first 20 hexadecimal digits of each stage database's
SHA-1 (its ``sha1sum .odb`` column): ``5a9a3dd74db73baa7c93`` after the clock
tree, ``ce01a11b30240ca5129a`` after global routing and
``16645390ee19e099feac`` after detailed routing. The first build's logs are
lost, so these are for the next repeat to compare. Revision A's layout
took 3 h 11 min 31 s from the empty build folder, 32 minutes less than in
the first build, whose placement, clock tree and global route ran beside
CI and whose detailed route took 2 h 34 min.

``signoff`` at d412737 (``signoff run signoff/icb.toml -D
results=<repeat>/flow/eco/results``, 3 jobs) started on the repeat's ECO
database at 19:59:40, beside revision B's global stage and then its
detailed route. It was stopped at 20:43:58, when the memory still free fell
under 3 GB while the router grew, so that the router would not be the
process that the kernel ends. By then it had passed 20 checks and found
three not applicable (``frozen``, ``rebuilt``, ``antenna``). Passed:
``lock``, ``placement``, ``size``, ``structure``, ``grid``, ``design``,
``crossings``, ``lvs``, ``equiv``, ``coverage``, ``power``,
``parasitics``, ``electrical``, ``corners``, ``slack``, ``routing``,
``bench``, ``ir``, ``macros`` and ``gatesim`` (24 of 24). ``drc``,
``rtl``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``mutants``, ``goals``, ``record``, ``faults`` and ``levels`` had not
ended, so this run gives no verdict. Its timing reports read what the
first build's sign-off read: setup +9.4 ps at SS and hold +3.2 ps at FF in
functional mode, setup +42.9 ps and hold +3.2 ps in shift mode, and IR drop
1.08% on VDD and 1.18% on VSS.

The project's own checks then ran at d412737 on the repeat's ECO database
(20:44 to 20:49): ``make scan-sim`` passed (8 of 8 chains, 5,580 shift
cycles), ``make reset-sim`` passed, and ``make check-targets`` gave the
first build's figures, with the same one pin beyond the skew budget
(``u_regs.inbound_cfg[365]`` at 350.7 ps, 40.9 ps before the mean of
391.6 ps at SS). ``make views-icb`` from the clone of 4432a61 wrote the 13
hand-off files (20:49 to 21:02), each corner in a session of its own; the
setup and hold that their timing reports read:

============ ============= ============ ============
Mode         Corner        Setup (ps)   Hold (ps)
============ ============= ============ ============
func         slow          +9.4         +14.8
func         fast          +233.3       +3.2
shift        slow          +42.9        +14.8
shift        fast          +382.6       +3.2
============ ============= ============ ============

Revision B's global stage ran on the repeat's ECO database from 19:59:40
to 20:17:00 beside the sign-off run, and its figures are those of the first
build:

.. code-block:: text

   [INFO FLW-0942] Patch: 1651 endpoints, 15694 gates and 1050 sequential cells added, 9609 gates and 256 sequential cells removed
   eco_revb: global   setup WNS   -34.8 ps TNS   -1224.0 ps (slow), hold WNS   -16.8 ps TNS     -16.8 ps (fast)
   eco_revb: global_repaired setup WNS    -0.2 ps TNS      -0.2 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   [INFO FLW-0947] ECO to global routing took 17 minutes

Its detailed route (``make revb-layout``, 12 threads) started at 20:17,
beside the end of the sign-off run and the own checks, the views and CI
on a clean clone of 90adb44 (21:10 to 21:23). It converged to no violation
in nine iterations with the first build's counts (45,568, 8,943, 7,041,
443, 62, 41, 10, 10, 0), ``FLW-0949`` gave 186 minutes, and the stage wrote
its final report and GDS at 23:28:53. The machine's memory in use peaked
at 45.0 GB at 20:43, with the sign-off run beside the router, before that
run was stopped.

``make revb-vt`` from the same clone then stopped in its first round
(23:34) with ``invalid command name "NULL"``, after sign-off's extraction
read setup -38.5 ps at SS (TNS -168.8 ps) and hold +3.4 ps at FF on the
routed database: ``flow/eco_revb_vt.tcl`` asked for the instance of every
path point, which a port has not, and for the net of each cell's first
output, which one that drives nothing has not. At 4f8f404 it passes over
ports and tests every connected output for a clock net; the clone took
that commit on a branch of its own (``repeat-4432a61``, 4432a61 and the
script alone, so that no earlier stage's inputs changed), and the stage ran
again from 23:46 to 23:58:24:

.. code-block:: text

   eco_revb_vt: before  setup WNS   -38.5 ps TNS    -168.8 ps (slow), hold WNS     3.4 ps TNS       0.0 ps (fast)
   eco_revb_vt: round1  setup WNS     2.9 ps TNS       0.0 ps (slow), hold WNS     3.4 ps TNS       0.0 ps (fast)
   eco_revb_vt: round3  setup WNS     2.9 ps TNS       0.0 ps (slow), hold WNS     3.4 ps TNS       0.0 ps (fast)
   [INFO FLW-0960] Threshold swap: 87 cells to SLVT

Rounds two and three swapped nothing more, so the script's timer leaves
+2.9 ps where its aim is a 10 ps margin. The picture of its final
database is ``runs/layout-revb-4432a61.png``. CI on a clean clone of
4f8f404 with an empty HOME passed (``ci: 5 passed, 0 failed``, 23:45 to
23:56, beside the swap).

Both revisions' sign-off on the repeat's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder of the repeat was kept on the same machine.
``signoff`` at 260a3c8 (``signoff run signoff/icb.toml -D
results=<repeat>/flow/eco/results -j 10``) judged revision A's ECO
database of the repeat in full from 01:57:49 to 02:27:24, after revision
B's sign-off run below and beside its views (to 02:08), and ended in
``SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with ``record`` passing 19 of 19 figures against the
run of 9dce138 on the first build's database. It read setup +9.4 ps at SS
(``u_write_combiner.resolve_same`` to ``line_words_full[44]``), hold
+3.2 ps at FF, shift setup +42.9 ps, IR drop 1.08% and 1.18%, power
151.4 mW, mutants 27 of 30 and 20 of 20 in control, with the same three
survivors as revision B's draw below.

``signoff`` at d75d0af (``signoff run signoff/icb_revb.toml -D
results=<repeat>/revb/flow/vt/results -D frozen_start=<repeat>/flow/eco/results/6_final.odb
-j 12 --record``) judged revision B's database after the threshold swap
from 01:17:11 to 01:48:30, alone on the machine but for the own checks'
simulations, and ended in ``SIGNOFF PASS icb_revb: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``. ``--record`` wrote
its 17 figures to ``runs/signoff.csv`` in place of those of the layout of
00e972f: cell area 16,086.1 to 16,360.2 um2, excepted endpoints 512 to
532, hold +3.51 to +4.50 ps, power 146.76 to 152.67 mW, setup +10.10 to
+5.69 ps, synthesised cells 83,677 to 85,291, timed endpoints 87,092 to
89,327 and wire length 889,853 to 903,999 um; the bench figures, areas
of the die and core, exceptions and periods are unchanged. Its figures:

================================== ===================================================
Item                               Figure
================================== ===================================================
setup, functional, SS              +5.7 ps, ``evt_rx_ready`` to
                                   ``u_events.written_raise[5]``; +130.6 ps at TT,
                                   +194.0 ps at FF
hold, functional, FF               +4.5 ps, ``u_replay.g_size[201].entry[1]`` to
                                   the scan input of ``g_size[200].entry[1]``;
                                   +17.7 ps at SS
setup and hold, shift              +92.1 ps at SS (``scan_en`` to the clock gate of
                                   ``u_ring_node.u_resp_gate``), hold +4.5 ps at FF
clock slew at TT                   50.0 ps worst, none over 60 ps (20,027 pins)
port registers' clock skew, SS     34.5 ps worst of ``core_clk``'s 2,728, 7.2 ps of
                                   ``ring_clk``'s 86 (at most 50 ps)
slew and capacitance               none over at any corner or mode
IR drop                            1.08% on VDD, 1.18% on VSS
power at TT, workload              152.7 mW (116.1 mW in the macros)
mutants                            27 of 30, and 20 of 20 in control
bench on the netlists (gatesim)    24 of 24
synthesised cells                  85,291
================================== ===================================================

Three mutants of the draw survived every test, in this run and in
revision A's: number 7 (``u_regs.rst_q``
held at 1 in the reset of ``access_done``), number 17 (the clock inverted
at the clock gate of inbound read entry 4) and number 20 (the read enable
held at 1 at the macro pin of one combiner valid memory). Each was traced
in the RTL, and none changes what the block's ports show in a simulation
without delays. Number 7 makes ``access_done`` follow ``access_valid``
during a core reset; the ring node's core side is reset by the same
synchronised reset in the same cycle, so the one spurious ``access_done``
only loads ``core_rdata``, which is sent only after a later access has
loaded it again. Number 17 loads the entry's slot, tag and generation on
the falling edge from the values that the rising edge would load; they are
read only by read data beats, which come at least two cycles after the
entry is set. Number 20 makes the macro read every cycle, but the
wrapper's output register loads only in the cycle after a real read
(``read_done``), from the same address. This agrees with *Plan of icb*,
"Mutants that no test reaches", which lists all three; no test was added,
and ``signoff`` counts them as survivors, not as proved equivalent.

The own checks at 260a3c8 on that database: ``make scan-sim-revb`` passed
(8 of 8 chains, 6,156 shift cycles at 10 ns). ``make reset-sim-revb``
first stopped at compile, since the script accepted Icarus's notice on
the write combiner's tree of pairs only from sources under ``rtl/`` and
revision B's copy is compiled from ``build/revb/src/rtl/``; at 260a3c8 it
accepts that notice from the replaced copies as well, and passes (2,197
core cycles with the ready inputs low and high, no unknown control
output). ``make check-targets-revb`` passes utilization (53.64% of the
scan netlist at floorplan, at most 56%; 61.1% of the core in the final
database, 16,360 um2 of cells and 5,998 um2 of macros), aspect ratio,
threshold mix (SLVT 7.5%), ``ring_clk`` skew and the pin order, and fails
the plan's 40 ps skew budget on one of 19,880 register clock pins at SS,
``u_regs.inbound_cfg[365]`` at 352.8 ps, 40.6 ps before the mean of
393.4 ps (0.6 ps over): the same pin as in revision A, on the leaf that
the clock tree stage moved up for the west pass-through stage registers.

``make views-revb`` from the clone wrote the 13 hand-off files from 01:50
to 02:08, each corner in a session of its own. Their timing reports read:

============ ============= ============ ============
Mode         Corner        Setup (ps)   Hold (ps)
============ ============= ============ ============
func         slow          +5.7         +17.7
func         fast          +194.0       +4.5
shift        slow          +92.1        +17.7
shift        fast          +420.2       +4.5
============ ============= ============ ============
