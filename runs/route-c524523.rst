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
with a peak of 41.2 GB, on 12 threads:

.. code-block:: text

   eco: routed  setup WNS 12.3 ps TNS 0.0 ps (slow), hold WNS 5.0 ps TNS 0.0 ps (fast)
   [INFO FLW-0993] ECO took 154 minutes

That estimate keeps sign-off's parasitics for every net, so it does not see
the reroute; sign-off's own extraction of the ECO database decides.

Sign-off
--------

``signoff run signoff/icb.toml -D results=build/r5/eco/results --record``
on the ECO's results (-j 12, 20 minutes). Every check passed but two.
Electrical passed in every item, so its row in ``signoff/pending`` had
nothing left under it and failed for that reason alone. Slack failed in one
item, setup in the functional mode at SS:

.. code-block:: text

   fail setup/func/SS: -0.035619 ns (at least 0), u_write_combiner.line_open[7]$_SDFFE_PP0P_/QN
     to u_write_combiner.g_tag[3].u_gate.u_icg_clone1/ENA; 3 of 40988 endpoints miss, by 0.09639 ns in all

    0.9243 ^ _074356_/Y (NOR2x1_ASAP7_75t_R)
    1.0347 ^ wire21884/Y (HB1xp67_ASAP7_75t_L)      0.1104
    1.1678 ^ wire21883/Y (HB1xp67_ASAP7_75t_L)      0.1330
    1.1733 ^ u_write_combiner.g_tag[3].u_gate.u_icg_clone1/ENA
   -0.0357   slack (VIOLATED)

The three endpoints are the enables of the tag 3 clock gate's copies, the
pins that the ECO's slew repair mended. It buffered their net with two
HB1xp67 delay cells, which the flow's stages bar with ``set_dont_use``
(``DONT_USE_CELLS``) and the ECO script did not, because that list is
applied by each stage's script and not by the database. The repair's
estimate saw the new nets with no wire parasitics, since sign-off's
extraction predates them, and read +12.3 ps. The pass-through inputs, which
failed on run e03360e, now pass. ``flow/eco.tcl`` and ``flow/eco_revb.tcl``
now apply the flow's dont-use list; the ECO has not run again with it. The
new nets' missing parasitics are a weakness of the stage that stays: only
sign-off's extraction after the reroute shows them.

=============================== ==================== ====================
Sign-off item                   e03360e, ECO         c524523, ECO
=============================== ==================== ====================
setup, func, SS                 -5.6 ps              -35.6 ps (3 endpoints)
hold, worst                     +5.4 ps              +3.5 ps
electrical                      2 of 13 items failed pass
routing, LVS, DRC               pass                 pass
IR drop, VDD and VSS            pass                 1.07% and 1.18%
port-register skew, SS          pass                 31.2 ps (at most 50)
clock-pin slew, TT              pass                 28.6 ps (at most 60)
power on the workload           145.8 mW             145.8 mW
=============================== ==================== ====================

The own checks on the ECO database passed: ``make check-targets`` ("Targets
met", registers within 40 ps of their mean: 353.6 to 421.2 ps around 387.6
at SS and 197.4 to 241.1 ps around 216.7 at FF; SLVT 6.6%; 57.4% of the
core), ``make scan-sim`` (8 of 8 chains, 5,536 shift cycles) and
``make reset-sim``. ``make views-icb`` wrote the 13 hand-off files of this
database to ``build/views/icb``; their timing reports give the same setup
(-35.6 ps at SS) and hold (+3.5 ps at FF) in the functional mode, and
+13.9 and +6.4 ps of hold in shift mode at SS and FF.

With the electrical row taken out of ``signoff/pending``, a second full run
with ``--record`` ended ``SIGNOFF OPEN icb (not signed off): 27 passed;
open: slack``, with the same figures (``runs/signoff.csv``).

CI (``bash .ci/run``) on a clean clone of b3e20f7 with an empty HOME:
``ci: 5 passed, 0 failed``, in about 18 minutes with this sign-off run
beside it.
