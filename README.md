# icb: interchip memory-window bridge

`icb` connects the fabric of a multicore DSP to one chip-to-chip serial link.
Cores and the PCIe root port read, write and raise interrupts in the other
chip's memory through translated outbound windows, and the other chip does the
same to us through four inbound windows. Writes are merged into 64-byte lines,
up to 64 reads are outstanding, and the link carries 128-bit flits over four
32-bit lanes with sequence numbers, CRCs, acknowledges and go-back-N replay.
The block is one flat hard macro on ASAP7 at 1.0 GHz at the slow corner, with
18 SRAM macros, placed twice on the die (once per link). This repository holds
revision A: RTL, testbench, constraints by mode, the flow scripts, the sign-off
configuration, the specification in `doc/` and the run records in `runs/`.

![Final layout of run 27983b6 on the frozen RTL: cells by threshold voltage, macros blue in the upper and lower bands, pass-through fences red at the west and east edges](runs/layout-27983b6-gds.png)

## Targets and results

Every figure names the commit and run that produced it. Nothing is signed
off. The RTL of revision A is frozen at 53af2ef (see below). Run 27983b6 took
it to GDS, with detailed routing stopped after four iterations at 260
violations. A full `signoff` run on that GDS in both modes, at commit cc212af
after a rebuild from an empty build folder that repeated the run exactly
(`runs/signoff-27983b6.rst`), ended `SIGNOFF FAIL` with 21 checks passed.
Routing, LVS, DRC, slack, clocks, electrical and IR drop fail, and each failure
stands in `signoff/pending` with its figure and cause, so that a second run
on the same GDS ended `SIGNOFF OPEN`. The project's own checks
(scan shift, reset simulation, targets) pass on the final database.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `core_clk` setup at SS (5% OCV, 30 ps uncertainty) | 0 ps | -40.2 ps, 63 endpoints, all pass-through inputs (+0.09 ps in the flow after global routing) | cc212af, `runs/signoff-27983b6.rst` | open |
| Hold at FF, 8 ps uncertainty | 0 ps | -1.5 ps, 6 endpoints, in both modes | cc212af, same run | open |
| Writes out, cycles per 64-byte line at a 90-cycle lane round trip | 5.0 | 5.00 | cc212af, `signoff` goals (bench run `workload`) | met |
| Writes in, cycles per line | 5.0 | 5.00 | cc212af, same run | met |
| Reads, cycles per line at a tag life just under 320 cycles (284-cycle lane round trip) | 5.0 | 4.94 | cc212af, same run | met |
| Ack latency, last lane word in to ack out | 12 cycles | 9 | cc212af, same run (bench run `ack_latency`) | met |
| Bench runs on the RTL | all pass | 12 of 12 | 53af2ef, `make function` | met |
| Bench on the synthesised and final netlists (gatesim) | all pass | 24 of 24 | cc212af, `runs/signoff-27983b6.rst` | met |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.29% of branches | cc212af, same run | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 15 of 20 | cc212af, same run | met |
| Cells of the scan netlist | about 48,000 planned, at most 96,000 | 82,015 (81,349 in the synthesised netlist that `signoff` counts) | 53af2ef, `make floorplan`; cc212af | over the plan, under the ceiling |
| Utilization (scan netlist and macros over the core) | 52% | 52.0% (13,048 and 5,998 um2 on 36,621 um2); 56.7% in the final database | cc212af, `make check-targets` | met; outline frozen |
| Aspect ratio | about 2:1 | die 277.776 x 138.240 um, 2.01:1 | cc212af, `make check-targets` | met |
| SLVT share of cells | at most 32% | 6.2% | cc212af, `make check-targets` | met |
| Routing (router check, LVS trace, DRC deck) | no violation | 177 router markers and 33 shorts, 113 of the markers in one 20 um hot spot; 10 shorts in the GDS; 8 DRC markers in 79 sampled windows | cc212af, `runs/signoff-27983b6.rst` | open |
| Static IR drop | 3% per rail | 13.7% on VDD, 16.1% on VSS, at the tag-context SRAMs in the top-right corner (an estimate: macro power from placeholder views) | cc212af, same run | open |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | 88 pins over the 0.32 ns slew limit at SS, worst 0.373 ns | cc212af, same run | open |
| Clock-pin slew at TT | 60 ps | 101.2 ps, 31 of 19,452 clock pins over | cc212af, same run | open |
| Clock insertion and skew | no bar in the plan | `core_clk` 352.0 to 479.6 ps at SS (skew 127.6 ps), `ring_clk` 151.5 to 165.3 ps; port registers within 48.5 ps of the mean, which passes | cc212af, `make check-targets` and `signoff` clocks | figures |
| Power on the bench's workload | none set | 143.3 mW, 116.1 mW of it in the macros (an estimate) | cc212af, same run | figure |
| Size, structure, equivalence (equiv, rtl), crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions in `signoff` | pass | pass | cc212af, same run | met |
| Antennas | no violation | not judged: the kit has no antenna rules (`signoff` N/A) | cc212af, same run | not applicable |

## RTL freeze

The RTL of revision A is frozen at commit 53af2ef (`rtl/` last changed in
86ac49f, the fixes of the bench findings B1 and B2 in
`doc/design_review.rst`). Its scan netlist has 82,015 cells (81,997 standard
cells and 18 macros, 13,048 um2 of standard cells). At 52% utilization and
about 2:1 that gives the outline, which does not move after freeze and which
revision B must fit: a die of 277.776 x 138.240 um (38,400 um2) with a core of
273.456 x 133.920 um. The derivation is in `doc/plan.rst`, section
"Floorplan", and the pin order that the neighbours need is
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
* CI on a clean clone of 8173b33 with an empty HOME: `ci: 5 passed, 0 failed`
  in 7 minutes on 15 cores, while the machine was also running the flow.

Open:

* Routing. Detailed routing stops after four iterations (`flow/route.mk`),
  since each later one ran for up to 98 minutes on one thread, and leaves 260
  violations, most of them in one 20 x 20 um hot spot over the write
  combiner's address comparators. There 1,376 cells (XNOR2, AND4 and AND5
  over its flops, 32 clock gates with 88 tree buffers and 174 HB4 hold cells)
  put many pins in one place; placement left the spot at 52% and the
  clock-tree step brought it to 64%. Two thirds of the design's 7,992 HB
  delay cells sit on scan shift paths, because the chains are stitched by
  location before the tree exists. Restitching the chains in clock order
  after the tree, with the SRAM clocks tapped three levels up, took the HB
  cells to 4,486 and the hot spot to 62% through global routing
  (`runs/route-53af2ef.rst`); that is the first change for the next run.
  The ECO stage that is to clear what the router leaves is not written yet,
  and the antenna rounds after detailed routing are skipped (the kit has no
  antenna rules, and antenna repair runs after global routing).
* IR drop. The top 16.5 to 19.7 um of the core has no M8 strap, so the M9
  supply pins do not reach the upper band's SRAMs; a pair of M8 straps near
  the top edge is the next change to the grid. Sign-off counts each macro at
  its placeholder Liberty's power plus the specification's 3 or 1.5 mW (116
  mW for the 18), where the specification assumes 33 mW in all.
* Timing and slew with extracted parasitics: the 63 pass-through input paths
  carry two hold cells each and miss setup by up to 40.2 ps; six hold
  endpoints miss by up to 1.5 ps, beyond the flow's 5 ps margin; 72
  scan-enable pins and 16 logic inputs on BUFx10 nets of 74 to 113 loads
  exceed the 0.32 ns slew limit; 31 clock pins at the ends of gated branches
  exceed the 60 ps clock slew at TT.
* The hand-off views (`make views`, described in `doc/integration.rst`) are
  written from run 27983b6, which is not signed off.
* The register tree is uneven (registers clocked from 352.0 to 479.6 ps at
  the slow corner with extracted parasitics), which costs hold buffers;
  sign-off's port-register skew passes at 48.5 ps against 50.
* A fault in the training handshake found by the link model (item M1 of the
  review table): a side can go up on a training flit left over from a round
  before the peer's second reset. The model passes with four timing rules that
  are not in the specification or the RTL. The plain-round credit rebuild is
  not model-checked (M2). After freeze these need an ECO.
* The four surviving mutants over all modules and five in control logic are
  listed in the mutants report. Seven branches and four lines are not reached
  by the bench (the coverage report lists them, with a 65,535-count counter
  saturation among them).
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
The function checks run beside the flow steps. On a clean clone of 8173b33
with an empty HOME it took 7 minutes on 15 cores (`ci: 5 passed, 0 failed`)
while the machine was also running the flow; the aim is 20.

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
