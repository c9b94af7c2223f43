Run c524523: revision A to GDS again, and the ECO with a setup margin
======================================================================

The build folder of run e03360e went with its machine, so revision A was
built again from the frozen RTL in an empty folder, with the flow scripts of
run e03360e (no flow stage changed since) and the same thread counts:

.. code-block:: sh

   make final FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12
   make eco FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12

The flow repeated run e03360e exactly. Detailed routing reported the same
counts after each iteration (35,602, 4,698, 3,150, 151, 8, 2, 2 and 0) and
ended with no violation. Synthesis to GDS took 2 h 55 min, 2 h 24 min of it
in detailed routing, which shared the machine with revision B's placement
and global routing trials on two threads (``runs/revb-route-trials.rst``).

The ECO stage
-------------

On run e03360e the ECO repaired setup to +3.0 ps on sign-off's extraction,
routed every signal wire again, and sign-off then read -5.6 ps, and two of
its 13 electrical items failed. The stage now repairs slew, capacitance and
fanout on the extracted wires first (``repair_design``), and setup to a
12 ps margin, above the 8.6 ps that the reroute cost:

.. code-block:: text

   eco: before   setup WNS -21.4 ps TNS -193.8 ps (slow), hold WNS 3.3 ps (fast)
   [INFO FLW-0996] ECO: 11 slew, capacitance and fanout violators before
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO FLW-0996] ECO: 0 slew, capacitance and fanout violators repaired
   eco: repaired setup WNS  12.3 ps TNS    0.0 ps (slow), hold WNS 5.0 ps (fast)
   [INFO FLW-0991] ECO: 9 cells added, 40 new, resized or moved, wires of 91 nets removed

The 11 violators were all slew at SS, at clock-gate pins: the enable pins
of the four copies of the write combiner's tag 3 gate and the gate that
drives them (346 ps against 320), and the test-enable pins of five more
gate copies (320 to 329 ps). These are the two electrical items that failed
on run e03360e's ECO database; the flow's repair before the clock tree had
left them just under the limit on estimated wires. The worst setup paths
before the repair were again the west pass-through inputs, each with two
hold cells, whose stage is clocked 55.6 ps before the mean arrival at SS
(331.6 against 387.2 ps):

.. code-block:: text

   387.2  clock network delay (propagated)
   550.0  input external delay
    15.8  pt_in[282] (in)
   145.1  hold15975/Y (HB4xp67_ASAP7_75t_R)
    47.7  input1142/Y (BUFx2_ASAP7_75t_L)
   149.2  hold15976/Y (HB4xp67_ASAP7_75t_R)
   331.6  clock network delay (propagated), u_passthrough.west_stage[282]
   -21.4  slack (VIOLATED)

Every signal wire was then removed and the block routed again from the
guides. The router counted 35,036, 4,480, 3,256, 199, 3, 3 and 0
violations after iterations 0 to 6, and the stage took 154 minutes in all,
with a peak of about 40 GB, on 12 threads:

.. code-block:: text

   eco: routed  setup WNS 12.3 ps TNS 0.0 ps (slow), hold WNS 5.0 ps TNS 0.0 ps (fast)
   [INFO FLW-0993] ECO took 154 minutes

That estimate keeps sign-off's parasitics for every net, so it does not see
the reroute; sign-off's own extraction of the ECO database decides.
