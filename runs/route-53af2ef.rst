Frozen RTL through global routing
=================================

This run took the frozen RTL (53af2ef) from synthesis through detailed
routing, with ``make final FLOW_WORK=build/freeze THREADS=3
ROUTE_THREADS=12``. It met timing in the flow up to global routing, and its
detailed routing was stopped after the first of the router's iterations, which
took 62 minutes and left 35,675 violations. No GDS was written, so no full
``signoff`` run has been made on it.

==================================== ================ ======================
Stage                                Setup WNS, SS    Hold WNS, FF
==================================== ================ ======================
scan netlist (floorplan)             82,015 cells, 13,048 um2, 52.0%
detailed placement                   0 ps (repaired)  not repaired
clock tree and repair                +0.12 ps         +5.0 ps, 3,903 buffers
global route and repair              +0.72 ps         +5.0 ps, 493 buffers
==================================== ================ ======================

Global routing had no overflow, with 27% of the M2 to M7 resources used
(M2 40%, M7 2%). The placement density target was 0.62, the clock tree used
BUFx12 alone, and each SRAM clock pin had a BUFx4 of its own.

Detailed routing
----------------

The router's first iteration ended with::

  [INFO DRT-0199]   Number of violations = 35675.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Recheck             32   6179      0   4548      0   1363      0    215
  Short                0   2979    156    834     34    671     46    200
  eolKeepOut           0   8262      0   1310      0   1181      0    111
  [INFO DRT-0267] cpu time = 11:24:07, elapsed time = 01:02:18, memory = 31157.50 (MB)

and the second iteration reached 10% in 16 minutes, so the run would not have
ended within hours. Most violations are on M2 and M3, where the cell pins are
reached. A count of cell area in 5.4 um bins of the globally routed database
shows why: 43 bins are over 80% full and 6 over 90%, while 178 bins are under
10%. The picture (``layout-53af2ef.png``, cells by threshold voltage, macros
blue, pass-through fences red) shows dense round clusters of register cells.
Global placement packed cells to its target density of 0.62, and the clock
tree and hold buffers then added 12% to the cell area in the same places.

The SRAM clocks were also still late. The clock path of
``u_read_tags.u_context_high`` at the slow corner::

  clkbuf_6_63__f_core_clk_regs/Y (BUFx12)   fanout 12          394.19
  sram_clkbuf_4/Y (BUFx4)                   25.39 fF   85.77   479.96
  u_read_tags.u_context_high.u_macro/clk                        482.55

against 392 ps at a leaf of the same branch, so hold repair padded the SRAM
data pins.

Changes for the next run
------------------------

* The placement density target is 0.52 (``flow/place.mk``), which the free
  area of the core allows, to leave room for the tree and hold buffers.
* Each SRAM clock buffer is a BUFx12 (``flow/post_cts.tcl``), like the leaves.

Run 27983b6
-----------

The next run started from global placement on the same netlist and floorplan,
with both changes:

==================================== ================ ======================
Stage                                Setup WNS, SS    Hold WNS, FF
==================================== ================ ======================
clock tree and repair                -12.3 ps         +5.0 ps, 1,912 buffers
global route and repair              +0.09 ps         +5.0 ps, 598 buffers
==================================== ================ ======================

Hold buffers fell from 4,396 to 2,510. The three setup misses after the tree
were clock-gate enables in the write combiner, and repair with global-route
parasitics closed them. Global routing had no overflow with 27.7% of the
resources used (M2 42%) and 947,125 um of wire, 3% more than at 0.62. Bins of
5.4 um over 80% full fell from 43 to 8, and those over 70% from 233 to 38
(``layout-27983b6.png``). The two dense round clusters left in the lower half
are register arrays. The standard-cell area is 14,758 um2 (94,468 cells).

The register tree is still uneven: at the slow corner a register of the
write combiner is clocked at 351 ps and one of the AXI slave at 488 ps.

The router's first iteration took 55 minutes and left 32,628 violations,
against 35,675 at 0.62, so the lower density was not the main cause::

  [INFO DRT-0199]   Number of violations = 32628.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  Recheck             37      0   5564      0   3658      0    982      0    200
  Short                0      1   2988    140    729     29    685     51    137
  eolKeepOut           0      0   8220      0   1204      0    996      0     75

Most are end-of-line and short violations on M2, where the cell pins are
reached.

Detailed routing of run 27983b6
-------------------------------

The router was started again on the same globally routed database, with a
violation report after each iteration (``-drc_report_iter_step 1``, which
changes only the reports), on 12 threads. It converged, slowly at the end:

========= ========== ========== =========== =========================
Iteration Violations Elapsed    Peak memory Note
========= ========== ========== =========== =========================
0         32,628     64 min     35 GB       first routing, beside a logic check
1         4,144      74 min     39 GB
2         2,908      51 min     39 GB
3         260        39 min     39 GB
4         94         25 min     39 GB       one worker busy most of it
5         24         98 min     39 GB       one thread most of it
6         20         23 min     39 GB       one thread
7         stopped    at 60%     34 GB       20 violations; the machine stopped
========= ========== ========== =========== =========================

The machine stopped during iteration 7, before the router wrote its
database, so this routing left no result. The run to GDS below routed the
same database again with the router stopped after iteration 3.

The report after iteration 1 (4,144 violations, counted in 10 um bins) shows
them spread over the core with one hot spot: 669 in the four bins at x 110 to
130 um, y 60 to 80 um. After iteration 4, 86 of the 94 lie in the 20 um bin
at x 100 to 120 um, y 60 to 80 um. That bin holds 1,376 cells at 64% of its
area: the write combiner's address comparators (265 XNOR2x2, 120 AND4x1 and
55 AND5x1 over 302 scan flops), 32 of its clock gates with 88 BUFx12 of
their gated trees, and 174 HB4xp67 hold delay cells. The same 20 um bin, counted in the
databases of each stage:

=================== ===== =========== =================================
Database            Cells Cell area   Added there
=================== ===== =========== =================================
global placement    1,037 51%
detailed placement  1,045 52%
clock tree, repair  1,369 64%         32 ICGx1, 88 BUFx12, 174 HB4xp67
global route        1,376 64%
=================== ===== =========== =================================

So placement left the spot at the target density, and the clock tree step
made it: the write combiner's clock gates were moved in beside their
registers, with the BUFx12 trees below them, and hold repair put its delay
cells on the paths into them (why those paths miss hold has not been read
yet). Over the whole design, the 268 clock gates
drive 13,492 sinks through 2,934 buffers and inverters (the write combiner's 40 gates:
2,478 sinks, 457 buffers), from 3 to 54 buffers a gate: one buffer for 4.6 sinks, where
the tree builder clustered the 6,005 sinks of the main register net 20 to a
leaf buffer (its log). Padding the many-pinned cells (XNOR2, XOR2,
AND4, AND5, OR4, OR5; 9,125 cells) with one site at each side through
``set_placement_padding`` before global placement gave the same global
placement, bin for bin, so the placer does not read that padding. A clock-tree step with
the sink clusters raised from the builder's choice (20 on the main net, 10 on
gated nets) to 30 (``CTS_CLUSTER_SIZE=30``, not committed) left the spot as
it was (1,368 cells, the same 88 BUFx12 and 173 hold cells) and missed hold
by 16 ps at an SRAM data pin, so cluster size is not the cause.

Cell counts of the whole design, from its databases:

=================== ====== ============ ========== ==========
Database            Cells  Cell area    Tree cells HB cells
=================== ====== ============ ========== ==========
detailed placement  86,833 13,249 um2   0          0
clock tree, repair  99,230 14,869 um2   2,747      7,992
global route        99,836 14,914 um2   2,747      7,855
=================== ====== ============ ========== ==========

(cells include taps; tree cells are those named ``clkbuf*``). The HB delay
cells are 7.9% of the cells, about three times the 2,510 insertions that
the repair's messages count (RSZ-0032: 1,912 after the tree, 598 after
global routing), so an insertion is a chain of delay cells. Hold repair
after the tree started from -109.6 ps at the fast corner, at the data pins
of the write combiner's SRAMs (``u_write_combiner.u_data_high`` and
``u_data_low``), and ended with +4.1% of cell area; the SRAM input pins of
the tag contexts were the last to close.

The cause shows in the repaired paths into those pins at global routing
(``make report-timing``'s environment, estimated parasitics, fast corner for
hold and slow for setup):

==================================================== ========= ======== ============ ========== ===========
Endpoint                                             Launch    SRAM     Hold cells   Hold slack Setup slack
                                                     clock     clock    on the path
==================================================== ========= ======== ============ ========== ===========
``u_write_combiner.u_data_high.u_macro/wdata_in``    217.4 ps  305.2 ps 3 HB4xp67    +28.2 ps   +497.8 ps
``u_read_tags.u_context_low.u_macro/wd_in``          218.2 ps  292.3 ps 2 HB4xp67    +13.1 ps   +90.0 ps
==================================================== ========= ======== ============ ========== ===========

In both paths (the only two read) the SRAM's clock arrives 88 and 74 ps
after the register that feeds it: its own BUFx12 adds 48 to 60 ps into the
25 fF clock pin, below a leaf buffer's parent that arrives at 242 ps. With the SRAM view's 50 ps hold time and 8 ps
of uncertainty, each SRAM input then needs about 100 ps of delay cells. The
inputs have setup slack to spare, so each SRAM's clock is now taken from
three levels above the leaf (``flow/post_cts.tcl``).

Clock-tree step with the higher SRAM taps
-----------------------------------------

The tree step alone (``do-cts`` on 3 threads, from the detailed placement of
run 27983b6, build folder apart from the run's) with the SRAM clocks tapped
three levels above the leaf, against the same step of run 27983b6. Delay
cells are counted by where their chain ends:

============================== =========== ============
Figure                         27983b6     higher taps
============================== =========== ============
hold endpoints before repair   8,191       7,684
worst hold before repair       -109.6 ps   -124.4 ps
hold insertions (RSZ-0032)     1,912       1,894
HB cells                       7,992       7,651
  ending at a scan-in pin      5,428       5,485
  ending at an SRAM input      249         136
  ending elsewhere             2,315       2,030
worst setup after the step     -12.3 ps    -11.5 ps
cells in the hot 20 um bin     1,369       1,369
============================== =========== ============

The SRAM inputs now need few delay cells, but they were never the bulk: two
thirds of the HB cells sit on scan shift paths, where a scan-out drives the
next scan-in with no logic between, so any clock skew beyond the flop's
clock-to-output needs delay. The chains are stitched by location after
global placement, before the tree exists, and a scan-in missed hold by up to
124 ps before repair in this trial (a scan-in of the reorder unit), so the tree clocks
some neighbours in a chain over 100 ps apart. Three scan-in paths of the
hot spot, read at global routing (fast corner, estimated parasitics), run
between registers of different write-combiner tags, each behind its own
clock gate, and each holds one HB4xp67 (45 to 47 ps):

================================ ================================ ========= =========
Launch register                  Capture register                 Launch    Capture
                                                                  clock     clock
================================ ================================ ========= =========
``g_tag[4].address[13]``         ``g_tag[20].address[31]``        207.1 ps  260.7 ps
``g_tag[12].address[32]``        ``g_tag[19].address[32]``        206.9 ps  261.1 ps
``g_tag[21].address[9]``         ``g_tag[10].address[39]``        212.3 ps  261.9 ps
================================ ================================ ========= =========

Clock to QN is 32 ps and the scan-in hold time 5.5 to 5.7 ps, so the 50 to
54 ps between the two gated branches (their gates hang on different leaves
of the register tree, 157 and 187 ps) is what the delay cell covers. The hot spot
over the write combiner is unchanged, and all 174 of its HB cells end at
scan-in pins (counted in the tree step's database of run 27983b6).

Changes for the next run: order each chain by the built tree (a register
clocked late ahead of one clocked early, so that shift needs no delay
cells; shift at 100 MHz leaves setup to spare), and fewer buffers below the
clock gates, with gated and free branches arriving together.

Scan chains in clock order (trial)
----------------------------------

``flow/scan_reorder.tcl`` stitches each chain again once the tree is built,
ahead of hold repair: it keeps the chain's flops and, from each flop, takes
the next among the following 32 of the old order by distance, plus 1 um for
each ps by which the next clock arrives later, plus 5 um for a change of
leaf net (its header gives the rule and the weights, which were read off
the tree of run 27983b6). A trial ran the tree step and global routing from
the detailed placement of run 27983b6 (build folder apart from the run's, 2
threads, ``SCAN_REORDER=1 SRAM_TAP_LEVELS=3`` on the command line, commit
7548e80), against the run itself (SRAM taps one level up, chains by
location):

=================================== =========== ============
Figure                              27983b6     trial
=================================== =========== ============
hold endpoints before repair, tree  8,191       4,693
worst hold before repair, tree      -109.6 ps   -150.3 ps
HB cells after the tree step        7,992       4,600
  ending at a scan-in pin           5,428       2,303
  ending at an SRAM input           249         136
cell area after the tree step       14,869 um2  14,521 um2
worst setup after the tree step     -12.3 ps    -14.6 ps
worst hold after the tree step      +5.0 ps     -11.0 ps (one SRAM data pin)
setup after global route, repair    +0.09 ps    +0.92 ps
hold after global route, repair     +5.0 ps     +5.0 ps
cells after global route            99,836      96,384
HB cells after global route         7,855       4,486
wire after global route             947,125 um  955,733 um
global-route overflow               0           0
hot 20 um bin: cell area            65%         62%
hot 20 um bin: HB cells             174         82
=================================== =========== ============

Chain lengths grow by about 40% (chain 0: 4,342 to 6,022 um of Manhattan
distance), which the wire total absorbs. The worst hold before repair is a
scan-in behind one of the forced picks (a flop left 64 places behind is
taken next wherever the chain is). The hot spot keeps its 32 clock gates and
88 tree buffers, so it is only 3 points lower; the trial has not been
routed in detail.

Run 27983b6 to GDS
------------------

The globally routed database of run 27983b6 was routed in detail again, with
``flow/route.mk`` of a008fa0: the router stops after iteration 3, and the
antenna rounds after detailed routing are off (antenna repair runs after
global routing). Then fill, the final stage and the GDS, through the ORFS
targets ``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-final
do-gds`` on 12 threads, in the run's build folder. The router repeated the
earlier run's counts exactly, iteration for iteration:

========= ========== ========== ===========
Iteration Violations Elapsed    Peak memory
========= ========== ========== ===========
0         32,628     43 min     34 GB
1         4,144      68 min     38 GB
2         2,908      46 min     38 GB
3         260        36 min     38 GB
========= ========== ========== ===========

Detailed routing took 3 h 22 min in all (10 minutes of pin access first), the
final stage with extraction and the GDS 20 minutes. The 260 violations::

  Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0     13      0      8      0      1      0
  EOL                  6      1      0      5      0      2      0      0
  Metal Spacing       17     42      0     26      0      6      0      3
  Recheck              4      6      0      9      0      2      0      0
  Short               10     17      0      5      0      4      0      0
  eolKeepOut          36      7      0     18      0     12      0      0

171 of them lie in the 20 um bin at x 100 to 120 um, y 60 to 80 um, the hot
spot over the write combiner's comparators; the rest are spread, none more
than 24 to a bin. Wire: 775,482 um (router's total).
``layout-27983b6-gds.png`` shows the final database (cells by threshold
voltage, macros blue, pass-through fences red).

The project's own checks on this database and its netlist
(``make scan-sim reset-sim check-targets FLOW_WORK=build/freeze``):

* scan shift: all 8 chains pass, 5,620 shift cycles at 10 ns on
  ``6_final.v``;
* reset simulation: no control output unknown after either reset;
* targets: utilization 52.0% of the scan netlist (56.7% with this
  database's 14,758 um2 of cells), aspect ratio 2.01:1, SLVT 6.2% of cells
  (LVT 29,349, RVT 59,253, SLVT 5,866), 1,857 pins on the plan's sides in
  the pin order file's order. Clock insertion with extracted parasitics:
  ``core_clk`` 352.0 to 479.6 ps at the slow corner (skew 127.6 ps) and
  195.8 to 280.9 ps at the fast one (85.1 ps); ``ring_clk`` 151.5 to 165.3
  ps (13.9 ps) and 83.5 to 88.2 ps (4.7 ps). The plan sets no bar on these.
