# icb: interchip memory-window bridge

`icb` connects the fabric of a multicore DSP to one chip-to-chip serial link.
Cores and the PCIe root port read, write and raise interrupts in the other
chip's memory through translated outbound windows, and the other chip does the
same to us through four inbound windows. Writes are merged into 64-byte lines,
up to 64 reads are outstanding, and the link carries 128-bit flits over four
32-bit lanes with sequence numbers, CRCs, acknowledges and go-back-N replay.
The block is one flat hard macro on ASAP7 at 1.0 GHz at the slow corner, with
18 SRAM macros, placed twice on the die (once per link). This repository holds
revision A (RTL, testbench, constraints by mode, the flow scripts, the sign-off
configuration, the specification in `doc/` and the run records in `runs/`) and
revision B, which adds interrupt coalescing in the same outline and pins, as
patches in `eco/revb/` that `make revb-src` applies to a copy.

![Final layout of run 4f1cc07 on the frozen RTL: cells by threshold voltage, macros blue in the upper and lower bands, pass-through fences red at the west and east edges](runs/layout-4f1cc07.png)

## Targets and results

Every figure names the commit and run that produced it. Nothing is signed
off, and release 1.0 is not marked. Run 4f1cc07 took the RTL frozen at
bcf223f to GDS with the new clock tree (gates copied by sink cluster, SRAM
and west-stage branch buffers, a 40 ps skew budget), the new power grid, a
10 ps hold margin and detailed routing to convergence, and `signoff` ran in
full on that GDS (`runs/route-4f1cc07.rst`). Against run 8173b33, hold, IR
drop, LVS, the DRC deck, clock-pin slew and port-register skew now pass, and
the router left one marker. Still open: that marker, setup on 50
pass-through inputs (-31.5 ps), slew at the clock-gate copies' test-enable
pins (118 pins), and 21 registers over the plan's skew budget by up to 3.8
ps. The first run ended `SIGNOFF FAIL` on the pending list of run 8173b33.
With `signoff/pending` renewed for this run, a second full run with
`--record` ended `SIGNOFF OPEN` with 25 checks passed, open: routing, slack,
electrical. The ECO stage (`make eco`), which `make signoff`
runs before sign-off to repair such misses on the extracted parasitics, did
not run on this database. The project's own checks on it: scan shift 8 of 8
chains and the reset simulation pass, and the targets check fails only on
the skew budget.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `core_clk` setup at SS (5% OCV, 30 ps uncertainty) | 0 ps | -31.5 ps, 50 endpoints, all pass-through inputs with two hold cells each (-18.4 ps on 30 in run 8173b33, -40.2 ps on 63 in run 27983b6) | 4f1cc07, `runs/route-4f1cc07.rst` | open |
| Hold at FF, 8 ps uncertainty | 0 ps | +2.6 ps worst, in both modes (-6.2 ps on 18 endpoints in run 8173b33) | 4f1cc07, same run | met |
| Writes out, cycles per 64-byte line at a 90-cycle lane round trip | 5.0 | 5.00 | a196a77, `signoff` goals in CI (bench run `workload`) | met |
| Writes in, cycles per line | 5.0 | 5.00 | a196a77, same run | met |
| Reads, cycles per line at a tag life just under 320 cycles (284-cycle lane round trip) | 5.0 | 4.94 | a196a77, same run | met |
| Ack latency, last lane word in to ack out | 12 cycles | 9 | a196a77, same run (bench run `ack_latency`) | met |
| Bench runs on the RTL | all pass | 12 of 12 | 4053216, `signoff --only lock,design,bench,coverage,mutants` | met |
| Bench on the synthesised and final netlists (gatesim) | all pass | 24 of 24 | 4f1cc07, same run | met |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.38% of branches (99.29% in run 8173b33) | 4053216, same run | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 19 of 20 on the RTL of bcf223f (25 of 30 and 18 of 20 before the two new checks) | 4053216, same run | met |
| Revision B on the RTL: bench runs, coverage, mutants | as revision A | 12 of 12; 99.84% of lines, 99.40% of branches; 26 of 30, and 19 of 20, with the six mutants drawn in the event block, which revision B rewrites, caught | c887f98, `signoff/icb_revb.toml`, same checks | met |
| Revision B cells in synthesis | about 4,000 over revision A (the goal in `signoff/icb_revb.toml`: at most 85,349) | 85,859, 5,900 over revision A's 79,959 at the same commit | 0637b96, `make netlist` on the patched copy (`doc/plan.rst`, "Revision B") | missed by 510 |
| Revision B utilization in the same core | about 56% | 53.5% of the scan netlist (13,597 um2) at floorplan | 0637b96, `check_targets.tcl` with a 56% ceiling | met at floorplan; no layout yet |
| Revision B layout in the same outline and pins | frozen ports, pins, pin order and outline; equal to revision B's netlist | ECO on the placed database of run 4f1cc07: frozen 4 of 4 and equiv 6 of 6 in `signoff`, 53.44% of the core (60.2% with the tree and repair), setup +2.0 ps and hold +6.5 ps on placement parasitics; not routed | a6f5efe, `runs/revb-eco-a6f5efe.rst` | open |
| Clock gates ahead of their registers | bounded (no figure in the plan) | about 85 ps on average with the gates copied by sink cluster, against about 220 ps in run 8173b33 | trial C on the placement of 8173b33, `runs/tree-8173b33.rst` | figure |
| Cells of the scan netlist | about 48,000 planned, at most 96,000 | 80,519 on the frozen RTL (82,015 at the first freeze, 53af2ef) | 4f1cc07, `make floorplan` | over the plan, under the ceiling |
| Utilization (scan netlist and macros over the core) | 52% at freeze, outline fixed since | outline 51.99% for the 13,040 um2 it was sized for; the frozen RTL's scan netlist 51.47% (12,851 and 5,998 um2 on 36,621 um2); 57.4% after global routing | 4f1cc07, `make check-targets` on the global-route database | met; outline frozen |
| Aspect ratio | about 2:1 | die 277.776 x 138.240 um, 2.01:1 | 4f1cc07, `make check-targets` | met |
| SLVT share of cells | at most 32% | 6.7% | 4f1cc07, `make check-targets` | met |
| Routing (router check, LVS trace, DRC deck) | no violation | 1 router marker (M4 spacing at the edge of a tag-context macro, (261.0, 130.1) um), no short; LVS and the DRC deck's sampled windows clean (180 markers, 33 shorts, 20 LVS shorts and 21 DRC markers in run 8173b33) | 4f1cc07, same run | open |
| Static IR drop | 3% per rail | 1.07% on VDD, 1.18% on VSS, with sign-off's macro power (5.9% and 7.8% in run 8173b33); estimates, with macro power from placeholder views | 4f1cc07, same run | met |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | 118 pins over the slew limit, worst 0.432 ns against 0.32 at the test-enable pins of the clock-gate copies; capacitance and fanout within (none over in run 8173b33) | 4f1cc07, same run | open |
| Clock-pin slew at TT | 60 ps | none over (69.2 ps on 17 pins in run 8173b33) | 4f1cc07, same run | met |
| Port registers' clock within 50 ps of the mean | 50 ps | none over (54.9 ps on 23 registers in run 8173b33) | 4f1cc07, same run | met |
| Register clock arrivals within 40 ps of their mean (the plan's skew budget) | 40 ps at SS and FF | `core_clk` 351.6 to 431.1 ps at SS around 387.3 ps, 21 of 19,010 registers over by up to 3.8 ps; 194.3 to 254.7 ps at FF around 216.4 ps (extracted; 911 over in run 8173b33) | 4f1cc07, `make check-targets` | missed by 3.8 ps |
| Power on the bench's workload | none set | 146.0 mW (143.1 mW in run 8173b33); an estimate, with each macro at its placeholder Liberty's power plus the specification's figure | 4f1cc07, same run | figure |
| Size, structure, equivalence (equiv, rtl), crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, power, coverage, mutants in `signoff` | pass | pass | 4f1cc07, same run | met |
| Antennas | no violation | not judged: the kit has no antenna rules (`signoff` N/A) | 8173b33, same run | not applicable |

## RTL freeze

The RTL of revision A was first frozen at commit 53af2ef. Its scan netlist
had 82,015 cells (13,048 um2 of standard cells), and at 52% utilization and
about 2:1 it gave the outline, which does not move and which revision B must
fit: a die of 277.776 x 138.240 um (38,400 um2) with a core of 273.456 x
133.920 um. The link model and the bench then found three protocol faults
(M1, M2 and B3 in `doc/design_review.rst`), and the freeze moved to bcf223f,
the last of the three RTL commits that fix them. `doc/plan.rst`, "RTL
freeze", gives the reason for each change. The new scan netlist has 80,625
cells and 12,842 um2 of standard cells, 51.4% of the same core, which is
reported and not re-targeted. The derivation of the outline is in
`doc/plan.rst`, "Floorplan", and the pin order that the neighbours need is
`doc/icb_pins.csv`, described in `doc/integration.rst`.

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`)
  and the review table (`doc/design_review.rst`), with every finding of the
  design reviews, the protocol models and the bench mapped to a bench run.
* The protocol faults M1 (a side could go up on a training flit of a round
  before the peer's second reset and lose a committed packet), M2 (the
  plain-round credit rebuild over-counted when the first ack was lost) and B3
  (a one-sided retrain took four rounds). The specification, the link model,
  the RTL and the behavioural peer follow four training rules on time and keep
  the freed counts through a plain round. The model passes with the rules and
  fails with each one taken out (`make model`, `doc/models.rst`). The bench
  cases of M1 (`peer_reset`) and M2 (`credits`) fail on the RTL of 53af2ef and
  pass on the frozen RTL, and `ring` counts one round for one retrain.
* The RTL of revision A, frozen at bcf223f. The self-checking testbench with a
  behavioural peer chip: all twelve runs pass, with 99.84% of lines and 99.38%
  of branches covered and 26 of 30 mutants caught (19 of 20 in control logic).
  The mutants that no test can tell apart from the design are listed with
  their reasons in `doc/plan.rst`, "Verification".
* Revision B's specification (*Interface of icb*, "Revision B: interrupt
  coalescing", its register map marked as awaiting approval), its design review
  (items R1 to R7), and its reference model, RTL and bench as patches in
  `eco/revb/`. On the patched copy all twelve runs pass, with revision B's
  cases in `events`, `core_reset` and `ring`, and coverage and mutants pass
  (`signoff/icb_revb.toml`).
* The project's own checks: the scan shift simulation through all eight
  chains (`make scan-sim`), the four-state reset simulation (`make reset-sim`)
  and the targets that `signoff` does not measure (`make check-targets`), now
  with the plan's 40 ps skew budget. Each was seen to fail on a bad input.
* CI on a clean clone of b053b6a with an empty HOME: `ci: 5 passed, 0 failed`
  in 9 minutes on 15 cores, while a detailed route ran beside it.

Open:

* Sign-off of the frozen RTL (run 4f1cc07, `runs/route-4f1cc07.rst`): one
  router marker at a tag-context macro's edge, setup at -31.5 ps on 50
  pass-through inputs that carry two hold cells each, slew over the limit at
  118 test-enable pins of the clock-gate copies (the scan-enable nets were
  left unbuffered), and 21 registers up to 3.8 ps over the skew budget. Each
  has its row in `signoff/pending`. The ECO stage (`make eco`) is to repair
  the first two on the extracted parasitics; it has not run on this
  database, and its reroute needs about 35 GB.
* Routing time. The router converged to one marker in 2 h 38 min on 8
  threads, 62 minutes of it in the second iteration, most of that on
  the hot spot over the write combiner's tag comparators. The hot spot is set
  by their signal wiring: in run 69082dd the global router's guides there
  filled 71% of the M2 and 74% of the M3 tracks, against 41% and 35% over
  the core, with clock wires 9 to 10% of it (`runs/tree-8173b33.rst`). The
  placement trials of `runs/route-4f1cc07.rst` did not spread it; a region
  for the tag array at a lower density is the next one to try.
* Revision B. Its cell count misses the goal by 510 cells (85,859 against
  85,349, measured before the timer expiry was registered). Its layout is an
  ECO script on revision A's database (`make revb-layout`, `flow/eco_revb.tcl`,
  `runs/revb-eco-a6f5efe.rst`), which replaces the changed logic's cones and
  was proved exact on the placed database of run 4f1cc07 (sign-off's frozen
  check 4 of 4 and equivalence 6 of 6), with timing repaired on placement to
  +2.0 ps of setup and +6.5 ps of hold. Its global and detailed routing have
  not run to the end, and it waits for revision A's signed-off database. Review
  items R2 and R3 are closed in the specification, model, RTL and bench.
* The hand-off views (`make views`, `doc/integration.rst`) exist only for run
  27983b6, which is not signed off, and none for revision B.
* The netlist has about 1.7 times the cells of the plan's estimate; the flop
  counts by unit are in `runs/synthesis-7fe8508.rst`.
* Every figure that rests on the SRAM macros' timing or power is an estimate,
  since their Liberty views are typical only.
* The block has one level, so its own timing is the flat timing; no separate
  flat analysis is run.

## Running it

The test command, which CI runs on a clean checkout:

    bash .ci/run

It installs what it needs from Debian's packages and runs `make ci`: sign-off's
lock, design, bench, coverage and mutant checks on the RTL (`make function`),
the flow through global placement with its own checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies,
floorplan and scan targets) and sign-off's early run on the placed database.
The function checks run beside the flow steps. On a clean clone of b053b6a
with an empty HOME it took 9 minutes on 15 cores (`ci: 5 passed, 0 failed`),
with a detailed route running beside it; the aim is 20.

`make signoff` rebuilds the layout from the RTL to the GDS, runs the ECO stage
on the routed database (`make eco`: sign-off's extraction, timing repair on
it and an incremental reroute), and then runs `signoff` in full on the ECO's
database (`make signoff-run`) and the project's own checks: the scan shift
simulation (`make scan-sim`), the reset simulation (`make reset-sim`) and the
targets check (`make check-targets`). Each step runs even when one before it
failed, and the last line counts them. The stages before routing run on
`THREADS` threads (default 6), routing on `ROUTE_THREADS` (default 12) and the
ECO on `ECO_THREADS` (default `ROUTE_THREADS`); results repeat exactly only at
the same counts, and the recent runs used `THREADS=3 ROUTE_THREADS=8`.
Detailed routing needs 32 to 38 GB, and so does the ECO's reroute.

Revision B: `make revb-src` writes the patched sources to `build/revb/src`,
and `make revb-bench` runs sign-off's function checks on them with
`signoff/icb_revb.toml`.

Other targets: `make model` (the Murphi models, outside CI), the flow stages
`make synth`, `floorplan`, `globalplace`, `place`, `cts`, `globalroute`,
`route` and `final` (each reruns only when the content of its inputs
changes), `make report-timing`, `make bench` and `make views` (the hand-off views of the
final database, in `build/views`).

Required tools, all on the machine image: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's
`rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `icb.sv` is the top |
| `tb/`, `model/` | the top-level testbench, the behavioural peer chip, the reference model and the Murphi models |
| `sim/` | behavioural models of the four SRAM macros, the scan shift and the reset simulations |
| `flow/` | ORFS configuration, Tcl hooks and constraints by mode (`flow/sdc/`) |
| `scripts/` | the floorplan and scan check, the targets check, the pin order writer, timing report and layout picture |
| `eco/revb/` | revision B as patches on the model, the RTL and the testbench |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | the run table and a record of each run that decided something |
