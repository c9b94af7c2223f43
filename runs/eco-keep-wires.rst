Revision A's ECO with the unchanged wires kept
==============================================

Revision A's ECO stage (``flow/eco.tcl``) used to remove every signal wire
and route the block again, because the router, reading the kept wires back,
left 2,448 M1 and 3,712 M2 spacing markers that no iteration cleared
(runs/eco-wires-f42e2ce.rst). On run c524523's unchanged routed database the
markers lay almost all between clock nets and the supply rails.

Cause
-----

The clock tree builder gives the tree's root nets a non-default rule
(``CTS_NDR_0``, double spacing). Read back from a routed database, the
router checks such a net's stored pin shapes against that rule and marks
them against the rails, the cells and the net itself, where it had allowed
them when it routed the net.

Shown on the flow's small example block, ``gcd`` of the flow's asap7
platform, built with the flow's defaults on 3 threads and routed to no
violation by the flow; the scripts are ``runs/eco-keep-wires/readback.tcl``
and ``mini_eco.tcl``, each run on 2 threads. Two nets carry the rule, ``clk`` and ``clknet_0_clk``.

* Unchanged routed database (``5_2_route.odb``), ``detailed_route
  -droute_end_iter 1``: 4 M1 metal spacing markers after each of the two
  iterations, all on ``clknet_0_clk`` at the clock pins of the buffers
  that it drives (for example ``inst:clkbuf_2_1__f_clk net:clknet_0_clk``).
* The same with the rule taken off the two nets (``setNonDefaultRule
  NULL``) before routing: no marker in either iteration.
* An ECO on the final database (8 cells resized from x1 to x2, detailed
  placement, the wires of the 16 nets on their pins removed, incremental
  global route, ``detailed_route`` to convergence): with the rule kept,
  12, 4, 4 and 0 violations over four iterations; with the rule taken off
  the kept nets for the routing and put back after it, 8 and 0 over two.

Change
------

``flow/eco.tcl`` now keeps the wires of every net whose pins did not
change or move, takes the non-default rule off the nets whose wires are
kept for the detailed routing only, puts it back afterwards, and logs the
number of nets kept and routed again (``FLW-0990``). The nets that are
routed again keep the rule.

Revision B's layout still removes every wire. Its patch touches about
24,000 nets, and with the other wires kept the global router had not ended
its incremental mode after 45 minutes on run 4f1cc07's database. That
reason lies in the global router, not in the detailed router's reading of
the rule above.

One more trial kept the wires through revision B's global stage, on the
ECO database of the release run at 79b35c6 (a variant of
``flow/eco_revb.tcl`` in a scratch copy, 4 threads, not committed): the
patch, placement and repair on placement ran as in the release run, the
global router then ran from scratch, and the wires of every net whose pins
had changed or whose cells were new, resized or moved were to be removed
at the end of the stage, before detailed routing. The global router took
the kept wires as obstructions (M2's resources fell from 1,088,371 to
612,333, and M3's from 1,488,549 to 834,995, against the release run's
stage, where every wire is removed first) and routed only the 17,212 nets
without wires (176,609 um, against 1,074,326 um for all nets). The repair
on those routes then stopped with ``RSZ-0074`` on ``net11160`` (driver
``place11164/Y``): its route reached 1 of its 18 pins. The net has 19
pins in revision A's database, so the patch had changed them while the old
wire stood; that the global router took the old wire for the net's route
is read from the message and was not traced further. The stage failed there, after 28
minutes; nothing was routed in detail.

A second trial (12 threads) removed the wires of every net whose pins had
changed or whose cells were new, resized or moved right after the patch,
before the global route, and was to do the same again after the repair:
3,495 nets lost their wires there and 81,613 kept theirs. The global router
routed 20,707 nets (234,869 um), and the estimate on its routes read setup
-38.7 ps and hold -15.8 ps. The repair then stopped with the same
``RSZ-0074`` on ``net11160``, a net whose pins and cells the patch had not
changed, so its wire was kept: the route that the global router made of
that wire reached 1 of its 18 pins. Revision B's repair runs on the global
router's routes (``estimate_parasitics -global_routing``), and with the
detailed wires kept those routes are not whole for every net. With run
4f1cc07's incremental mode and these two trials, keeping revision B's
wires has failed three ways; revision B keeps its full reroute, about 3 h
30 min of detailed routing on the release run's machine.

On the block, in the release run at 79b35c6 (``runs/release-79b35c6.rst``),
the ECO kept the wires of 94,680 nets, took the rule off 2,502 of them,
routed the 85 changed nets and converged to no violation in three
iterations (386, 1 and 0 markers; 15 min 20 s, peak 38.7 GB, 12 threads),
where the full reroute of run 0ac56fc had taken eight iterations and 2 h
41 min. The stage took 31 min 8 s.
