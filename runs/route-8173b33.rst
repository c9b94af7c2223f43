Run 8173b33: scan order, SRAM taps, fanout limit and an M8 pair at the top
==========================================================================

This run took the frozen RTL to GDS with the first changes that the full
sign-off run of 27983b6 called for (``signoff-27983b6.rst``), and ran
``signoff`` on it in full:

* scan chains restitched in clock order after the tree
  (``SCAN_REORDER = 1``) and each SRAM's clock buffer tapped three levels
  above the leaf (``SRAM_TAP_LEVELS = 3``);
* a fanout limit of 32 in the flow's constraints (``flow/sdc/icb_flow.sdc``);
* one more M8 pair near the core's top edge (``flow/pdn.tcl``).

.. code-block:: sh

   make final FLOW_WORK=$PWD/build/next THREADS=3 ROUTE_THREADS=12
   make signoff-run scan-sim reset-sim check-targets FLOW_WORK=$PWD/build/next

It took 1 h 11 min from an empty build folder to the GDS, 50 minutes of it in
detailed routing. The first sign-off run, with the pending list of 27983b6,
failed on that list (the slew row had nothing left under it) and on the
recorded figures. With the list renewed for this run and ``--record``, the
second ended::

  SIGNOFF OPEN icb (not signed off): 22 passed; open: routing, ir, drc, lvs,
  slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

Before and after
----------------

====================================== ================ ================
Figure                                 27983b6          8173b33
====================================== ================ ================
cells (without fill and taps)          94,468           91,020
cell area, um2                         14,758           14,354
HB delay cells                         7,855            3,905
HB cells in the hot spot (20 x 20 um)  174              84
hot spot's cell area share             64.4%            62.5%
nets over 32 loads                     743              0
setup / hold after global routing      +0.09 / +5.0 ps  +0.28 / +5.0 ps
router, after its four iterations      260              268
sign-off router markers, shorts        177, 33          180, 33
LVS shorts                             10               20
DRC markers (sampled windows)          8                21
setup at SS                            -40.2 ps (63)    -18.4 ps (30)
hold at FF                             -1.5 ps (6)      -6.2 ps (18)
pins over the slew limit at SS         88               0
clock-pin slew at TT                   101.2 ps (31)    69.2 ps (17)
port-register skew at SS               48.5 ps          54.9 ps
IR drop, VDD / VSS                     13.7% / 16.1%    5.9% / 7.8%
power on the workload                  143.3 mW         143.1 mW
====================================== ================ ================

Counts of failing endpoints or pins are in parentheses. The own checks passed
again: ``SCAN PASS`` on all eight chains, ``RESET SIM PASS``, and the targets
(utilization 52.01% of the scan netlist and 55.6% in this database, SLVT 6.4%,
pins in order; ``core_clk`` insertion 341.4 to 469.5 ps at the slow corner).

What changed and what did not
-----------------------------

The fanout limit cleared the slew check: no net drives more than 32 loads,
and no pin is over 0.32 ns at any corner. The M8 pair more than halved the
drop, which now peaks at 5.9% on ``VDD`` at the same tag-context SRAM::

  x         0   20   40   60   80  100  120  140  160  180  200  220  240  260
  y 120   0.1  0.2  0.2  0.3  0.7  1.7  2.4  2.4  1.4  0.7  1.9  4.1  4.1  5.9
  y 100   0.4  0.3  0.3  0.5  0.8  1.4  3.2  3.2  1.5  0.9  1.7  3.4  3.8  2.2
  y  80   0.6  0.5  0.5  0.5  0.5  0.8  1.0  1.0  0.8  0.6  0.9  1.2  1.2  1.0
  y  20   2.9  2.9  2.4  1.7  1.1  0.6  0.5  0.6  0.6  1.0  1.4  1.6  1.6  1.5
  y   0   3.0  3.1  3.1  2.6  1.0  0.6  0.6  0.5  0.7  0.9  1.4    -  1.5    -

(worst drop in percent by 20 um bin; the rows at y 40 and 60, left out, reach
at most 1.8%). The
bins over 3% are those of the SRAMs, which sign-off counts at 4.3 to 7.0 mW
each, the placeholder Liberty's power plus the specification's figure, so
the remaining miss is mostly the macro power that the analysis assumes.

The scan order halved the HB cells and the setup misses, which are still the
pass-through inputs that carry two HB4 cells. The hot spot did not go away:
the router ended with about as many violations, 141 of sign-off's 180 markers
lie at x 100 to 140 um, y 60 to 80 um, and 112 of the router's 268 involve the
write combiner's tag clock nets. So the cause there is the 32 tag clock gates
and their BUFx12 trees over the comparators, not the hold cells. Hold got
worse (18 endpoints, worst -6.2 ps), 12 of them in the same hot spot, where
the routed wires detour, and the tag-context read registers in the top-right
corner now clock 55 ps after the mean, 5 ps over the port-register limit.

Pass-through taps (trial through global routing)
------------------------------------------------

On this run's placement, ``make globalroute PT_TAP_LEVELS=2`` (commit
983d139) moved the input of the 19 leaf buffers that clock the west stage
two levels up the tree. HB cells on the 288 west-stage inputs fell from 365
to 296, and inputs with two of them from 77 to 8; setup +0.24 ps and hold
+5.0 ps after global routing, 3,954 HB cells in all. It has not been routed
in detail.

Changes for the next run
------------------------

* Fewer, larger tag clock trees in the write combiner's comparator area,
  or a lower placement density there, since the tag clock nets are in most
  of what the router leaves.
* ``PT_TAP_LEVELS = 2`` or more for the pass-through inputs.
* A hold margin above 5 ps, or an ECO stage on the routed database for the
  last hold misses and the router's leftovers.
* The tag-context read registers clocked nearer the mean.
