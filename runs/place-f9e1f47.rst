Placement at 1.0 ns with scan and fences
========================================

The RTL at commit f9e1f47 (``WINDOWS = 4``, 85,296 cells after synthesis,
20,074 scan flops, 272 clock gates) went through floorplan, global placement
and detailed placement with both corners, 5% derates, 30 ps of setup
uncertainty and ideal clocks. The pass-through stages are placed by script
and fenced after global placement (see *Global placement with the
pass-through fences*). After detailed placement a setup repair runs
(``flow/detail_place.tcl``), and it found nothing to do::

  [INFO RSZ-0098] No setup violations found

Since 7fe8508 the transmitter's staging and CRC path was rebuilt, and the
worst path moved to the event unit.

===================== ============ ============ ============
Figure                7fe8508      f9e1f47 slow f9e1f47 fast
===================== ============ ============ ============
setup WNS (ps)        -465.8       37.9         259.5
setup TNS (ps)        -28,030      0            0
hold WNS (ps)         -11.5 (fast) 12.4         -11.9
hold TNS (ps)         -805.5       0            -934.0
cells (placed)        86,300       85,501
cell area (um2)       13,964       13,620
===================== ============ ============ ============

The worst path at the slow corner runs from a port through eight cells into
the inbound vector levels::

  evt_rx_ready (in), external delay 450.0               486.3
  input652/Y (BUFx2)                           33.3     519.7
  _109396_/Y (AND2x2)                          46.6     566.3
  _109397_/Y (AND3x1)                          48.4     614.7
  place11890/Y (BUFx3), fanout 16              45.2     659.9
  ... AO21, NOR2, OR3, NAND2, OA211
  u_events.level[101]$_SDFFE_PN0P_/D                    902.8
  slack                                                  37.9

``evt_rx_ready`` is used before its port register, so the 25 worst
endpoints all start at that pin. The plan registers every port next to its
pin, and the events owner can take the 38 ps back by registering it.

The hold misses at the fast corner (worst -11.9 ps) are the repair's job
after the clock tree. Global placement took 11 min 51 s of a 13 min 13 s
stage on six threads, detailed placement with the repair 2 min 3 s. Global
placement's congestion estimate left 0.80% of the routing tiles over
capacity. ``scripts/check_floorplan.tcl`` passed on the globally placed
database, with 7.3% of the cells in SLVT.

Sign-off's early run on the globally placed database passed lock, placement,
exceptions and constrained, and failed sdc only because the limits give no
port budget for the scan ports and none for any port in shift mode. With
those entries added to a trial copy of the configuration (the scan ports at
0.45 ns, the functional ports in shift at their functional figures) it ended
``SIGNOFF PARTIAL`` with sdc passing, 23 of 23 items.

A first clock tree ran to check the hooks. The tree took 59 s, the
constraints were read again with the tree built, and the repair that follows
found 14,460 hold endpoints at the fast corner, worst -60.4 ps, most of them
scan paths from QN to the next SI. We stopped it after 15 minutes with the
hold TNS down from -42.2 to -32.5 ns and 5.2% more area, so nothing after
placement is recorded here.

The whole of ``make ci-flow`` took about 30 minutes on six threads
(synthesis 6, floorplan 3, global placement 14, the checks 3 and the early
run 4), against an aim of 20.
