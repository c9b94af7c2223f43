Revision B: leaf buffers for the new clock gates, and useful skew
==================================================================

Fifth to seventh trials of revision B's clock structure in
``flow/eco_revb.tcl`` after the four of the cell-count record (second
attempt at the event block's clocks). Each ran ``make revb-global
FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12`` on revision A's signed-off
database of run 0ac56fc. Clock arrivals were read by a scratch OpenSTA
script (not part of the repository) at the slow corner on the func mode's
constraints with propagated clocks, over all 19,725 register clock pins
(SRAMs left out), against the 40 ps skew budget around the mean: once on
placement parasitics of the stage's database, and for the last two also on
a fresh global route of it (the estimate that the repair itself uses).

Fifth trial: a buffer under each new gate
-----------------------------------------

Each new gate and copy drives its flops through a leaf buffer of the
tree's master (BUFx12_ASAP7_75t_L), as the tree stage left revision A's
gated branches, and hangs on a leaf of revision A's tree as before.
Placement estimate: 385.7 to 483.2 ps around 416.7, 25 pins beyond 40 ps,
worst clock slew 36.6 ps; the third trial had 155 beyond and 93.6 ps. All
25 were late flops of the event block, under gates that had joined
deeper leaves (a gate-driving leaf 95 ps later than the usual depth) or
one tree net (``clknet_5_11_0_core_clk``) that had taken fourteen new
gates (90 ps of slew at its loads). Stopped before global routing.

Sixth trial: leaf buffers of their own
--------------------------------------

The copies hang, at most 12 within 40 um, on 32 new leaf buffers, each
one level below the tree net that drives a nearby gate-driving leaf of the
usual depth, at most four new leaves on a tree net:

.. code-block:: text

   [INFO FLW-0944] Clocks: 971 new flops, 79 new clock gates, 171 copies of them, a buffer under each and 32 leaf buffers over them
   eco_revb: repaired setup WNS     2.4 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   Total          4870809       1535504           31.52%             0 /  0 /  0
   eco_revb: global_repaired setup WNS     8.3 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)

Placement estimate: 385.7 to 449.2 ps around 417.1, none beyond 40 ps,
worst clock slew 36.6 ps. On a fresh global route: 395.4 to 480.8 ps
around 430.4, 56 beyond (all late, on revision A's gated branches of
``u_inbound.u_w_slice`` and ``u_axi_slave.ar_*`` under
``clknet_leaf_114_core_clk``); revision A's own database read 396.0 to
463.3 around 429.0, none beyond, on the same script.

Setup on the global routes ended at +8.3 ps, short of the 30 ps margin
(RSZ-0062): the repair was held by evt_rx_ready to
``u_events.written_raise[5]`` (+16.9 ps on the fresh route), a new flop
on a leaf clocked before the input delay's reference, and the hold repair
after it took setup from +15.0 to +8.3 ps.

Seventh trial: useful skew for new flops short of setup
-------------------------------------------------------

After the repair on the placement, a new flop outside the new gates with
less than 40 ps of setup slack moves to the latest leaf within 25 um
(below 32 loads), at most 25 ps after the mean and at most its hold slack
later; on the global routes setup is repaired once more after the hold
repair, as on the placement. The script of the commit that adds this record:

.. code-block:: text

   [INFO FLW-0955] Useful skew: 9 new flops moved to later leaves
   eco_revb: skewed   setup WNS     2.4 ps TNS       0.0 ps (slow), hold WNS    -5.1 ps TNS      -7.1 ps (fast)
   Total          4870809       1536858           31.55%             0 /  0 /  0
   eco_revb: global   setup WNS   -45.2 ps TNS   -2375.2 ps (slow), hold WNS    -8.3 ps TNS     -68.8 ps (fast)
   eco_revb: global_repaired setup WNS    28.3 ps TNS       0.0 ps (slow), hold WNS    10.0 ps TNS       0.0 ps (fast)
   [INFO FLW-0947] ECO to global routing took 21 minutes

Placement estimate: 385.7 to 449.2 ps around 417.2, none beyond 40 ps,
worst clock slew 37.7 ps, no data slew violator. Fresh global route: 396.3
to 473.6 ps around 432.4, 20 beyond, all late flops of
``u_inbound.u_w_slice`` under ``clkbuf_1_*__f_u_inbound.u_w_slice.main_gclk_clone5``
(revision A's branch, 1.2 ps over the budget at worst). That database went
on to detailed routing (``make revb-layout``); its sign-off is in the run
table.

What was not run
----------------

The clock slew limit is checked at TT by sign-off only; these trials read
the slow corner. The 20 late pins of the seventh trial were not traced to a
cause: no new gate or leaf hangs on their tree net.


The skew miss of 00e972f traced, and two trials (f42e2ce)
---------------------------------------------------------

On the signed-off database (``revb-vt`` of 5d0d52b), extracted as
``make check-targets-revb`` extracts it, the 31 register clock pins beyond
the 40 ps budget at SS are all flops of ``u_inbound.u_w_slice.out_data``
under revision A's gated branch of ``u_main_gate`` copies 5 and 7 (leaf
buffers ``clkbuf_1_*__f_u_inbound.u_w_slice.main_gclk_clone5`` and
``clone7``, 434.8 to 438.2 ps against a mean of 394.3 ps). Those gates hang
on ``clknet_leaf_114_core_clk``, whose buffer is driven by
``clknet_5_26_0_core_clk``. Revision B's clock step hung four of its
32 new leaf buffers on that net (``u_events.g_vector[24,29,39,41]`` gate
copies), at x = 79 to 100 um, while the net's driver and its revision A
loads lie at x = 136 to 185 um: the rule chose the tree net above the
gate-driving leaf nearest to each new leaf, and that leaf
(``clkbuf_leaf_114_core_clk`` at x = 136 um) was the nearest, 40 to 57 um
away. The net grew by about 190 um of wire. Extracted at SS, the slew at
``clkbuf_leaf_114_core_clk``'s input rose from 54.2 ps in revision A to
113.8 ps, its output from 306.1 to 342.4 ps, and the flops under it came
36 ps later than in revision A. The placement estimate put the clock wires
on M5's resistance (19 ohm/um), so it showed none of this; the fresh global
route, with its own layers, showed 20 of the pins late.

Two changes to the rule were tried, each with ``make revb-global`` on
revision A's database of 0ac56fc (new work folder, 12 threads):

* The tree net that the new leaf adds the least wire to, measured to the
  net's driver and all its loads, at most four new leaves a net: the first
  far leaf on a net drew the next ones to it (their distance was measured
  to the new leaves too), and four leaves again hung on
  ``clknet_5_26_0_core_clk``, the farthest 61.3 um from the net's nearest
  pin (``FLW-0944``). Not routed.
* The same, measured to revision A's pins only, with at most 40 um of new
  wire a net, and a leaf whose copies lie more than 15 um from the net
  placed 15 um from it towards them, so that the long wire is the leaf's
  own net: 14 leaves placed so, none over the 40 um. The long leaf nets
  clocked their copies' flops late (``u_events.count[232]`` at 459.7 ps
  on the global routes): before repair setup -45.5 ps and hold -52.5 ps
  (-45.2 and -8.3 ps in 00e972f), and after it setup -28.5 ps and hold
  -90.8 ps, which the repair could not mend (RSZ-0064). On a fresh global
  route of that database (six threads): 396.7 to 514.1 ps around 431.1 ps,
  130 pins beyond the budget (20 in 00e972f), and the slew at
  ``clkbuf_leaf_114_core_clk``'s input still 83.6 ps, with two new leaves
  on ``clknet_5_26_0_core_clk``. Taken out.

* The tree net with a pin of revision A nearest to the new leaf, the leaf
  at its copies' centroid as before, and at most six new leaves a net
  instead of four (the event unit's corner of the die, x = 30 to 105 um,
  has few tree nets of the usual depth, and four a net left 14 leaves
  without a net within 40 um). The farthest leaf lies 42.7 um from its
  net's nearest pin; one new leaf hangs on ``clknet_5_26_0_core_clk``
  (four in 00e972f), and five nets take six. Global routes: before repair
  setup -50.3 ps and hold -8.1 ps, after it +24.6 and +10.0 ps (+28.3 and
  +10.0 in 00e972f); 20 minutes. Fresh global route of that database (six
  threads): 396.6 to 464.3 ps around 431.2 ps, none beyond the budget (20
  in 00e972f), slew at ``clkbuf_leaf_114_core_clk``'s input 66.9 ps.
  Kept: ``flow/eco_revb.tcl`` of the commit that adds this paragraph is
  this rule.

What is not known yet: the arrivals on the extraction of the routed
database, which is where 00e972f missed (the fresh global route had shown
20 pins there, the extraction 31). That needs revision B's detailed route
(about 2 h 50 min), which was not run; the miss stays listed in
``signoff/pending`` until a routed database passes ``make
check-targets-revb``.
