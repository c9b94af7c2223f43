Revision B as an ECO on run 4f1cc07
===================================

Revision B's coalescing went into revision A's layout by ``flow/eco_revb.tcl``
at commit a6f5efe, with the patch that ``scripts/revb_patch.py`` wrote from
the two synthesized netlists. Revision A's final database of run 4f1cc07 was
still in detailed routing, so the ECO ran on the same run's globally routed
database (``5_1_grt.odb``), which has the same cells, pins and tree. It ran
through the flow's ``run`` target at three threads, with global routing from
scratch at the end (``ICB_ECO_ROUTE=0``), so nothing here is detailed-routed.

.. code-block:: sh

   make revb-synth THREADS=3 REVB_WORK=SCRATCH/flow
   python3 scripts/revb_patch.py R3/1_synth.v SCRATCH/flow/results/1_synth.v PATCH \
     --replace 'u_link_tx.*crc*' 'u_link_rx.*crc*'
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=3 run \
     RUN_SCRIPT=flow/eco_revb.tcl ICB_DATABASE=R3/5_1_grt.odb ICB_PATCH=PATCH ICB_ECO_ROUTE=0
   signoff run signoff/icb_revb.toml --only frozen,equiv -D results=EQV \
     -D frozen_start=R3/5_1_grt.odb --out OUT -j 1

``EQV`` held revision B's synthesized netlist as ``1_synth.v`` and the
ECO's database after timing repair (``6_eco_revb_placed.odb``) as
``6_final.odb``.

The patch
---------

Revision B's synthesized netlist has 85,839 cells, against 79,871 in run
4f1cc07's netlist of revision A. The patch replaces 2,574 of 23,372 endpoints:
every input of the ``u_events`` and ``u_regs`` registers and clock gates
(2,224), 24 endpoints in ``u_axi_slave`` and the link whose cones read
other registers in the two netlists, and the link's 326 CRC register
inputs (see below)::

  [INFO FLW-0942] Patch: 2574 endpoints, 18050 gates and 967 sequential cells added, 10414 gates and 256 sequential cells removed
  [INFO FLW-0944] Clocks: 952 new flops, 15 new clock gates

Of the 256 registers removed, 192 are ``u_events.level`` and 64
``u_events.pending``. Both come back among the 952 new flops under another
Yosys cell type, because revision B changed their reset and enable.

Equivalence
-----------

The first patch (commit 2e30f9a) replaced only the changed units and the 24
endpoints with different support. On it, ``equiv`` passed ports, outputs,
clocks, resets and macros, but left 164 registers undecided, none failed::

  ERROR equiv        5 of 6 items passed, 563 s
          error registers: 164 of 19853 registers' next states are undecided: u_link_rx.f5_crc16[14], ...

All 164 are CRC registers of the link (``bank_crc``, ``fill_crc``,
``b_crc32``, ``b_crc16``, ``f5_crc32``, ``f5_crc16``). Their RTL is
unchanged, but the two syntheses build their XOR trees differently, and the
check gives up on the proof. The CRC registers' cones are therefore replaced
too (``REVB_REPLACE`` in the Makefile), which costs 6,546 more gates in the
patch and 5,295 more removed. With that patch the check passes::

  PASS  frozen       4 of 4 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 50 s
          note: compared only with scan_en = 0, test_mode = 0

Clocks and timing
-----------------

On the first patch, new flops joined the nearest net of the tree with any
clock pin on it, which was often a net that feeds clock gates. Those hang
higher in the tree, so ``u_events.held[10]`` was clocked at 283 ps against
422 ps for its launching register, and setup ended at -56.7 ps. New flops
now join nets that drive flops, and new clock gates nets that drive gates.
After the hold repair the coalescing logic (the inputs of
``u_events.held``) was again 22.8 ps short, so setup
is repaired a second time. Figures are OpenROAD's, with placement
parasitics:

======================================= ============== ================ ================
Step                                    setup WNS (ps) setup TNS (ps)   hold WNS (ps)
======================================= ============== ================ ================
patched, before repair                  -6,648.8       -29,296,118      -34.6
after slew and fanout repair            -336.5         -143,228         not reported
after setup repair (1 endpoint left)    -11.3          -11.3            not reported
after hold repair (397 hold cells)      -22.8          -139.9           +10.0
after the second setup repair           +2.0           0                +6.5
======================================= ============== ================ ================

The first line is dominated by 37 nets over the slew limit after the patch
(RSZ-0034), which ``repair_design`` fixed with 204 buffers.

Hold ends 3.5 ps under the flow's 10 ps margin for estimated parasitics,
because the second setup repair used some of it.

Cells and targets
-----------------

The database went from 99,427 to 108,403 instances, tree and taps included
(+8,976). Legalizing with every old cell locked moved the 19,017 new cells
by 19.9 um at most.

``scripts/check_targets.tcl`` ran on the repaired database with
``ICB_UTILIZATION_CEILING=56`` and the log of revision B's own floorplan
step (``make floorplan`` in the same folder, which gives the scan netlist's
area in the frozen core). Every target passed::

  PASS   utilization    outline sized for 13040 um2 at 51.99%, 52% within 0.5 points; this scan netlist 53.44% (13574 um2, macros 5998 um2, core 36621 um2), at most 56%
  FIGURE utilization    60.2% in this database (cells 16031 um2 without fillers and taps, macros 5998 um2)
  PASS   vt-mix         SLVT 8.4%, at most 32% (LVT 32547, RVT 61801, SLVT 8687)
  PASS   clock-core_clk registers within 40 ps of their mean: slow 373.7 to 451.3 ps, mean 412.9 ps; fast 208.7 to 267.5 ps, mean 234.0 ps (19706 pins, estimated from placement)
  PASS   pins           1857 pins on the plan's sides, in the order of icb_pins.csv

The clock figures are estimated from placement, as the database has no
detailed wires.

Scan
----

The new flops went into the chains of their nearest old flops, so chain 5,
which runs through the event block, grew from 2,715 to 3,418 flops, and
chain 6 fell from 2,718 to 2,647, since it lost more of the removed
registers than it gained. The scan shift simulation ran on the repaired
database with the chain file that the script writes::

  $ sim/scan/scan_sim.sh 6_eco_revb_placed.odb scan_chains.txt OUT
  scan chain 5 PASS: 3418 flops, 3518 bits back as sent
  SCAN PASS: 8 of 8 chains, 6936 shift cycles at 10.0 ns

The longest chain now takes 34.2 us to load, against 27.6 us before.
Spreading the new flops over the seven ``core_clk`` chains was not tried.

What was not run
----------------

* The ECO on revision A's final database, its incremental global route and
  its detailed route. The routed path of ``flow/eco_revb.tcl``
  (``ICB_ECO_ROUTE=1``) has not been run at all.
* ``make revb-layout`` as one command, and the flow's final report and GDS
  steps on the ECO's database.
* Global routing of the ECO's database. In the script's unrouted path, the
  plain ``global_route`` printed nothing for 20 minutes at one busy thread
  and was stopped. Run again on the saved database with ``pin_access``
  first, as the flow's stage does it, pin access took 623 s at three
  threads, and the router was still in its iterations to remove overflow
  (12 of up to 50) nine minutes later, when it was stopped for time. That
  run read no constraints, so it routed the clock nets as signals. So there
  is no overflow figure, and the last step of the unrouted path is
  untested.
* ``signoff`` beyond ``frozen`` and ``equiv``. Both ran on the repaired
  database before routing, with ``frozen_start`` on revision A's global-route
  database, whose ports, pins and outline are those of its final database.
