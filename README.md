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

![Final layout of run 8173b33 on the frozen RTL: cells by threshold voltage, macros blue in the upper and lower bands, pass-through fences red at the west and east edges](runs/layout-8173b33-gds.png)

## Targets and results

Every figure names the commit and run that produced it. Nothing is signed
off. The RTL of revision A is frozen at 53af2ef (see below). Run 27983b6 took
it to GDS, with detailed routing stopped after four iterations at 260
violations, and the first full `signoff` run on that GDS in both modes
(`runs/signoff-27983b6.rst`, commit cc212af) ended `SIGNOFF FAIL` with 21
checks passed. Run 8173b33 then took the first changes that it called for
(scan order after the tree, SRAM clock taps, a fanout limit and an M8 pair at
the top edge) to GDS (`runs/route-8173b33.rst`): the slew check passes, the IR
drop and the setup misses more than halved, and routing, LVS, DRC, hold, clock
slew, port-register skew and IR drop remain open. Each of its failures stands
in `signoff/pending` with its figure and cause, and the last full run on its
GDS ended `SIGNOFF OPEN`. The project's own checks (scan shift, reset
simulation, targets) pass on both final databases. The table gives run
8173b33, whose flow the head of the repository keeps (with `PT_TAP_LEVELS`
at 0).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `core_clk` setup at SS (5% OCV, 30 ps uncertainty) | 0 ps | -18.4 ps, 30 endpoints, all pass-through inputs (-40.2 ps on 63 in run 27983b6) | 8173b33, `runs/route-8173b33.rst` | open |
| Hold at FF, 8 ps uncertainty | 0 ps | -6.2 ps, 18 endpoints, in both modes (-1.5 ps on 6 in run 27983b6) | 8173b33, same run | open |
| Writes out, cycles per 64-byte line at a 90-cycle lane round trip | 5.0 | 5.00 | 8173b33, `signoff` goals (bench run `workload`) | met |
| Writes in, cycles per line | 5.0 | 5.00 | 8173b33, same run | met |
| Reads, cycles per line at a tag life just under 320 cycles (284-cycle lane round trip) | 5.0 | 4.94 | 8173b33, same run | met |
| Ack latency, last lane word in to ack out | 12 cycles | 9 | 8173b33, same run (bench run `ack_latency`) | met |
| Bench runs on the RTL | all pass | 12 of 12 | 4053216, `signoff --only lock,design,bench,coverage,mutants` | met |
| Bench on the synthesised and final netlists (gatesim) | all pass | 24 of 24 | 8173b33, same run | met |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.38% of branches (99.29% in run 8173b33) | 4053216, same run | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 19 of 20 on the RTL of bcf223f (25 of 30 and 18 of 20 before the two new checks) | 4053216, same run | met |
| Revision B on the RTL: bench runs, coverage, mutants | as revision A | 12 of 12; 99.84% of lines, 99.40% of branches; 26 of 30, and 19 of 20, with the five mutants drawn in the event block, which revision B rewrites, caught | 4053216, `signoff/icb_revb.toml`, same checks | met |
| Cells of the scan netlist | about 48,000 planned, at most 96,000 | 82,015 (81,349 in the synthesised netlist that `signoff` counts) | 53af2ef, `make floorplan`; 8173b33 | over the plan, under the ceiling |
| Utilization (scan netlist and macros over the core) | 52% | 52.0% (13,048 and 5,998 um2 on 36,621 um2); 55.6% in the final database | 8173b33, `make check-targets` | met; outline frozen |
| Aspect ratio | about 2:1 | die 277.776 x 138.240 um, 2.01:1 | 8173b33, `make check-targets` | met |
| SLVT share of cells | at most 32% | 6.4% | 8173b33, `make check-targets` | met |
| Routing (router check, LVS trace, DRC deck) | no violation | 180 router markers and 33 shorts, 141 of the markers in the hot spot over the write combiner; 20 shorts in the GDS; 21 DRC markers in the sampled windows | 8173b33, `runs/route-8173b33.rst` | open |
| Static IR drop | 3% per rail | 5.9% on VDD, 7.8% on VSS, at the tag-context SRAMs in the top-right corner (13.7% and 16.1% in run 27983b6); an estimate, with macro power from placeholder views | 8173b33, same run | open |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | none over (88 pins over the slew limit in run 27983b6) | 8173b33, same run | met |
| Clock-pin slew at TT | 60 ps | 69.2 ps, 17 of 19,452 clock pins over | 8173b33, same run | open |
| Port registers' clock within 50 ps of the mean | 50 ps | 54.9 ps at SS, 23 of 2,400 registers over (48.5 ps in run 27983b6) | 8173b33, same run | open |
| Clock insertion and skew | no bar in the plan | `core_clk` 341.4 to 469.5 ps at SS (skew 128.1 ps), `ring_clk` 150.4 to 162.9 ps | 8173b33, `make check-targets` | figures |
| Power on the bench's workload | none set | 143.1 mW, 116.1 mW of it in the macros (an estimate) | 8173b33, same run | figure |
| Size, structure, equivalence (equiv, rtl), crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions in `signoff` | pass | pass | 8173b33, same run | met |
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
  design review, the second review and the bench mapped to a bench run.
* The RTL of revision A, frozen, with `WINDOWS` set to 4 from the first
  synthesis count (`runs/synthesis-7fe8508.rst`).
* The Murphi models of the link messages and of the outbound pipeline
  (`make model`, results in `doc/models.rst`).
* The self-checking testbench with a behavioural peer chip: all twelve runs
  pass with 99.84% of lines and 99.29% of branches covered and 26 of 30
  mutants caught, and the throughput and ack-latency figures meet the
  specification. CI runs coverage and mutants with the bench.
* The project's own checks: the scan shift simulation through all eight
  chains (`make scan-sim`), the four-state reset simulation in Icarus
  (`make reset-sim`) and the targets that `signoff` does not measure
  (`make check-targets`). Each was seen to fail on a bad input.
* The flow from the frozen RTL to GDS (`make final`), and `make signoff`,
  which rebuilds it from an empty build folder and runs `signoff` and the
  project's own checks: 1 h 38 min to the GDS and 21 minutes of sign-off on
  15 cores (`runs/signoff-27983b6.rst`). The stages repeat exactly at the
  same thread counts.
* The full `signoff` run on that GDS, in both modes, with every failure
  listed in `signoff/pending`. Its gate-level simulation first failed from a
  random start because of the bench (a peer memory read that Verilator filled
  with random data, and two monitors that acted before reset); the bench was
  fixed, and the RTL passes 84 of 84 runs from random, all-ones and all-zero
  starts.
* CI on a clean clone of 3939557 with an empty HOME: `ci: 5 passed, 0 failed`
  in 6 minutes on 15 cores.

Open:

* Routing. Detailed routing stops after four iterations (`flow/route.mk`),
  since each later one ran for up to 98 minutes on one thread, and leaves
  about 260 violations, most of them in one hot spot over the write
  combiner's address comparators. Run 27983b6 had 174 HB hold cells there;
  with the scan chains restitched in clock order after the tree, run 8173b33
  has 84 (3,905 HB cells in all, against 7,855), yet the router left 268
  violations, 112 of them on the combiner's tag clock nets. So the cause is
  the 32 tag clock gates and their BUFx12 trees over the comparators, and
  that is the next change. The ECO stage that is to clear what the router
  leaves is not written yet, and the antenna rounds after detailed routing
  are skipped (the kit has no antenna rules, and antenna repair runs after
  global routing).
* IR drop. The M8 pair at the top edge took the drop from 13.7% to 5.9% on
  VDD and from 16.1% to 7.8% on VSS. What is left is at the SRAMs, which
  sign-off counts at their placeholder Liberty's power plus the
  specification's 3 or 1.5 mW (116 mW for the 18), where the specification
  assumes 33 mW in all.
* Timing with extracted parasitics (run 8173b33): 30 pass-through input
  paths carry two hold cells each and miss setup by up to 18.4 ps; moving the
  west stage's leaves two levels up the tree (`PT_TAP_LEVELS`, off by
  default) left 8 such inputs through global routing. 18 hold endpoints miss
  by up to 6.2 ps, beyond the flow's 5 ps margin, 12 of them in the routing
  hot spot. 17 clock pins at the ends of gated branches exceed the 60 ps
  clock slew at TT, and the tag-context read registers clock 54.9 ps after
  the mean, 4.9 ps over the port-register limit.
* The hand-off views (`make views`, described in `doc/integration.rst`) are
  written from a run that is not signed off.
* The register tree is uneven (registers clocked from 341.4 to 469.5 ps at
  the slow corner with extracted parasitics in run 8173b33), which costs
  hold buffers.
* Two faults found by the link model after the freeze (items M1 and M2 of the
  review table): a side could go up on a training flit left over from a round
  before the peer's second reset, and the plain-round credit rebuild
  over-counted when the peer's first ack was lost. The specification and the
  RTL now have four training rules on time and keep the freed counts through a
  plain round, and the behavioural peer follows them. The bench cases of M1
  (`peer_reset`) and M2 (`credits`) fail on the RTL of 53af2ef and pass on the
  fixed RTL. One write to `LINK_CONTROL` took four training rounds with both
  sides following the rules (item B3), until a side that still confirms was
  made to ignore training flits with the bit clear. With that fix (the RTL of
  bcf223f) all twelve runs pass again, and so do the coverage and mutant
  checks at 4053216.
* The four surviving mutants over all modules and the one in control logic
  (4053216) are listed, with the reason that no test reaches each, in *Plan
  of icb*, "Mutants that no test reaches". Six branches and four lines are
  not reached by the bench (the coverage report lists them, with a
  65,535-count counter saturation among them).
* Clock-gate enables are clocked about 220 ps before their registers, so
  their paths are the worst after the tree.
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
The function checks run beside the flow steps. On a clean clone of 3939557
with an empty HOME it took 6 minutes on 15 cores (`ci: 5 passed, 0 failed`);
the aim is 20.

`make signoff` rebuilds the layout from the RTL to the GDS and then runs
`signoff` in full (`make signoff-run`) and the project's own checks: the scan
shift simulation (`make scan-sim`), the reset simulation (`make reset-sim`) and
the targets check (`make check-targets`). Each step runs even when one before
it failed, and the last line counts them. The stages before routing run on
`THREADS` threads (default 6) and routing on `ROUTE_THREADS` (default 12);
results repeat exactly only at the same counts, and the runs on the frozen RTL
used `THREADS=3`. Detailed routing needs about 38 GB on 12 threads. From an
empty build folder the whole of `make signoff` took about 2 hours on 15 cores
(`runs/signoff-27983b6.rst`).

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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | the run table and a record of each run that decided something |
