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
