Power grid for the macros
=========================

Sign-off's IR check failed on run 8173b33 with 5.9% on ``VDD`` and 7.8% on
``VSS``, against 3%, worst at the upper tag-context macro in the top-right
corner::

  Net              : VSS
  Worstcase IR drop: 5.44e-02 V
  Percentage drop  : 7.77 %

The macros draw most of the block's power in sign-off's count (116 of 143 mW),
and the old grid gave them little metal. The upper tag-context macro
(6.2 mA) had one M6 strap and one M7 strap of each net over it, 1.3 to 1.4 ohm
per um each, and the M8 pair at the top edge ran ``VDD`` across the macro's
lower edge and ``VSS`` 2 um below it. ``VSS`` current so ran twice as far down
its M7 strap, which is why ``VSS`` was the worse rail. The lower-left corner
(3.0 to 3.1%), with the receive buffer and the completion queue, had the same
thin path through M6 and M7, and its nearest M9 strap 10 um in from the west
edge.

The new grid gives each macro its own M5 and M6 straps every 2.16 um and M7
every 4.32 um, straight up to an M8 mesh that alternates ``VSS`` and ``VDD``
every 3 um, in step with the tag-context macros' 6 um height. M9 pairs stand in
24 equal steps from the west core edge to the east one. Stacked macros have no
halo between them, since a halo there removed the upper tag-context macro's
lower M6 straps and left its ``VSS`` unconnected::

  [WARNING PSM-0039] Unconnected instance u_read_tags.u_context_low.u_macro/VSS at location (268.301um, 126.816um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

The plan's "Power grid" section derives the pitches.

How it was judged
-----------------

The floorplan was rebuilt with the new grid from the synthesis results of run
8173b33 (``make floorplan THREADS=3`` in a build folder of its own). Its
supply check passed with no warning from the grid builder, and its tap-cell
database was identical to that run's::

  [INFO FLW-0961] Supply pins connected and grids whole

For currents, the same grid was built on the final database of run 8173b33,
after its supply wires, supply pins and signal wires were removed. Its supply
shapes match the floorplan's, layer by layer. Sign-off's IR script of run
8173b33 then ran on it unchanged apart from the database and the feed points,
which are the new M9 pins, so the power of every instance is that run's. The
same script on the old grid repeated sign-off's 5.90% and 7.77% exactly. A
second pair of runs took the macros at the specification's figures alone
(3 mW and 1.5 mW) in place of sign-off's count.

====================================== ======== ======== ======== ========
Grid                                   ``VDD``  ``VSS``  ``VDD``  ``VSS``
                                       (116 mW) (116 mW) (33 mW)  (33 mW)
====================================== ======== ======== ======== ========
run 8173b33                            5.90%    7.77%    1.98%    2.59%
macro grids, macro M7 0.544 um         1.48%    1.16%
macro grids, macro M7 0.288 um         1.19%    1.20%    1.19%    0.86%
(commit 14f2dfb)
commit b6f2674                         1.20%    1.18%    1.18%    0.88%
====================================== ======== ======== ======== ========

The columns marked 116 mW count the macros as sign-off does, and those marked
33 mW at the specification's figures. The macro grid's M7 straps were first
as wide as the core's. The narrower ones take less than half as many M7
tracks over the macros and read no worse. Two other variants were left
behind. With M7 every 8.64 um the grid builder could not reach the ``VSS``
rails of a reorder macro (``PDN-0179``), and with M6 every 4.32 um ``VDD``
read 2.48%.

Sign-off's DRC on a GDS streamed from the grid of commit 14f2dfb, with the
cells but no signal wires, found one new rule::

  fail rule/V7.AUX.1: 4 of 'V7 must be inside M7 and M8' at (158.76, 100.38) in icb, ...

The core's M7 straps under the upper band stopped at the 2 um macro halo, 30 nm
inside a ``VSS`` M8 strap, and the grid builder put a via in that sliver at
three places. A 2.16 um halo ends them clear of the strap. The same commit had
also lost its extra M9 pair at the east edge, which the grid builder dropped
beside the regular pattern's last ``VSS`` strap, so the east edge had no
``VDD`` strap within 10 um. Commit b6f2674 fixes both. It has no via on M5
to M9 narrower than 0.1 um, and on its GDS sign-off's DRC judged every rule
clean in the same windows and in those of ``--seed 2`` and ``--seed 3``::

  PASS  drc          3 of 3 items passed, 393 s
          note: the deck ran on 79 of the die's 392 windows; --seed draws others

The run on the default windows failed only because the pending row for the
router's markers had nothing under it, since this database has no signal
wires.

The worst ``VDD`` point is now the clock buffer ``sram_clkbuf_29`` at
(237.5, 134.2) um, in the channel between the write combiner's data and valid
macros, which has no M7 strap. The worst ``VSS`` point is the lower valid
macro at (247.9, 110.3) um.

Sign-off's grid and macros checks passed on the database with the grid of
commit b6f2674::

  PASS  grid         7 of 7 items passed, 53 s
  PASS  macros       19 of 19 items passed, 115 s

To see what the grid costs the router, the clock-tree database of run
8173b33 was routed globally (pin access, then ``global_route`` with the flow's
arguments, 3 threads) once with its own grid and once with the grid of commit
b6f2674 in its place:

================================ ============ ============
Figure                           old grid     new grid
================================ ============ ============
M6 resources                     606,276      602,844
M7 resources                     666,838      655,946
M2 / M3 / M4 usage               39.7 / 37.8  40.2 / 38.5
                                 / 34.1%      / 34.7%
overflow                         0            0
wire length, um                  953,280      960,429
pins without access point        0            0
================================ ============ ============

The grid takes 0.6% of the M6 and 1.6% of the M7 resources, and global
routing still ends with no overflow. We have not traced the small rise on M2
to M4 and in wire length, which lies outside the macros' grid layers.

What was not run
----------------

The figures are estimates, on the cells and power of run 8173b33. The block
has not been placed, detail-routed or timed on the new grid, so its cost in
routing is known only from global routing, and sign-off's ir check has not
judged it.
Sign-off's DRC runs the deck on a sample of the die's windows (79 of 392), so
the grid's DRC is checked in the windows of the seeds named above only.
