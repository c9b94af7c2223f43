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

![Placed layout at commit dc10611: macros in the upper and lower bands, pass-through fences at the west and east edges](runs/layout-dc10611.png)

## Targets and results

Every figure names the commit and run that produced it. Nothing is signed off
yet: the layout has not been routed, so only the function checks and the
early constraint checks have been run by `signoff`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `core_clk` setup at SS, after placement (scan flops, clock gates, 5% OCV, 30 ps uncertainty, ideal clocks) | no worse than -50 ps at placement, 0 at sign-off | +39.0 ps | dc10611, `runs/place-dc10611.rst` | met at placement; sign-off not run |
| Hold at FF | 0 ps, 8 ps uncertainty | -11.7 ps before the clock tree | dc10611, `runs/place-dc10611.rst` | open: repaired after the clock tree, not run yet |
| `ring_clk` setup at SS, 10 ns | 0 ps | +5,456.9 ps | dc10611, `runs/place-dc10611.rst` | met at placement |
| Writes out, cycles per 64-byte line at a 90-cycle lane round trip | 5.0 | 5.00 | 77eae49, `make mutants` (bench run `workload`) | met |
| Writes in, cycles per line | 5.0 | 5.00 | 77eae49, same run | met |
| Reads, cycles per line at a tag life just under 320 cycles (284-cycle lane round trip) | 5.0 | 4.94 | 77eae49, same run | met |
| Ack latency, last lane word in to ack out | 12 cycles | 9 | 77eae49, bench run `ack_latency` | met |
| Bench runs on the RTL | all pass | 11 of 11 | 77eae49, `make mutants` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 22 of 30, and 14 of 20 | 77eae49, `make mutants` | control met; all modules open, in `signoff/pending` |
| Cells after synthesis | about 48,000 planned, at most 96,000 | 81,280 (`WINDOWS` = 4) | dc10611, `runs/place-dc10611.rst` | over the plan, under the ceiling |
| Utilization (scan netlist and macros over the core) | 52% | 50.2% on a 275.2 x 138.2 um core | dc10611, `scripts/check_floorplan.tcl` | outline provisional until RTL freeze |
| Aspect ratio | about 2:1 | 1.99:1 | dc10611 | met |
| SLVT share of cells | at most 32% | 6.4% | dc10611, `scripts/check_floorplan.tcl` | met at placement |
| Signal layers | M1 to M7, supplies on M8 and M9 | flow settings and grid as required | dc10611, `scripts/check_floorplan.tcl` | held at placement; no routing yet |
| Constraints (port budgets, drivers, loads, derates, exceptions) | the specification's limits | sdc, constrained and exceptions pass | dc10611, `signoff run --early` | met before routing |
| Static IR drop | 3% per rail | not measured | | open |
| Coverage | 90% of lines and branches | not measured | | open |
| Routing, antennas, DRC, LVS, power, equivalence, crossings, gate-level simulation | pass | not run | | open |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`)
  and the review table (`doc/design_review.rst`), with every finding of the
  design review and of the second review mapped to a bench run.
* The full RTL of revision A at its final sizes, with `WINDOWS` set to 4 from
  the first synthesis count (`runs/synthesis-7fe8508.rst`).
* The Murphi models of the link messages and of the outbound pipeline
  (`make model`, results in `doc/models.rst`), each second-review fix shown
  to be needed by a failing run without it.
* The self-checking testbench with a behavioural peer chip: all eleven runs
  pass, and the throughput and ack-latency figures meet the specification.
* The flow through detailed placement at 1.0 ns on the designed floorplan, with
  setup met at the slow corner.

Open:

* Mutants: 22 of 30 over all modules are caught against a bar of 26 (the
  control draw passes with 14 of 20). The survivors are listed in the mutants
  report and need sharper bench checks; three of them (the reset
  synchronizer's test-mode path, a clock gate's inverted clock and an idle
  SRAM read enable) show no difference in functional mode.
* A fault in the training handshake found by the link model (item M1 of the
  review table): a side can go up on a training flit left over from a round
  before the peer's second reset. The model passes with four timing rules that
  are not yet in the specification or the RTL. The plain-round credit rebuild
  is not model-checked (M2).
* The clock tree, routing, GDS and every sign-off check after placement have
  not been run, so nothing is signed off. The outline is provisional until RTL
  freeze.
* The netlist has about 1.7 times the cells of the plan's estimate; the flop
  counts by unit are in `runs/synthesis-7fe8508.rst`.
* Every figure that rests on the SRAM macros' timing or power is an estimate,
  since their Liberty views are typical only.
* The flow is one level, so flat timing is the block's own timing; no separate
  flat analysis is needed.

## Running it

The test command, which CI runs on a clean checkout:

    bash .ci/run

It installs what it needs from Debian's packages and runs `make ci`: sign-off's
lock, design, bench and mutant checks on the RTL, the flow through global placement
with its own checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, floorplan and scan targets) and sign-off's early
run on the placed database. It took 31 minutes on this machine (commit
2c0b670), most of it in synthesis and global placement; the aim is 20.

Other targets: `make model` (the Murphi models, outside CI), `make synth`,
`floorplan`, `globalplace`, `place`, `cts`, `route`, `final` (each stage
reruns only when the content of its inputs changes), `make report-timing`,
`make bench` and `make signoff`.

Required tools, all on the machine image: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator and KLayout. `make model` also needs Debian's `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `icb.sv` is the top |
| `tb/`, `model/` | the top-level testbench, the behavioural peer chip, the reference model and the Murphi models |
| `sim/macros/` | behavioural models of the four SRAM macros |
| `flow/` | ORFS configuration, Tcl hooks and constraints by mode (`flow/sdc/`) |
| `scripts/` | the floorplan and scan check, timing report and layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | the run table and a record of each run that decided something |
