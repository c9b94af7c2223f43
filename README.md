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

![Globally routed layout of the frozen RTL at commit 27983b6: cells by threshold voltage, macros blue in the upper and lower bands, pass-through fences red at the west and east edges](runs/layout-27983b6.png)

## Targets and results

Every figure names the commit and run that produced it. Nothing is signed off
yet. The RTL of revision A is frozen at 53af2ef (see below). Its layout meets
timing in the flow through global routing. Detailed routing of run 27983b6
converged from 32,628 violations after the router's first iteration to 94
after its fifth, 86 of them in one 20 um hot spot over the write combiner's
comparators, to 24 after its sixth, which took 98 minutes, mostly on one
thread, and to 20 after its seventh (`runs/route-53af2ef.rst`). It was still routing when this was
written, so no GDS exists and no full `signoff` run has been made.
The logic checks of `signoff` (size, structure, equiv, rtl, crossings) pass on
that run's globally routed database, whose netlist routing does not change.
The figures after placement are from the flow's own reports.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `core_clk` setup at SS (5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +0.09 ps after global routing and repair, with the built tree and estimated parasitics | 27983b6, `runs/route-53af2ef.rst` | flow met; sign-off not run |
| Hold at FF, 8 ps uncertainty | 0 ps | +5.0 ps after global routing and repair (the flow's 5 ps margin), with 2,510 hold insertions of 7,855 HB delay cells | 27983b6, `runs/route-53af2ef.rst` | flow met; sign-off not run |
| Writes out, cycles per 64-byte line at a 90-cycle lane round trip | 5.0 | 5.00 | 53af2ef, `make function` (bench run `workload`) | met |
| Writes in, cycles per line | 5.0 | 5.00 | 53af2ef, same run | met |
| Reads, cycles per line at a tag life just under 320 cycles (284-cycle lane round trip) | 5.0 | 4.94 | 53af2ef, same run | met |
| Ack latency, last lane word in to ack out | 12 cycles | 9 | 53af2ef, bench run `ack_latency` | met |
| Bench runs on the RTL | all pass | 12 of 12 | 53af2ef, `make function` | met |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.29% of branches | 53af2ef, `make function` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 15 of 20 | 53af2ef, `make function` | met |
| Cells of the scan netlist | about 48,000 planned, at most 96,000 | 82,015 | 53af2ef, `make floorplan` | over the plan, under the ceiling |
| Utilization (scan netlist and macros over the core) | 52% | 52.0% (13,048 and 5,998 um2 on 36,621 um2) | 53af2ef, `make floorplan` | met; outline frozen |
| Aspect ratio | about 2:1 | die 277.776 x 138.240 um, 2.01:1 | 53af2ef | met |
| SLVT share of cells | at most 32% | 5.7% after the clock tree | 31a6069, `make check-targets` | met |
| Routing | no violation | no global-routing overflow; detailed routing at 20 violations after iteration 6 of run 27983b6 (94 after iteration 4, 86 of them in one hot spot; still routing) | 27983b6, `runs/route-53af2ef.rst` | open |
| Static IR drop | 3% per rail | not measured | | open |
| Size, structure, equivalence (equiv, rtl) and crossings in `signoff` | pass | pass, with the constant outputs and unread inputs that the interface specifies listed under `[[allow]]` and the ring node's crossings under `[[crossing]]` | 23d3158, `signoff run --only size,structure,equiv,rtl,crossings` on the globally routed database of 27983b6 | passed on that database; not yet on a final one |
| Routing, antennas, DRC, LVS, power, gate-level simulation, timing with extracted parasitics | pass | not run | | open |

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
* The flow through global routing on the frozen RTL with no overflow, setup
  and hold met in the flow's own timing.
* CI on a clean clone of 55e83cf with an empty HOME: `ci: 5 passed, 0 failed`
  in 27 minutes, while the machine was also running the detailed router
  (23 minutes at 7e649ae). Later commits change the routing and clock-tree
  scripts, which CI does not run, and the docs.

Open:

* Detailed routing of the frozen RTL did not converge at a placement density
  of 0.62, where the clock tree and hold buffers added 12% in already full
  places. At 0.52, with a BUFx12 for each SRAM clock (run 27983b6), the
  router went from 32,628 violations to 94 in five iterations of 25 to 74
  minutes each on 12 threads (up to 39 GB), to 24 in a sixth of 98
  minutes and to 20 in a seventh, and was still routing when this was
  written. 86 of the 94 lie over the write combiner's address
  comparators, where 1,376 cells in 20 x 20 um (XNOR2, AND4 and AND5 over
  its flops, 32 clock gates with 88 tree buffers and 174 HB4 hold cells) put
  many pins in one place. Placement left that spot at 52%; the clock-tree
  step brought it to 64% with the gates, their BUFx12 trees and the hold
  cells. Over the design, 268 clock gates drive 13,492 sinks through 2,934
  tree buffers, one for 4.6 sinks, against 20 sinks to a leaf buffer on the
  main register net. Hold repair added 7,855 HB delay cells (7.9% of the
  cells), starting from -110 ps at the SRAM data pins of the write
  combiner: in the two such paths read, the SRAM's clock arrives 88 and
  74 ps after the register that feeds it (its own buffer below a leaf's
  parent), and with the SRAM view's 50 ps hold time each input needs
  about 100 ps of delay cells. The SRAM clocks are now tapped three levels
  above the leaf, which on the same placement took the delay cells at SRAM
  inputs from 249 to 136. But two thirds of the HB cells (5,428 of 7,992)
  sit on scan shift paths: the chains are stitched by location before the
  tree exists, and a scan-in missed hold by up to 124 ps before repair;
  all 174 HB cells of the hot spot end at scan-in pins. Ordering each chain by the
  built tree, and trimming the gated branches, are the first changes for
  the next run. Detailed routing now stops after five
  iterations (`flow/route.mk`); the ECO stage that is to clear what it
  leaves is not written yet. Padding cells before global placement changed nothing (the placer
  does not read it). Until a run is routed there is no GDS, and no full `signoff` run,
  scan shift on the final netlist or targets check on the routed database
  has been made; nothing is signed off.
* The register tree is uneven (registers clocked from 351 to 488 ps at the
  slow corner), which costs hold buffers and may fail sign-off's check of the
  port registers' skew.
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
The function checks run beside the flow steps. On a clean clone of 55e83cf
with an empty HOME it took 27 minutes (`ci: 5 passed, 0 failed`) while the
machine was also running the detailed router, most of it in synthesis and
global placement; the aim is 20.

`make signoff` rebuilds the layout from the netlist to the GDS and then runs
`signoff` in full (`make signoff-run`) and the project's own checks: the scan
shift simulation (`make scan-sim`), the reset simulation (`make reset-sim`) and
the targets check (`make check-targets`). Each step runs even when one before
it failed, and the last line counts them. The stages before routing run on
`THREADS` threads (default 6) and routing on `ROUTE_THREADS` (default 12);
results repeat exactly only at the same counts, and the run on the frozen RTL
used `THREADS=3`.

Other targets: `make model` (the Murphi models, outside CI), the flow stages
`make synth`, `floorplan`, `globalplace`, `place`, `cts`, `globalroute`,
`route` and `final` (each reruns only when the content of its inputs
changes), `make report-timing` and `make bench`.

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
