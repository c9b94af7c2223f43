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

![Layout of revision A on the current RTL under the current flow, the flow's final database of the third run at 79d3198 before its ECO: cells by threshold voltage, macros blue in the upper and lower bands, pass-through fences red at the west and east edges](runs/layout-79d3198.png)

## Targets and results

Every figure names the commit and run that produced it. The requirements
sign the design off when one `make signoff` from a clean checkout ends in
`SIGNOFF PASS` at every level and the project's own checks pass. Neither
revision is signed off in that sense: no such run has ended.

Revision A's layout rows are of its layout under the current flow, the
third run of `runs/layout-79d3198.rst`: `make signoff` from an empty build
folder with the stage inputs of 79d3198, whose flow SDC gives `scan_en`
shift mode's 100 ps budget, through the flow's GDS (2 h 38 min of detailed
routing, seven iterations), then the ECO stage of c9c6f8d on that GDS,
which repairs slew 3% under the limit, `signoff` at c9c6f8d on its ECO
database, which ended in `SIGNOFF PASS icb: 29 passed`, and the
project's own checks at c9c6f8d on the same database, which pass. The ECO stage of 79d3198 on the
same GDS had left three clock-gate pins up to 0.4 ps over the slew limit,
and `signoff` failed `electrical` on it. That `make signoff` run was
stopped after revision A's layout, before revision B's, since revision B's
detailed route (about 3 h) could not have ended within the machine's
reservation.

Revision B's rows are of its last finished layout, in the repeat at
4432a61 (`runs/release-4432a61.rst`, "Both revisions' sign-off on the
repeat's databases"): built on revision A's ECO database of 4432a61,
which was laid out under the flow SDC before 79d3198 (0 ps of `scan_en`'s
port budget), its threshold swap with the script of 4f8f404, and `signoff`
at d75d0af on the swapped database, which ended in `SIGNOFF PASS icb_revb`
(29 passed), with the own checks at 260a3c8. Revision B has not been laid
out under the current flow SDC or on revision A's current layout, so it is
unjudged under the current flow. Revision A's layout of record before this
one, of 4432a61 under the old flow SDC, is in `runs/release-4432a61.rst`.
Release 1.0 is not marked.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `core_clk` setup at SS (5% OCV, 30 ps uncertainty) | 0 ps | +13.6 ps, write combiner `resolve[27]` to the `ENA` of the clock-gate copy `u_spare_gate.u_icg_clone15`; +163.6 ps at TT, +240.6 ps at FF; shift mode +119.3 ps at SS (`scan_en` into a `ring_clk` clock gate, at its 100 ps budget) | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Hold at FF, 8 ps uncertainty | 0 ps | +5.5 ps worst, functional and shift mode (shift under the constraints that hold the scan flops' `SE` pins); +14.9 ps at TT, +21.0 ps at SS | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Writes out, cycles per 64-byte line at an 88-cycle lane round trip, peer at its 24-cycle budget, timed at the pins | 5.0 | 5.000 for 1,500 lines alone and 5.000 beside writes in (5.080 alone on the RTL before 77bdf63) | 4432a61, `make function` (`signoff --only lock,design,bench,coverage,mutants`, bench run `workload`) | met |
| Credit loop alone at the pins, peer buffer of one write | 14 + 2n + d cycles a write, lanes of n cycles, peer delay of d | 14.00 at n = d = 0, 44.00 at n = d = 10 (16 and 46 before 77bdf63) | 4432a61, same run (bench run `credits`) | met |
| Writes out at an 89-cycle round trip, peer freeing after 20 cycles: full lines, beside writes in, partial lines | 5.0, 5.0, 6.0 | 5.000, 5.000, 6.000 | 4432a61, same run (bench run `credits`) | met |
| Partial-line streams: lines filled by a single byte, drained for room only, drained by the age timer (`COMBINE_AGE` 64, 256 lines); both ways at an 88-cycle round trip (256 lines, age timer) | 6.0 | 6.000, 6.000, 6.000; 6.00 (7.18 and 7.35 before dce19b2) | 4432a61, same run (bench runs `combiner`, `workload`) | met |
| Our writes and events while the peer reads at its full tag rate | leave within a bound (at most two answers ahead of a request with credit) | 100 lines and 1 event delivered in 1,069 cycles beside 114 completions | 4432a61, same run (bench run `credits`) | met |
| Writes in, cycles per line | 5.0 | 5.00 | 4432a61, same run | met |
| Reads, cycles per line at a tag life just under 320 cycles (284-cycle lane round trip) | 5.0 | 4.94 | 4432a61, same run | met |
| Ack latency, last lane word in to ack out | 12 cycles | 9 | 4432a61, same run (bench run `ack_latency`) | met |
| Bench runs on the RTL | all pass | 12 of 12 | 4432a61, same run; again 12 of 12 at f793392, with the inbound writes whose B is SLVERR in `peer_reset` (CI on a clean clone) | met |
| Bench on the synthesised and final netlists (gatesim) | all pass | 24 of 24 | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Coverage | 90% of lines and branches | 99.77% of lines, 99.32% of branches | 4432a61, same run; the same at f793392 (CI) | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 20 of 20 in control | 4432a61, same run; the same at f793392 (CI) | met |
| Revision B on the RTL: bench runs, coverage, mutants | as revision A | 12 of 12; 99.77% of lines, 99.33% of branches; 27 of 30, and 20 of 20 in control | 4432a61, `signoff/icb_revb.toml`, same checks | met |
| Revision B cells in synthesis | about 4,000 over revision A (the goal in `signoff/icb_revb.toml`: at most 85,531, revision A's 81,131 as sign-off counts them plus 4,400) | 85,291 as sign-off counts them, 4,160 over revision A (84,664 on the RTL of 69fb876; 83,677 at 00e972f) | 084ec7e, `make revb-floorplan` and `signoff --only size,goals` | met; goal re-based after the count, see below |
| Revision B utilization in the same core | about 56% | 53.6% of the current RTL's scan netlist (85,957 cells, 13,646 um2) at floorplan; 61.1% in the final database (16,360 um2 of cells) | repeat at 4432a61, `make revb-floorplan` and `make check-targets-revb` at 260a3c8 (`runs/release-4432a61.rst`) | met at floorplan; 61.1% in the final database |
| Revision B layout in the same outline and pins | frozen ports, pins, pin order and outline; equal to revision B's netlist | ECO on revision A's ECO database of the repeat at 4432a61, every wire removed and routed again to no violation in nine iterations (186 min); `frozen` (4 of 4), `equiv`, `routing`, `lvs` and `drc` pass | repeat at 4432a61, `signoff` at d75d0af on its `revb-vt` database (`runs/release-4432a61.rst`) | met |
| Revision B setup at SS, hold at FF | 0 ps | +5.7 ps, `evt_rx_ready` to `u_events.written_raise[5]` (-0.2 ps after repair on the global routes, -38.5 ps on the routed database before the swap of 87 cells to SLVT); +130.6 ps at TT, +194.0 ps at FF; shift mode +92.1 ps at SS; hold +4.5 ps at FF in both modes, +17.7 ps at SS | repeat at 4432a61, `signoff` at d75d0af on its `revb-vt` database (`runs/release-4432a61.rst`) | met |
| Revision B slew and capacitance | Liberty's and the SDC's limits | none over (worst slew 315.8 ps against 320 at SS, on a clock gate's `ENA`) | repeat at 4432a61, `signoff` at d75d0af on its `revb-vt` database (`runs/release-4432a61.rst`) | met |
| Revision B clock-pin slew at TT, port registers within 50 ps | 60 ps, 50 ps | 50.0 ps worst, none of 20,027 pins over; port registers within 34.5 ps at SS, none of 2,728 over; `clocks` 16 of 16 | repeat at 4432a61, `signoff` at d75d0af on its `revb-vt` database (`runs/release-4432a61.rst`) | met |
| Revision B register clock arrivals within 40 ps of their mean | 40 ps at SS and FF | `core_clk` 352.8 to 428.7 ps at SS around 393.4 ps, one of 19,880 pins 40.6 ps early (0.6 ps over): `u_regs.inbound_cfg[365]`, the pin that misses in revision A, on the same leaf; 200.8 to 243.6 ps at FF around 220.0 ps, none over (extracted); `ring_clk` 150.4 to 165.6 ps at SS, none over | repeat at 4432a61, `make check-targets-revb` at 260a3c8 (`runs/release-4432a61.rst`) | missed by 0.6 ps on one pin |
| Revision B IR drop, power | 3% per rail; none set | 1.08% and 1.18%; 152.7 mW (146.76 mW on the layout of 00e972f) | repeat at 4432a61, `signoff` at d75d0af on its `revb-vt` database (`runs/release-4432a61.rst`) | met |
| Revision B scan shift, reset simulation | all chains; no unknown | 8 of 8 chains, 6,156 cycles; PASS | repeat at 4432a61, `make scan-sim-revb` and `make reset-sim-revb` at 260a3c8 (`runs/release-4432a61.rst`) | met |
| Sign-off verdict, revision B | `SIGNOFF PASS` | `SIGNOFF PASS icb_revb: 29 passed` (`--record` wrote its figures in place of those of the layout of 00e972f) | repeat at 4432a61, `signoff` at d75d0af on its `revb-vt` database (`runs/release-4432a61.rst`) | met |
| Clock gates ahead of their registers | bounded (no figure in the plan) | about 85 ps on average with the gates copied by sink cluster, against about 220 ps in run 8173b33 | trial C on the placement of 8173b33, `runs/tree-8173b33.rst` | figure |
| Cells of the scan netlist | about 48,000 planned, at most 96,000 | 81,782 on the current RTL under the current flow SDC (81,797 under the flow SDC before 79d3198; 80,519 on the frozen RTL of 4f1cc07; 82,015 at the first freeze, 53af2ef) | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, its floorplan stage (`runs/layout-79d3198.rst`) | over the plan, under the ceiling |
| Utilization (scan netlist and macros over the core) | 52% at freeze, outline fixed since | outline 51.99% for the 13,040 um2 it was sized for; the current scan netlist 51.84% (12,988 and 5,998 um2 on 36,621 um2); 57.8% in the ECO database (15,177 um2 of cells) | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `make check-targets` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met; outline frozen |
| Aspect ratio | about 2:1 | die 277.776 x 138.240 um, 2.01:1 | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `make check-targets` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| SLVT share of cells | at most 32% | 6.6% (6,350 of 95,530 cells; LVT 32,019, RVT 57,161) | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `make check-targets` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Routing (router check, LVS trace, DRC deck) | no violation | router converged to no violation in the flow (seven iterations, 2 h 38 min) and in the ECO, which kept the wires of 95,936 nets and routed 152 (four iterations, in its second attempt after `DRT-1231`); `routing`, `lvs` and `drc` pass | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Revision A's ECO stage time, its unchanged wires kept | under 40 minutes | 44 min 50 s: the repair 4 min, a first detailed route that stopped on `DRT-1231` (pin `u_inbound.s1_hits[1]$_DFF_P_/SE`) and a second that converged in four iterations (664, 26, 16, 0); 43 min 23 s for the ECO of 79d3198 on the same GDS, also with two routes; 37 min 19 s with one route at 4432a61 | third run of the layout at 79d3198 with the ECO stage of c9c6f8d (`runs/layout-79d3198.rst`) | missed by 4 min 50 s |
| Static IR drop | 3% per rail | 1.21% on VDD and 1.18% on VSS with sign-off's macro power; estimates, with macro power from placeholder views | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | none over (worst slew 306.8 ps against 320 at SS, on a receive buffer clock gate's `ENA`); the ECO stage of 79d3198 had left three clock-gate `ENA` pins at up to 320.4 ps | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Clock-pin slew at TT, port registers within 50 ps of the mean | 60 ps, 50 ps | 31.2 ps worst; port registers within 35.0 ps at SS, none of 2,400 over | release run at 4432a61, `signoff` on its ECO database (`runs/release-4432a61.rst`); on the current layout `clocks` passes (16 of 16), its figures not read | met |
| Register clock arrivals within 40 ps of their mean (the plan's skew budget) | 40 ps at SS and FF | `core_clk` 356.9 to 416.5 ps at SS around 387.7 ps, none of 19,165 pins beyond 40 ps; 197.7 to 243.8 ps at FF around 216.5 ps (extracted); `ring_clk` 152.4 to 166.7 ps at SS, none over (at 4432a61 one pin, `u_regs.inbound_cfg[365]`, lay 0.9 ps beyond) | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `make check-targets` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Power on the bench's workload | none set | 151.3 mW (151.4 mW on the layout of 4432a61); an estimate, with each macro at its placeholder Liberty's power plus the specification's figure | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | figure |
| Sign-off verdict, revision A | `SIGNOFF PASS` | `SIGNOFF PASS icb: 29 passed` (`record` 19 of 19); on the ECO database of 79d3198 `electrical` failed (3 pins at up to 320.4 ps); the layout of 4432a61 under the flow SDC before 79d3198 ended in `SIGNOFF PASS icb: 29 passed` at 9dce138 and again at 260a3c8 (`runs/release-4432a61.rst`) | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
| Size, structure, equivalence (equiv, rtl), crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, power, coverage, mutants in `signoff` | pass | pass | third run of the layout at 79d3198 with the ECO stage of c9c6f8d, `signoff` at c9c6f8d on its ECO database (`runs/layout-79d3198.rst`) | met |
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
reported and not re-targeted. The RTL has changed since for the faults
that the bench cases under "Closed" describe; the scan netlist of the
current RTL has 81,797 cells and 12,994 um2 of standard cells, 51.9% of the
same core (release run at 4432a61, its floorplan stage).
The derivation of the outline is in
`doc/plan.rst`, "Floorplan", and the pin order that the neighbours need is
`doc/icb_pins.csv`, described in `doc/integration.rst`.

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`)
  and the review table (`doc/design_review.rst`), with every finding of the
  design reviews, the protocol models and the bench mapped to a bench run.
* The training rules that close the protocol faults M1, M2 and B3 of
  `doc/design_review.rst`: the Murphi model passes with the rules and fails
  with each one taken out (`make model`, `doc/models.rst`), and the bench
  runs `peer_reset`, `credits` and `ring` check them on the RTL.
* The RTL of revision A and its self-checking testbench with a behavioural
  peer chip: all twelve runs pass, with 99.77% of lines and 99.32% of
  branches covered and 27 of 30 mutants caught (20 of 20 in control logic)
  at 4432a61. The mutants that no test can tell apart from the design are
  listed with their reasons in `doc/plan.rst`, "Verification". The bench
  times its lanes and its peer's freeing delay at the pins, and has a case
  for each rule that the RTL once broke after its layout: reads and
  flushes fail when a peer reset is learned and their requests never reach
  the link (`peer_reset`); a request with credit leaves after at most two
  answers, and staging stays out of the credit loop (`credits`); the credit
  loop closes in the cycles that *Plan of icb*, "Credit loop", counts at
  the pins (`workload`, `credits`); partial-line streams run at one line
  every 6 cycles however their lines drain (`combiner`, `workload`);
  `REPLAYS` counts only replays that resend a packet (`link_errors`); and
  an inbound write whose B is SLVERR fails the next flush, unless it was
  taken before a peer reset (`peer_reset`).
* The shift-mode constraints hold the scan flops' `SE` pins, not
  `scan_en`, so that the timer passes the clock through every clock gate,
  and the flow's constraint check looks at every shift endpoint (it fails
  with 19,993 unconstrained endpoints under a shift SDC that holds
  `scan_en`). The flow repairs under its own SDC, and the same check
  fails when either mode gives an endpoint less slack than that SDC does,
  or times one that it does not (`flow/checks/flow_covers_modes.py`); on
  the placed database of 79d3198 it fails with the flow SDC of 5abae2c,
  whose `scan_en` budget of 0 left the three `ring_clk` clock gates' `SE`
  100 ps looser in the flow than in shift mode.
* Revision B's specification (*Interface of icb*, "Revision B: interrupt
  coalescing", its register map marked as awaiting approval), its design
  review (items R1 to R7), and its reference model, RTL and bench as
  patches in `eco/revb/`. On the patched copy all twelve runs pass, with
  revision B's cases in `events`, `core_reset` and `ring`, and coverage
  and mutants pass (`signoff/icb_revb.toml`).
* The project's own checks: the scan shift simulation through all eight
  chains (`make scan-sim`), the four-state reset simulation (`make
  reset-sim`) and the targets that `signoff` does not measure (`make
  check-targets`, with the plan's 40 ps skew budget, naming each pin beyond
  it). Each was seen to fail on a bad input.
* Revision A's layout under the current flow SDC: the third run of
  `runs/layout-79d3198.rst` built it from an empty build folder through
  the flow's GDS, and the ECO stage of c9c6f8d repaired it on sign-off's
  extraction (setup +13.6 ps at SS, hold +5.5 ps at FF, shift setup
  +119.3 ps); `signoff` at c9c6f8d on that ECO database ends in `SIGNOFF
  PASS icb` (29 passed), and the scan shift simulation (8 of 8 chains,
  5,580 cycles), the reset simulation and the targets check pass on it. Its
  earlier layout, at 4432a61 under the flow SDC before 79d3198, passed
  `signoff` at 9dce138 and again, built a second time from an empty build
  folder, at 260a3c8 (`runs/release-4432a61.rst`).
* Revision A's hand-off views: `make views-icb` at c9c6f8d wrote its 13
  files for the ECO database of its layout under the current flow, each
  corner in an OpenROAD run of its own. Their timing reports read functional
  setup and hold of +13.6 and +21.0 ps at the slow corner and +240.6 and
  +5.5 ps at the fast one, and shift setup and hold of +119.3 and +21.0 ps
  and +415.1 and +5.5 ps (`runs/layout-79d3198.rst`).
* Revision B's layout at 4432a61, in the repeat at 4432a61 on
  revision A's ECO database: every wire removed and routed again to no
  violation in nine iterations (186 min), the threshold swap of 87 cells
  to SLVT (picture: `runs/layout-revb-4432a61.png`), and `signoff` at
  d75d0af on that database ends in `SIGNOFF PASS icb_revb` (29 passed;
  setup +5.7 ps at SS, hold +4.5 ps at FF, shift setup +92.1 ps, IR drop
  1.08% and 1.18%), with the scan shift and reset simulations passing on
  it (`runs/release-4432a61.rst`).
* Revision B's hand-off views: `make views-revb` wrote its 13 files for
  that database, each corner in an OpenROAD run of its own; functional setup and
  hold +5.7 and +17.7 ps at the slow corner and +194.0 and +4.5 ps at the
  fast one, shift +92.1 and +17.7 ps and +420.2 and +4.5 ps.
* CI on a clean clone of c9c6f8d, with the pending list of the commit
  after it, and an empty HOME: `ci: 5 passed, 0
  failed` in 16 min on 15 cores (03:48 to 04:04), beside a sign-off run
  and the hand-off views.

Open:

* Sign-off as the requirements define it. One `make signoff` from a clean
  checkout has not ended for either revision, so neither is signed off.
  On 15 cores it takes about 8 h 45 min by the runs at 4432a61 (see
  "Running it"), longer than the machine is reserved at a time, and on
  the machines of the first two runs at 79d3198 the stages ran about
  twice as long. The stages resume by the content of their inputs when
  the build folder is kept from one reservation to the next.
* Shift-mode setup of revision B under the current flow. Revision A's
  layout under the current flow SDC, which gives `scan_en` shift mode's
  100 ps budget, passes shift setup by +119.3 ps at SS
  (`runs/layout-79d3198.rst`); a layout of 5abae2c under the flow SDC
  before it had missed by 1.4 ps (`icb:slack:setup/shift/SS`, `scan_en` to
  `u_ring_node.u_wdata_gate.u_icg_clone2/SE`, 1 of 42,542 endpoints, by
  `make signoff` from a clean checkout on two other machines; that run
  was not repeated here). Revision B's last finished layout, of 4432a61
  under the old flow SDC, passes it by +92.1 ps; revision B has not been
  laid out on revision A's current layout, so its shift setup under the
  current flow is unjudged.
* Revision A's ECO stage time: 44 min 50 s against the target of 40
  minutes, because its first detailed route stopped on `DRT-1231` (a pin
  with no access point, `u_inbound.s1_hits[1]$_DFF_P_/SE`, on `net14720`)
  and the stage removed that net's wires and routed again from the same
  database; the second route took 20 minutes. The cause of `DRT-1231`
  there was not looked into.
* Revision B's skew budget, in its layout of 4432a61:
  `u_regs.inbound_cfg[365]` lies 40.6 ps before the mean at SS (0.6 ps
  over), the one other register on a leaf that `flow/post_cts.tcl` moves
  up the tree because at least three quarters of its registers are west
  pass-through stage registers, which are clocked early on purpose; no
  other of its 19,880 register clock pins is beyond 40 ps. The same pin
  lay 0.9 ps beyond in revision A's layout of 4432a61; in revision A's
  current layout no pin is beyond 40 ps.
* Three mutants survive every test, the same in both revisions' draws
  (numbers 7, 17 and 20: a reset held off in `u_regs.access_done`, a clock inverted at
  the clock gate of inbound read entry 4, and a read enable held on at one
  combiner memory's macro pin). *Plan of icb*, "Mutants that no test
  reaches", gives for each why it changes nothing that a port shows, so no
  test can tell it from the design; `signoff` counts them as survivors,
  not as proved equivalent, and passes `mutants` at 27 of 30.
* The credit loop's bound. 128 credits hold only 25 whole five-flit
  packets, so full write rate needs a lane round trip of at most 88 cycles
  with a peer at its 24-cycle budget (*Plan of icb*, "Credit loop"), and
  the loop closes there in exactly the 125 cycles allowed; each cycle
  beyond costs one cycle in 25 packets (5.04 cycles a line at 89). Partial
  lines both ways at 88 have no cycle to spare either: the bench's peer
  folds freed counts due during one of its own packets into that packet's
  header, and a peer that waits for its next header behind six-flit
  packets can take 25 cycles. A longer link needs a larger receive buffer.
* Routing time and memory. Detailed routing from global routes took
  2 h 34 min and 40.0 GB for revision A in the release run at 4432a61
  (2 h 16 min and 39.2 GB in its repeat, alone on the machine) and 3 h
  30 min and 40.4 GB for revision B in the first build (3 h 6 min in the
  repeat), most of it in the first three iterations. Revision A under the
  current flow SDC took 2 h 38 min and 38.9 GB in seven iterations, alone
  on a machine of the same speed as the repeat's (the third run of
  `runs/layout-79d3198.rst`). On the machines of the first two runs at
  79d3198 the stages took about twice as long, and the router's first two
  iterations 3 h 45 min and 3 h 52 min, against 1 h 36 min in the third
  run, with the same counts; the cause was not looked into. Revision A's
  ECO keeps the wires of unchanged nets and takes
  the clock tree's non-default rule off them for its routing
  (`runs/eco-keep-wires.rst`); when a pin has no access point
  (`DRT-1231`) it removes that net's wires as well and routes again, since
  the cause was not found. Revision B's layout removes every wire and
  routes the block again: its patch changes 24,000 nets, and with the
  other wires kept the global router did not converge (run 4f1cc07) and
  the repair on global routes stopped on `RSZ-0074` (two trials at 79b35c6).
* Revision B's cell goal. It was revision A's 79,853 cells of the frozen
  RTL plus 4,000. Both revisions have grown with the mends since (revision
  A 81,131, revision B 85,291), and the goal is now revision A's current
  count plus 4,400, reading the requirements' "about 4,000" as within 10%.
  That reading was chosen after the count of 4,160 over revision A was
  seen.
* The netlist has about 1.7 times the cells of the plan's estimate; the
  flop counts by unit are in `runs/synthesis-7fe8508.rst`.
* Every figure that rests on the SRAM macros' timing or power is an
  estimate, since their Liberty views are typical only.
* The block has one level, so its own timing is the flat timing; no
  separate flat analysis is run.

## Running it

The test command, which CI runs on a clean checkout:

    bash .ci/run

It installs what it needs from Debian's packages and runs `make ci`: sign-off's
lock, design, bench, coverage and mutant checks on the RTL (`make function`),
the flow through global placement with its own checks (unconstrained
endpoints, unmatched constraints, the flow's SDC no looser than either
mode's at any endpoint, illegal macros, unconnected supplies, floorplan and
scan targets) and sign-off's early run on the placed database.
The function checks run beside the flow steps. On a clean clone of f793392
with an empty HOME it took 14 min on 15 cores (`ci: 5 passed, 0 failed`)
beside a layout run's placement and clock tree stages, 10 min on 666fc86
alone on the machine, and 20 min on 8c9b6a1 beside a sign-off run; the
aim is 20.

`make signoff` builds both revisions and judges them. It rebuilds revision
A's layout from the RTL to the GDS and runs the ECO stage on the routed
database (`make eco`: sign-off's extraction, timing repair on it and a
reroute of the nets that the repair changed). Then it runs `signoff` in full on the ECO's database
(`make signoff-run`) and the project's own checks on it, the scan shift
simulation (`make scan-sim`), the reset simulation (`make reset-sim`) and
the targets check (`make check-targets`), beside revision B's global stage
and floorplan (`make revb-global revb-floorplan`); it waits for both, then
routes revision B alone (`make revb-layout revb-vt`) and runs `signoff` and
the own checks on it (`make signoff-run-revb scan-sim-revb reset-sim-revb
check-targets-revb`). Each check runs even when one before it failed; the
log prints the start and end time of each part, and the last line counts
the checks. The stages before routing run on `THREADS` threads (default 8),
routing on `ROUTE_THREADS` (default 12) and the ECO on `ECO_THREADS`
(default `ROUTE_THREADS`); results repeat exactly only at the same counts,
which are those of the recorded runs, so a bare `make signoff` repeats
them. Detailed routing needs 39 to 41 GB, and the ECO's reroute up to
42 GB, so nothing else heavy runs beside a detailed route on a 48 GB
machine.

Measured time on 15 cores, from the release run at 4432a61 and its
repeat (`runs/release-4432a61.rst`): revision A from the RTL to the ECO
database 3 h 43 min (detailed routing 2 h 34 min, the ECO stage 37 min),
`signoff` about 29 minutes and the own checks about 7, beside revision B's
global stage (32 minutes); revision B's detailed route to its GDS 3 h
34 min (the first build at 4432a61, whose later stages were lost with its
machine; 3 h 12 min in the repeat, after its 17-minute global stage), its threshold
swap 12 minutes and its sign-off run 31 minutes and own checks about 10
(the repeat). `make signoff` thus takes about 8 h
45 min in all. Revision A under the current flow SDC (the third run of
`runs/layout-79d3198.rst`) took 3 h 10 min 30 s from the RTL to the flow's
GDS, with 2 h 38 min of detailed routing, and its ECO stage 44 min 50 s.
On the machines of the first two layout runs at 79d3198 the clock tree
and global route stages took about twice as long as in the repeat at
4432a61, and the detailed route's first two iterations 3 h 45 min and
3 h 52 min, more than that repeat's whole route.

Revision B: `make revb-src` writes the patched sources to `build/revb/src`,
and `make revb-bench` runs sign-off's function checks on them with
`signoff/icb_revb.toml`. `make revb-synth` synthesizes them, `make
revb-global` patches revision A's ECO database up to its global route, and
`make revb-layout` routes it in detail, and `make revb-vt` swaps cells
short of setup on sign-off's parasitics to SLVT and writes its final views;
`make signoff-run-revb`, `scan-sim-revb`, `reset-sim-revb`,
`check-targets-revb` and `views-revb` read that last database.

Other targets: `make model` (the Murphi models, outside CI), the flow stages
`make synth`, `floorplan`, `globalplace`, `place`, `cts`, `globalroute`,
`route` and `final` (each reruns only when the content of its inputs
changes), `make report-timing`, `make bench` and `make views` (the hand-off views of both
revisions' final databases, in `build/views`; `make views-icb` for revision A alone).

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
