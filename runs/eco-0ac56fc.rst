Run 0ac56fc: the ECO with the flow's dont-use list, and sign-off of revision A
==============================================================================

On run c524523 the ECO's slew repair buffered the enables of the write
combiner's tag 3 clock-gate copies with two HB1xp67 delay cells, which the
flow's stages bar and the ECO script did not, and sign-off read -35.6 ps of
setup there (``runs/route-c524523.rst``). Since b3e20f7 both ECO scripts
apply the flow's ``DONT_USE_CELLS`` right after reading the database. Only
the ECO stage ran again, on the routed database of run c524523 in the same
build folder; every stage before it reported its inputs unchanged:

.. code-block:: sh

   make eco FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12

The ECO stage
-------------

.. code-block:: text

   eco: before  setup WNS   -21.4 ps TNS    -193.8 ps (slow), hold WNS     3.3 ps TNS       0.0 ps (fast)
   [INFO FLW-0996] ECO: 11 slew, capacitance and fanout violators before
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO FLW-0996] ECO: 0 slew, capacitance and fanout violators repaired
   [INFO RSZ-0051] Resized 31 instances: 3 up, 0 up match, 0 down, 28 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: repaired setup WNS    12.9 ps TNS       0.0 ps (slow), hold WNS     5.0 ps TNS       0.0 ps (fast)
   [INFO FLW-0991] ECO: 9 cells added, 39 new, resized or moved, wires of 85 nets removed

The nine new cells, read from the two netlists: the slew repair's
``wire21883`` and ``wire21884`` (BUFx2, SLVT), ``wire21885`` (BUFx3) and
``load_slew21886`` (BUFx3), and five HB4xp67 hold cells (the HB cells are
allowed for hold, as in the tree stage). No HB1xp67 cell was used. The
router then routed every signal wire again and counted 34,912, 4,572,
3,353, 167, 4, 1, 1 and 0 violations after iterations 0 to 7; routing took
2 h 41 min with a peak of 41.5 GB on 12 threads, and the stage 167 minutes
(revision B's global-route trial ran beside it on two threads).

Sign-off
--------

``signoff run signoff/icb.toml -D results=build/r5/eco/results --out
build/signoff/r6 -j 6 --record`` (46 minutes, beside revision B's ECO)
passed every check but ``slack``, and ``slack`` failed in one item only:
the pending row ``icb:slack:setup/func/SS`` had nothing left under it.

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 352 s
           fail pending/setup/func/SS: nothing fails under the pending row icb:slack:setup/func/SS: remove the row

The worst setup path at SS is now one of the tag 25 clock-gate copies'
enables, from the same ``line_open[7]`` register, with no delay cell:

.. code-block:: text

    0.3922 ^ u_write_combiner.line_open[7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5237 ^ u_write_combiner.line_open[7]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    1.1140 ^ _074350_/Y (INVx1_ASAP7_75t_R)
    1.1247 ^ u_write_combiner.g_tag[25].u_gate.u_icg_clone1/ENA (ICGx1_ASAP7_75t_R)
    1.2589 ^ u_write_combiner.g_tag[25].u_gate.u_icg_clone1/CLK (ICGx1_ASAP7_75t_R)
    0.0071   slack (MET)

The ECO's estimate (+12.9 ps) was 5.8 ps above sign-off's +7.1 ps, inside
the 12 ps margin. The row was taken out of ``signoff/pending``, and a second
full run recorded the verdict:

``signoff run signoff/icb.toml -D results=build/r5/eco/results --out
build/signoff/r6pass -j 12 --record`` (40 minutes, beside revision B's
ECO):

.. code-block:: text

   SIGNOFF PASS icb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures are in ``runs/signoff.csv``. Its ``drc`` item ran the
deck on 79 of the die's 392 windows, as sign-off draws them, and judged
none of the 50,735 markers in the 16 rules that its note lists as broken
by stock blocks as well.

=============================== ==================== ====================
Sign-off item                   c524523, ECO         0ac56fc, ECO
=============================== ==================== ====================
setup, func, SS                 -35.6 ps (3 endpoints) +7.1 ps
setup, func, TT and FF          pass                 +160.6 and +239.9 ps
hold, worst (func, FF)          +3.5 ps              +3.0 ps
hold, shift, SS and FF          pass                 +14.7 and +3.0 ps
electrical                      pass                 pass
routing, LVS, DRC               pass                 pass, 0 router violations
IR drop, worst rail             1.18%                1.18% (8.2 mV)
port-register skew, SS          31.2 ps (at most 50) 31.3 ps
clock-pin slew, TT              28.6 ps (at most 60) 28.6 ps
power on the workload           145.8 mW             145.8 mW
=============================== ==================== ====================

The own checks on the same database:

.. code-block:: text

   $ make check-targets FLOW_WORK=$PWD/build/r5 THREADS=8
   PASS   utilization    outline sized for 13040 um2 at 51.99%, 52% within 0.5 points; this scan netlist 51.47% (12851 um2, macros 5998 um2, core 36621 um2)
   FIGURE utilization    57.4% in this database (cells 15031 um2 without fillers and taps, macros 5998 um2)
   PASS   aspect-ratio   2.01:1 (die 277.776 x 138.240 um), 1.9 to 2.1
   PASS   vt-mix         SLVT 6.6%, at most 32% (LVT 32001, RVT 55997, SLVT 6268)
   PASS   clock-core_clk registers within 40 ps of their mean: slow 353.4 to 420.4 ps, mean 387.4 ps; fast 197.3 to 240.4 ps, mean 216.6 ps (19010 pins, extracted)
   PASS   clock-ring_clk registers within 40 ps of their mean: slow 151.6 to 166.4 ps, mean 160.3 ps; fast 84.4 to 87.7 ps, mean 86.1 ps (147 pins, extracted)
   PASS   pins           1857 pins on the plan's sides, in the order of icb_pins.csv
   [INFO FLW-0993] Targets met
   $ make scan-sim FLOW_WORK=$PWD/build/r5
   SCAN PASS: 8 of 8 chains, 5536 shift cycles at 10.0 ns
   $ make reset-sim
   reset-sim: PASS

``make views-icb FLOW_WORK=$PWD/build/r5 THREADS=8 ROUTE_THREADS=12`` wrote
revision A's 13 hand-off files of this database to ``build/views/icb``.
Their timing reports give the same functional-mode figures as sign-off
(setup +7.1 ps and hold +14.7 ps at SS, setup +239.9 ps and hold +3.0 ps at
FF), and +13.9 and +5.4 ps of hold in shift mode at SS and FF.

What this run does not show
---------------------------

The database was built in two steps, the flow to GDS in run c524523 and
this ECO stage, with the make targets that ``make signoff`` runs; ``make
signoff`` has not run as one command from an empty folder. The ECO's
estimate still gives the nets that its repair creates no wire parasitics;
here the difference to sign-off (5.8 ps) stayed inside the margin. The
layout picture is ``runs/layout-0ac56fc.png``.
