Layout run at 79d3198: revision A under the flow SDC with ``scan_en``'s shift budget
=====================================================================================

``make eco`` at the Makefile's defaults (``THREADS=8``, ``ROUTE_THREADS=12``)
on a fresh clone of 79d3198, with ``build/`` linked to a new, empty folder,
on a new machine (15 cores, 47 GB), started at 20:56:46. 79d3198 is the
first commit whose flow SDC gives ``scan_en`` the 100 ps budget of the
shift SDC, so that the flow times its paths into the clock gates as shift
mode does; before it the flow gave ``scan_en`` 0 ps and saw those paths
100 ps easier than shift mode. Every layout stage reads the flow SDC, so
this is a new layout of the RTL, which is that of 5abae2c. CI on a clean
clone of f793392 ran beside its placement, clock tree and global route
(21:31 to 21:45), and two bench runs on three cores beside the first
40 minutes of its detailed route, so those stage times are longer than
they would be alone.

================================== =========== ======================================
Stage                              Ended       Result
================================== =========== ======================================
start                              20:56:46
``netlist``, ``synth``             21:01:39    81,782 scan cells, 12,988 um2, 51.8%
                                               (``FLW-0911``)
``floorplan``                      21:03:58
``globalplace``                    21:12:34
``place``                          21:15:38
``cts``                            21:26:21    setup +0.117 ps, hold +10.001 ps after
                                               repair
``globalroute``                    21:43:19    no overflow (M2 42.58%, M3 40.19%, M4
                                               33.29%); repair: 99 buffers removed,
                                               21 inserted, 209 cells resized,
                                               setup +0.005 ps, hold +10.005 ps
``route``                          stopped     36,989 violations after iteration 0
                                               (1 h 32 min), 4,995 after iteration 1
                                               (2 h 20 min, peak 38.2 GB), 3,480 after
                                               iteration 2 (about 1 h 50 min); stopped
                                               with the machine in iteration 3, at
                                               03:52, with no database written
================================== =========== ======================================

After the clock tree's repair the worst setup endpoint is the ``SE`` pin of
a ring node scan flop (``u_ring_node.resp_data[14]``): the flow SDC now
times ``scan_en`` into every ``ring_clk`` flop at its 100 ps budget within
the crossing's 1 ns bound, which is stricter than shift mode, where the
scan flops' ``SE`` pins are held at 1 and those paths are not timed.

The flow prints the first 20 hexadecimal digits of each stage database's
SHA-1: ``2abbbf1df18a142d41be`` after detailed placement,
``e6b3754cc3be8cbce907`` after the clock tree and ``2f513eb946413ab501ec``
after global routing, for a repeat to compare.

The detailed route did not end, so the ECO stage, ``signoff`` and the
project's own checks did not run in this run (the third run below takes
the same layout to them). Its first two iterations took 3 h 52 min, where the repeat at 4432a61 took
2 h 15 min for all five iterations, with about the same counts after the
first two (35,599 and 4,987); the machine is not the same, and the cause
of the difference was not looked into.

The constraint check of ``make check-constraints``
(``flow/checks/flow_covers_modes.py``) ran on this run's placed database
(``3_3_place_gp.odb``) with the flow SDC of 79d3198 and passed, and with the
flow SDC of 5abae2c it failed:

.. code-block:: text

   flow_covers_modes: slack_func.txt: the flow times all 41202 setup and 41144 hold endpoints of the mode at no more slack
   flow_covers_modes: slack_shift.txt: 3 endpoints have less slack in the mode than in the flow
     max u_ring_node.u_wdata_gate.u_icg/SE: 600.22 ps in the mode, 700.22 ps in the flow (100.00 ps looser)
     max u_ring_node.u_resp_gate.u_icg/SE: 600.22 ps in the mode, 700.22 ps in the flow (100.00 ps looser)
     max u_ring_node.u_header_gate.u_icg/SE: 600.22 ps in the mode, 700.22 ps in the flow (100.00 ps looser)

Second run, from an empty build folder
--------------------------------------

``make eco`` at the Makefile's defaults on a checkout of 696b1de, whose
stage inputs are those of 79d3198 (the commits between change the bench,
the checks, documents and run records only), with ``build/`` linked to a
new, empty folder, on another machine of the same kind (15 cores, 47 GB),
started at 04:32:59 with nothing else running beside it.

================================== =========== ======================================
Stage                              Ended       Result
================================== =========== ======================================
start                              04:32:59
``netlist``, ``synth``             04:38:31
``floorplan``                      04:40:59
``globalplace``                    04:47:58
``place``                          04:51:20
``cts``                            05:00:40
``globalroute``                    05:19:19    no overflow (M2 42.58%); repair: 99
                                               buffers removed, 21 inserted, 209 cells
                                               resized, 195 hold buffers
``route``                          stopped     36,989 violations after iteration 0
                                               (1 h 29 min), 4,995 after iteration 1
                                               (2 h 16 min, peak 38.1 GB), 3,480 after
                                               iteration 2 (1 h 38 min 58 s); stopped
                                               with the machine in iteration 3, with
                                               no database written
================================== =========== ======================================

The databases after detailed placement, the clock tree and global routing
have the first run's SHA-1 prefixes (``2abbbf1df18a142d41be``,
``e6b3754cc3be8cbce907``, ``2f513eb946413ab501ec``), and the router's
counts after its first two iterations are the first run's, so the two
runs are the same layout so far. With nothing beside it the stages took
about as long as in the first run: the clock tree stage 9 min 16 s and
global routing 18 min 39 s, against 4 min 59 s and 9 min 21 s in the
repeat at 4432a61, and the router's first two iterations 3 h 45 min,
where the repeat's whole route took 2 h 15 min. The route was stopped
with its machine in the third iteration, so this run's ECO stage,
``signoff`` and the own checks did not run either.

Third run, to sign-off
----------------------

``make signoff`` on a checkout of f2f9497, whose stage inputs are those of
79d3198, with ``build/`` linked to a new, empty folder, on another machine
of the same kind (15 cores, 47 GB), alone, started at 22:26:17. On this
machine the stages took about as long as in the repeat at 4432a61 and half
as long as in the two runs above.

================================== =========== ======================================
Stage                              Ended       Result
================================== =========== ======================================
start                              22:26:17
``netlist``, ``synth``             22:28:36    81,782 scan cells, 12,988 um2, 51.8%
``floorplan``                      22:29:43
``globalplace``                    22:33:51
``place``                          22:35:26
``cts``                            22:40:10
``globalroute``                    22:49:05    no overflow (M2 42.58%, M3 40.19%, M4
                                               33.29%); repair: 99 buffers removed,
                                               21 inserted, 209 cells resized, 195
                                               hold buffers
``route``                          01:32:01    36,989, 4,995, 3,480, 142, 4, 2 and 0
                                               violations after iterations 0 to 6
                                               (36 min, 1 h 0 min, 38 min, 19 min,
                                               4 min and under a minute each); 2 h 38
                                               min 31 s, peak 38.9 GB
``final``                          01:36:47
``eco``                            02:20:10    the lines below
================================== =========== ======================================

The databases after detailed placement, the clock tree and global routing
have the SHA-1 prefixes of the two runs above (``2abbbf1df18a142d41be``,
``e6b3754cc3be8cbce907``, ``2f513eb946413ab501ec``), and the router's
counts after iterations 0 to 2 are theirs. After detailed routing the
prefix is ``963ce04f29ef31d46910``, for a repeat to compare. The picture
(``scripts/layout_picture.py`` on the flow's final database, before the
ECO) is ``runs/layout-79d3198.png``.

The ECO stage (``flow/eco.tcl`` of 79d3198) on sign-off's extraction of
the flow's GDS:

.. code-block:: text

   eco: before  setup WNS   -15.9 ps TNS     -95.3 ps (slow), hold WNS     2.7 ps TNS       0.0 ps (fast)
   [INFO FLW-0996] ECO: 93 slew, capacitance and fanout violators before
   [INFO FLW-0996] ECO: 0 slew, capacitance and fanout violators repaired
   eco: repaired setup WNS    13.6 ps TNS       0.0 ps (slow), hold WNS     5.3 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 20 cells added, 42 new, resized or moved, wires of 80 nets removed
   [INFO FLW-0990] ECO: wires of 95941 nets kept, 137 nets without wires to route, non-default rule taken off 2500 kept nets for the routing
   [ERROR FLW-0992] DRT-1231 on 1 nets (net14720), added to .../drt1231_nets.txt; the route is to run again from its start database

The second routing attempt converged in four iterations (433, 5, 9, 0) in
15 min 29 s.

``signoff`` (``make signoff-run``, at f2f9497) on that ECO database,
from 02:20:11: ``electrical`` failed at SS in both modes on three pins,
and 25 checks passed (``lock``, ``size``, ``placement``, ``structure``,
``grid``, ``design``, ``bench``, ``crossings``, ``equiv``, ``coverage``,
``parasitics``, ``slack``, ``corners``, ``macros``, ``lvs``, ``power``,
``ir``, ``gatesim``, ``drc``, ``mutants``, ``routing``, ``exceptions``,
``clocks``, ``constrained``, ``sdc``; ``frozen``, ``rebuilt`` and ``antenna`` not applicable). The run was stopped at 03:01,
before ``rtl``, ``goals``, ``record``, ``faults`` and ``levels`` had
ended, when the machine had under 3 GB free beside the ECO's reroute of
the mended stage below, so it gave no verdict line:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 236 s
           fail slew/func/SS: 3 pins over; worst u_link_tx.g_bank[0].g_word[1].u_gate.u_icg_clone10/ENA 0.3204 ns (at most 0.32), u_link_tx.g_bank[0].g_word[2].u_gate.u_icg_clone10/ENA 0.3203 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; (the same pins)
   PASS  slack        42 of 42 items passed, 244 s

Its timing reports read functional setup +13.6 ps at SS (the ``ENA`` of a
write combiner clock-gate copy, ``u_spare_gate.u_icg_clone15``, from
``resolve[27]``) and hold +5.2 ps at FF, and shift setup +121.9 ps at SS
(``scan_en`` to ``u_ring_node.u_resp_gate.u_icg/SE``, at its 100 ps
budget). So shift setup passes on this layout of the current flow SDC.

The three pins are clock-gate copies' ``ENA``, on two nets
(``u_link_tx.g_bank[0].g_word[1].u_gate.enable`` and ``...g_word[2]...``)
that an ``AND4x1_ASAP7_75t_SL`` drives into twelve loads each. The ECO did
not touch them: on the extraction before the ECO two of the pins were at
316.7 and 318.8 ps (read with the same libraries and the functional SDC),
and after the ECO's reroute sign-off's extraction gave 320.4 and 320.3 ps,
with the driver's input slews unchanged (the cell's output 312.8 ps before
and 316.5 ps after). The ECO repaired slew to the limit itself, so a net a
few picoseconds under it could end over it. At c9c6f8d the ECO's
``repair_design`` aims 3% under each limit (``-slew_margin 3``); on the
same extraction it then buffers 13 nets in place of 8, these two among
them (a trial of the repair alone on this run's database).

The ECO stage with the slew margin
----------------------------------

``make eco`` at c9c6f8d on the same build folder, from 02:42:34 (the
stages up to ``final`` unchanged, so only the ECO stage ran), alone but for
the sign-off run above until 03:01:

.. code-block:: text

   eco: before  setup WNS   -15.9 ps TNS     -95.3 ps (slow), hold WNS     2.7 ps TNS       0.0 ps (fast)
   [INFO FLW-0996] ECO: 93 slew, capacitance and fanout violators before
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 13 nets.
   [INFO FLW-0996] ECO: 0 slew, capacitance and fanout violators repaired
   eco: repaired setup WNS    13.6 ps TNS       0.0 ps (slow), hold WNS     5.3 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 30 cells added, 51 new, resized or moved, wires of 94 nets removed
   [INFO FLW-0995] ECO repair took 4 minutes
   [INFO FLW-0990] ECO: wires of 95937 nets kept, 151 nets without wires to route, non-default rule taken off 2500 kept nets for the routing

The first routing attempt stopped on ``DRT-1231`` on the same net as
before (``net14720``, the pin ``u_inbound.s1_hits[1]$_DFF_P_/SE``); the
second, with that net's wires removed as well, converged in four
iterations (664, 26, 16, 0), and the stage wrote its GDS at 03:27:24,
44 min 50 s after it started (the ECO stage above took 43 min 23 s, also
with two attempts).
The stage's own timing after the reroute, on sign-off's parasitics of the
nets it kept and without wire parasitics on the rerouted ones, read setup
-0.7 ps at the slow corner and hold +5.3 ps at the fast one (-2.2 ps and
+5.3 ps in the stage above); sign-off's extraction of the result is the
figure that counts, below.

``signoff`` at c9c6f8d on this ECO database (``make signoff-run``, from
03:27:24, alone but for the own checks, the views and CI on a clean clone
of c9c6f8d beside it) ended at 04:14 in ``SIGNOFF PASS icb: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with
``electrical`` 13 of 13, ``slack`` 42 of 42, ``gatesim`` 24 of 24 and
``record`` 19 of 19 (power 151.32 mW, cell area 15,177 um2, wire length
791,140 um). Its reports read:

============ ============= ============ ============
Mode         Corner        Setup (ps)   Hold (ps)
============ ============= ============ ============
func         SS            +13.6        +21.0
func         TT            +163.6       +14.9
func         FF            +240.6       +5.5
shift        SS            +119.3       +21.0
shift        TT            +311.4       +14.9
shift        FF            +415.1       +5.5
============ ============= ============ ============

The worst functional setup endpoint at SS is the ``ENA`` of the write
combiner clock-gate copy ``u_spare_gate.u_icg_clone15``, from
``resolve[27]``; the worst shift setup endpoint is ``scan_en`` into
``u_ring_node.u_resp_gate.u_icg/SE``, at its 100 ps budget. The worst slew
is 306.8 ps against 320 ps, on ``u_rx_buffer.g_fifo[3].u_gate.u_icg/ENA``.
IR drop is 1.21% on VDD and 1.18% on VSS.

The project's own checks at c9c6f8d on the same database:

.. code-block:: text

   SCAN PASS: 8 of 8 chains, 5580 shift cycles at 10.0 ns
   reset-sim: PASS
   PASS   utilization    outline sized for 13040 um2 at 51.99%, 52% within 0.5 points; this scan netlist 51.84% (12988 um2, macros 5998 um2, core 36621 um2)
   FIGURE utilization    57.8% in this database (cells 15177 um2 without fillers and taps, macros 5998 um2)
   PASS   aspect-ratio   2.01:1 (die 277.776 x 138.240 um), 1.9 to 2.1
   PASS   vt-mix         SLVT 6.6%, at most 32% (LVT 32019, RVT 57161, SLVT 6350)
   PASS   clock-core_clk registers within 40 ps of their mean: slow 356.9 to 416.5 ps, mean 387.7 ps; fast 197.7 to 243.8 ps, mean 216.5 ps (19165 pins, extracted)
   PASS   clock-ring_clk registers within 40 ps of their mean: slow 152.4 to 166.7 ps, mean 160.5 ps; fast 84.9 to 87.6 ps, mean 86.4 ps (147 pins, extracted)
   PASS   pins           1857 pins on the plan's sides, in the order of icb_pins.csv

No register clock pin is beyond the plan's 40 ps skew budget in this
layout; in the layout of 4432a61 one pin, ``u_regs.inbound_cfg[365]``,
lay 0.9 ps beyond. ``make views-icb`` at c9c6f8d wrote the 13 hand-off
files for this database, each corner in an OpenROAD run of its own; their
timing reports give the figures of the table above at the slow and fast
corners.

Revision B was not laid out on this database: its global stage had
started on the ECO database of 79d3198 and was stopped when the mended ECO
replaced that database, and its detailed route (about 3 h) could not
have ended within this machine's reservation.
