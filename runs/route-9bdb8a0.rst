Runs 69082dd and 9bdb8a0: the fixed RTL on the new grid and tree, stopped in routing
====================================================================================

Both runs took the RTL with the M1 and M2 fixes (495b5e6) through the new
power grid (per-macro straps, denser M8, M9 to the core edges) and the new
clock tree (gates copied by sink cluster, SRAM and west-stage branch
buffers, west stage one level up), on 3 threads and routing on 8:

.. code-block:: sh

   make final FLOW_WORK=$PWD/build/r1 THREADS=3 ROUTE_THREADS=8

Neither reached the GDS, and neither was meant to be the last run. Run
69082dd was stopped 40% into the router's first iteration (7,707
violations) for three reasons found while it routed. Its grid was the first
version, which had left four V7.AUX.1 markers and no VDD strap on M9 at the
east edge. Its west-stage leaves, moved one level up onto the upper net,
took that net from 4 loads to 24 and clocked 62 registers of its other
branches up to 42.7 ps after the mean (estimate after the tree), over the
40 ps budget. And the router at 8 threads and an ECO trial beside it used
44 of the machine's 47 GB.

Run 9bdb8a0 had both fixes and met the skew budget after the tree. Its
router ended the first iteration at 33,818 violations after 32 minutes, as
run 27983b6 did (32,628). It was stopped at the start of the second
iteration when the bench found B3 and the RTL changed again (bcf223f), so
that the router's time went to the run of that RTL.

======================================== ============ ============
Figure                                   69082dd      9bdb8a0
======================================== ============ ============
scan netlist, cells                      80,625       80,625
gates copied / added copies              252 / 977    252 / 977
HB cells inserted, tree / global route   2,982 / 247  2,916 / 265
worst setup after global route, ps       +0.20        +0.03
registers beyond 40 ps of the mean       62           0
router, first iteration                  7,707 at 40% 33,818
======================================== ============ ============
