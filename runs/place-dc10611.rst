Placement of the landing RTL
============================

This run took the RTL at commit dc10611 from a clean checkout through
synthesis, floorplan, global placement, the CI checks, sign-off's early run,
detailed placement and the timing report, with ``make globalplace
check-constraints check-floorplan early place report-timing`` on six threads.
It took 30 min 24 s. The RTL differs from f9e1f47 by the outbound group's
trimmed flops, the link's rebuilt staging path, training and alignment rules,
and the ring node's reset; ``WINDOWS`` is 4.

========================== ============ ============
Figure                     f9e1f47      dc10611
========================== ============ ============
cells after synthesis      85,296       81,280
scan flops                 20,074       19,449
utilization                50.2%        50.2%
SLVT share                 7.3%         6.4%
setup WNS, slow (ps)       37.9         39.0
setup TNS, slow (ps)       0            0
hold WNS, fast (ps)        -11.9        -11.7
hold TNS, fast (ps)        -934.0       -652.5
========================== ============ ============

The timing report's summary::

  slow   setup WNS     39.0 ps  TNS        0.0 ps  hold WNS     12.2 ps  TNS      0.0 ps
  fast   setup WNS    278.2 ps  TNS        0.0 ps  hold WNS    -11.7 ps  TNS   -652.5 ps

The worst setup path is the same as at f9e1f47. ``evt_rx_ready`` is used
before any register, because a take must clear its vector in the cycle in
which it is offered, so the 20 worst endpoints all start at that pin::

  evt_rx_ready (in), external delay 450.0                489.0
  input652/Y (BUFx2)                            34.2     523.3
  _103653_/Y (AND2x2)                           44.8     568.0
  _118456_/Y (AND3x1)                           45.0     613.0
  place10593/Y (BUFx3), fanout 16               45.7     658.7
  ... AO21, NOR2, OR3, NAND2, OA211
  u_events.level[115]$_SDFFE_PN0P_/D                     901.9
  slack                                                   39.0

Every other ``core_clk`` path has more slack, and the worst ``ring_clk``
setup path (``ring_in_data[28]`` into the ring node) has 5,456.9 ps. Clocks are still ideal, so the hold misses
at the fast corner (scan and data paths between neighbouring flops) are left
to the repair after the clock tree, which has not been run on this RTL.

Floorplan and scan checks (``scripts/check_floorplan.tcl``) on the globally
placed database::

  PASS  utilization            50.2% (cells 13088 um2, macros 5998 um2)
  PASS  scan-flops             19449 scan flops, 4 reset synchronizer flops
  PASS  chains                 lengths 2757 2757 2757 2758 2757 2759 2758 146
  PASS  vt-mix                 LVT 26277, RVT 50079, SLVT 5202 (6.4%)

Sign-off's early run passed placement, exceptions, constrained and sdc (23 of
23 items) and ended ``SIGNOFF PARTIAL``, the best an early run gives. Global
placement took 9 min 35 s and synthesis 5 min 10 s. The picture is
``layout-dc10611.png``.

Not run: the clock tree, routing and everything after them.
