Run 4f1cc07: the frozen RTL with the new tree, grid and hold margin
===================================================================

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
3          102           14
========== ============= ============

The router follows run 27983b6's course (32,628, 4,144, 2,908 and 260 after
its first four iterations) at about two thirds of its speed, on 8 threads in place of 12
and beside other work, and its fourth iteration left 102 against 260.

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
