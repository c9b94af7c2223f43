Run 4f1cc07: the frozen RTL to GDS with the new tree, grid and hold margin, and full sign-off
=============================================================================================

This run took the RTL frozen at bcf223f (the M1, M2 and B3 fixes) through
the flow of commit 4f1cc07: the clock gates copied by sink cluster, SRAM and
west-stage branch buffers, the power grid with per-macro straps, a hold
margin of 10 ps and detailed routing without an iteration cap. Global
routing ran on 8 threads:

.. code-block:: sh

   make globalroute FLOW_WORK=$PWD/build/r3 THREADS=3 ROUTE_THREADS=8
   make final FLOW_WORK=$PWD/build/r3 THREADS=3 ROUTE_THREADS=8

Through global routing
----------------------

Synthesis to the end of global routing took 22 minutes. The scan netlist has
80,519 cells and 12,851 um2 of standard cells, 51.47% of the frozen core with
the macros. The tree step copied 252 gates into 976 more and moved 19
west-stage leaves one level up. The registers' clock arrivals after global
routing (placement-route estimate) stay inside the 40 ps budget::

  PASS   clock-core_clk registers within 40 ps of their mean: slow 373.7 to 451.3 ps,
         mean 412.2 ps; fast 208.7 to 267.5 ps, mean 233.6 ps (19010 pins)

The 10 ps hold margin doubled the delay cells of the tree step, from 2,916 in
run 9bdb8a0 to 5,832, and took the cells after global routing to 57.4% of
the core. Global routing ended with no overflow and setup missed by 2.1 ps on 15
scan-enable endpoints of the ring node in the flow's constraints (which
leave ``scan_en`` free; sign-off's modes hold it).

Detailed routing
----------------

========== ============= ============
Iteration  Violations    Minutes
========== ============= ============
0          35,023        35 (after 6 of pin access)
1          4,761         62
2          3,202         34
3          102           19
4 to 60    1             10 in all
========== ============= ============

The router follows run 27983b6's course (32,628, 4,144, 2,908 and 260 after
its first four iterations) at about two thirds of its speed, on 8 threads in
place of 12 and beside other work, and its fourth iteration left 102 against
260. The fifth left one M4 metal-spacing violation, which the next 56
iterations did not clear, and the router ended after its 61st (2 h 38 min in
all, 35.8 GB at its peak). Fill and the final stage then wrote the GDS, 3 h 7
min after synthesis started.

Trials on the routing hot spot
------------------------------

Beside the router we ran global placement alone on this run's placement
input, three ways, and compared the write combiner's tag registers and the
cell density by 10 um bin with the run's own global placement, where the tag
array spans x 102 to 138 um and y 50 to 91 um and its bins hold 50 to 54% of
cells, as the rest of the core does:

* instance padding of 3 sites on the 1,344 tag registers: no change, since
  global placement reads only the global padding;
* a placement blockage of 45% maximum density over x 95 to 145 um, y 45 to
  97 um: the bins inside fell to 21 to 26%, but the whole array moved out of
  it to x 120 to 162 um, y 21 to 59 um, and took its wiring with it;
* routability mode on the global router's congestion
  (``-routability_use_grt``): global placement stopped with a floating-point
  exception (make's error 136) after reaching its least congestion of 1.017.

Global routing with the M2 and M3 layer adjustments raised to 0.5 and 0.4
(trial D, on the placement of run 8173b33) left the hot spot's guides where
they were (M2 71%, M3 74%). So the hot spot comes from the comparators' wiring
at an ordinary cell density, and neither the tree nor a plain density or
layer setting moves it. What is left to try is a placement that spreads the
array over more rows without moving it, such as a fence or region for the
tag registers and their comparators sized to a lower density.

Sign-off
--------

``signoff`` ran in full on the GDS (13 jobs, about 20 minutes), with the
pending list of run 8173b33, so it ended on that list's stale rows. The own
checks ran beside it::

  signoff run signoff/icb.toml -D results=$PWD/build/r3/results --out build/signoff/r3 -j 13
  make check-targets scan-sim reset-sim FLOW_WORK=$PWD/build/r3 ECO_RESULTS=$PWD/build/r3/results

====================================== ================ ================
Figure                                 8173b33          4f1cc07
====================================== ================ ================
router markers / shorts                180 / 33         1 / 0
LVS shorts                             20               0
DRC markers in the sampled windows     21               0
setup at SS, worst / endpoints         -18.4 ps / 30    -31.5 ps / 50
hold at FF, worst                      -6.2 ps          +2.6 ps
IR drop VDD / VSS                      5.9% / 7.8%      1.07% / 1.18%
clock-pin slew at TT over 60 ps        17 pins          0
port registers over 50 ps              23               0
pins over the slew limit               0                118
registers over the 40 ps skew budget   911              21 (up to 3.8 ps)
gatesim, bench, coverage, mutants      pass             pass
scan shift / reset simulation          pass / pass      pass / pass
====================================== ================ ================

Hold, IR drop, LVS, the DRC deck's windows, clock-pin slew and port-register
skew pass. What is left:

* one M4 spacing marker between the upper tag-context macro and a net at its
  edge, (261.0, 130.1) um;
* setup on 50 pass-through inputs, -31.5 ps at worst and 0.54 ns in all,
  each input with two HB4xp67 cells (0.15 ns each at SS) that hold repair put
  in against the 10 ps margin, as in run 8173b33 with one;
* slew on 118 pins, worst 0.432 ns against 0.32 ns, at the test-enable pins
  of the clock-gate copies, whose scan-enable nets the flow did not buffer;
* 21 registers over the skew budget at SS, by up to 3.8 ps (351.6 to 431.1
  ps around 387.3 ps).

With the pending list renewed for these four items, a second full run with
``--record`` (14 jobs, 18 minutes) ended::

  SIGNOFF OPEN icb (not signed off): 25 passed; open: routing, slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage did not run on this database.
