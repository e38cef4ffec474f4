# AOB

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. It turns
network fetch-add, swap and compare-swap requests from two transport pipes
into PCIe FetchAdd, Swap and CAS requests with 64-bit operands, keeps
same-address requests in arrival order, replays failed attempts up to a
programmed limit, and returns each result to its stream in request order. It
is one flat ASAP7 block at 1.0 GHz with nine SRAM macros, a 608-bit DMA
pass-through, full scan, clock gating and spare cells for a metal-only B1
respin.

<img src="runs/layout_a0.png" width="240" alt="AOB A0 routed layout, run close-5">

**Release 1.1, not signed off.** The git tag `release-1.1` marks it, at
the commit that records run close-8. Both steppings pass `signoff run
--release` with the locked limits compared, from one build folder, and
B1's held route moves no net that the changes do not touch; signoff/pending
is empty. The release is not signed off because no single clean
`make signoff` has signed off both steppings, and one of B1's own checks
fails:

- Run close-8, in a fresh clone beside the checkout with an empty build
  folder: `make signoff SIGNOFF_FLAGS=--release` of f5d8e3e built A0 and
  signed it off (SIGNOFF PASS, 29 passed, lock and record included; setup
  +16.2 ps at SS, hold +8.6 ps at FF, the same figures as close-7). Its B1
  respin, the first with tie-net pruning, was stopped when the held route
  could not end clean: the pruning had dropped the router's minimum-area
  patches. After two script fixes (e95f3cd, 9c56ee6), `make
  signoff-respin SIGNOFF_FLAGS=--release` in the same build folder made B1
  and signed it off: SIGNOFF PASS, 30 passed, `nets_rerouted` 72, the
  number of nets that the changes touch. B1's views were written and read
  back.
- In that run `checks/eco_gates.py` listed `spare_1_1_mux2` as a spare in
  no change, so `make b1-checks` failed; the respin puts it in the
  Completer Abort change (20 gates, within 30). The check's attribution is
  open.

The table's A0 figures come from close-5 (commit f24b905) and B1's from
close-6 (commit f9d9b5d), the pair that was first signed off together.
Close-8's figures for both steppings are in runs/respin_b1.rst, section
Release Run close-8: A0 equal to close-7's, B1 within 0.2 ps of its A0 in
setup and hold.

## Targets

| Target | Goal | A0 | B1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed, 7 with nothing to judge); with `--release` and lock, 29 passed | SIGNOFF PASS with `--release` (30 passed, 4 with nothing to judge) | close-5, close-6 |
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +11.6 ps at SS, +181.6 ps at TT, +244.8 ps at FF (func); +387.7 ps at SS (shift) | +11.8 ps at SS, +181.0 ps at TT, +245.9 ps at FF (func); +250.5 ps at SS (shift) | close-5, close-6 |
| Hold | met at SS, TT and FF, both modes | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | close-5, close-6 |
| Clock-pin slew at TT | at most 60 ps | 46.7 ps worst | 46.7 ps worst | close-5, close-6 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss; worst slew 285.9 ps at SS, 265.6 ps at TT, 272.7 ps at FF | no miss; the same worst pins | close-5, close-6 |
| DRC | clean | clean on the 62 of 308 windows that the deck ran (markers in 17 rules that stock blocks break too, not judged) | the same | close-5, close-6 |
| LVS, routing | clean | no open, short or router violation | no open, short or router violation | close-5, close-6 |
| Equivalence | against the stepping's RTL | pass | pass, against the patched B1 RTL | close-5, close-6 |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | close-5, close-6 |
| Metal-only respin | no cell added, removed, resized or moved; base layers unchanged | not applicable | frozen check pass (0 of each); XOR of the layers below M1 empty on 18 layers (`checks/gds_xor.py`) | close-5, close-6 |
| Gates of each change | at most 30, spares only, pins clear of A0's wires | not applicable | credit reserve 18, Completer Abort 20 (two of them spare flops) | close-6, `checks/eco_gates.py`, runs/spares_b1.txt |
| Only touched nets rerouted | 0 other nets; `nets_rerouted` at most the touched nets | not applicable | 0 other nets; `nets_rerouted` 71 of 71 (close-6), 72 of 72 (close-8) | close-6, close-8, `checks/eco_routes.py` |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 41.4 ps worst | 41.4 ps worst | close-5, close-6 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 324.9 to 451.2 ps at SS (skew 126.3 ps), 238.9 to 340.8 ps at TT (101.9 ps) | the same to 0.1 ps | close-5, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.80% (19.6 mV, VSS) | 2.80% | close-5, close-6 |
| Power | measured | 57.9 mW at TT on the workload | 57.9 mW | close-5, close-6 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | 49,381 logic cells of the B1 source (53,752 synthesized) | close-5, close-6 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | the same | close-5, close-6 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,094 placed cells | 38 of them used | close-5, close-6 |
| `host_interval_cycles` | at most 9.0 | 8.62 | 8.62 | close-5, close-6 |
| `peak_interval_cycles` | at most 2.0 | 2.00 | 2.00 | close-5, close-6 |
| `ingress_latency_cycles` | at most 7 | 5 | 5 | close-5, close-6 |
| `response_latency_cycles` | at most 7 | 5 | 5 | close-5, close-6 |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | 99.7% and 99.4% | close-5, close-6 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | close-5, close-6 |
| Own checks | pass | four-state, utilization (52.5%), SLVT share (6.5%), floorplan targets, IR estimate, spare distance, clock tree, scan flush (16 chains), read-back pass | gate count, base-layer XOR, rerouted nets, floorplan targets, four-state, SLVT share, spare distance, clock tree, scan flush (16 chains) pass | close-6 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. Its last edit, in ed19ec7,
moved the B1 branches into patches under eco/, and the A0 netlist it
synthesizes is the same line for line once the src attributes are left out.

Closed: the specification (doc/), the protocol models, the RTL and its B1
patches, the testbench with all twelve runs passing on A0 and on B1, the
constraints of both modes, and a flow that builds both steppings by one
command with fixed thread counts. In close-5, one `make signoff` from a
clean checkout gave SIGNOFF PASS for aob-a0 and aob-b1. In close-6, B1's
held route changed no net outside the 71 that the changes touch, and both
steppings passed `signoff run --release` with the locked limits compared,
from close-5's A0 database. In close-7, one `make signoff` from a clean
clone of b332585 signed A0 off with `--release` and the locked limits compared,
and its own checks and read-back passed. signoff/pending is empty.
doc/integration.rst gives the views and figures.

Open:

- No single clean `make signoff` has signed off both steppings. Close-8
  signed both off from one build folder, but in three invocations, with
  the respin scripts changed twice between A0's sign-off and B1's.
- `checks/eco_gates.py` now takes each change's spares from the respin's
  record (`reports/eco_changes.txt`) and checks it against the netlist:
  every spare off its tie net recorded under one change, every recorded
  spare off its tie net, and no spare that the wiring (its cluster, or a
  spare so placed that it drives or reads) puts in one change recorded
  under the other. On close-8's B1 netlist it passes, with `spare_1_1_mux2` placed by
  the record alone (tests/eco_gates_test.py, 10 cases, 7 bad inputs that
  must fail). The rule trusts the change scripts' record for a spare that
  neither drives nor reads another of the change's spares. It has not yet run in a
  release build.
- A taken spare's tie net keeps its A0 wires less the branches to the
  pins that left it (`prune_tie_wire` in eco/wires.tcl,
  tests/prune_tie_wire_test.tcl, 15 cases, 3 of them bad inputs that must
  fail). Close-8's third respin is the one that ran through with it.
- The goal on `nets_rerouted` is written by the respin itself
  (`$build/flow/b1/nets_rerouted.toml`, included by `signoff/aob-b1.toml`),
  its max the number of nets that the changes touch on the A0 database in
  hand: 71 on close-5's A0, 72 on close-7's and close-8's. Without a respin's build
  folder, `signoff validate signoff/aob-b1.toml` stops on the missing file.
- In the release builds close-6 and close-7 the clock-tree stage wrote
  other bytes from close-5's spares database, while nine other runs of it,
  from the command line and by `make`, repeated close-5's. Close-8's A0
  gave close-7's figures, not close-5's (no byte comparison: the earlier
  databases were gone). The cause was not found, so a clean build does not
  repeat close-5's A0.
- The held route's rule check (`drt::check_drc` on the whole die, eight
  threads) holds about 40 GB; close-7's respin step peaked at 42.6 GB of
  the machine's 47. `make signoff` now runs every step alone. A check
  limited to the touched nets' region or to fewer threads has not been
  tried.
- The ECO's retry on DRT-1231 passed the stopping pin on close-6's database
  (test access-2), but that route was not run to its end; close-7 did not
  need the retry.
- The DRC deck of the sign-off runs on 62 of the die's 308 windows; the
  routing and LVS checks, which cover the whole die, found no short.
- Setup lost 63 ps from global route to extraction in close-2, close-4
  and close-5, from coupling that the estimate leaves out in one
  u_completion cone. The ECO repairs it.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).

CI: `.ci/run` from a clean clone of 44c20d1, with an empty HOME, gave 7
passed, 0 failed in 14.5 minutes (the seventh step is the tie-net pruning
test), with nothing else running on the machine. Later commits change only
records and documents.

## Hand-off Views

`make handoff` and `make handoff REV=b1` write each stepping's views into
`build/handoff/a0/` and `build/handoff/b1/` from its final database. The
views and their read-back at a chip level are described in doc/integration.rst.

| View | Contents |
|---|---|
| `aob.gds` | Final GDS with the kit's cells merged in |
| `aob.lef` | Abstract: signal pins on their edges, `VDD` and `VSS` on the M9 straps |
| `aob_SS.lib`, `aob_TT.lib`, `aob_FF.lib` | Timing views of mode `func`, each written in a session of its own corner, from the constraints without `set_driving_cell` |
| `aob.v` | Final netlist with the scan chains and spare cells |
| `aob_SS.spef`, `aob_TT.spef`, `aob_FF.spef` | Parasitics of each corner |
| `aob_func.sdc`, `aob_shift.sdc` | Constraints of each mode |
| `eco/` | The B1 respin scripts and RTL patches |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/aob.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement (`make ci-place`), then the early
sign-off checks on the placed database and the floorplan and scan targets
(`checks/floorplan_targets.py`). Beside both it runs the B1 bench and the B1
four-state check on the patched copy, and it prints `N passed, N failed`.

Other entry points:

| Command | What it does |
|---|---|
| `make bench`, `make bench-b1` | The twelve testbench runs on the A0 RTL, or on the B1 copy |
| `make b1-source` | The B1 RTL and testbench: the patches of eco/ applied to a copy under build/b1 |
| `make model` | The three Murphi protocol models (needs the `rumur` package; outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan-flop swap and placement |
| `make checks` | The project's own checks on the built databases |
| `make layout` | The stages after placement: spares, clock trees, routing, the timing ECO, fill and GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, respin files |
| `make readback`, `make readback-test` | The views read back at a chip level, and the read-back seen to fail on a bad abstract |
| `make signoff` | Both revisions, one step at a time: the tool check, the A0 layout, views, `signoff run signoff/aob.toml`, A0's own checks and read-back, then the B1 respin, and after a respin that wrote its database, B1's sign-off, checks, views and read-back. Each step's wall time and peak memory go to `build/flow/step_memory.txt` |
| `make signoff-respin` | The B1 half of `make signoff` on the A0 database in the build, its steps added to `build/flow/step_memory.txt` |
| `make tools`, `make tools-test` | Every program and Python module that the build calls, named where missing; the check on a PATH without `xvfb-run` and `iverilog`, where it must fail |
| `make b1`, `make signoff-b1` | The B1 respin on the routed A0 database (`B1_START`): the changes from spares whose pins A0's wires leave clear, the route of the touched nets with every other net held as special wires, and the splice of that wiring, repeated while the router's checker finds markers on touched nets; and its sign-off with `signoff/aob-b1.toml` and the B1 checks |
| `make b1-checks`, `make b1-tests` | Gate count of each change, base-layer XOR, rerouted nets and the own checks on B1; those checks on bad inputs |

Stage thread counts are fixed in mk/flow.mk (8, and 12 for detailed routing
and the ECO) and mk/b1.mk (8 for the B1 respin), because the tools repeat a
result exactly only at the same count. Even so, the clock-tree stage did
not repeat close-5's database in the release builds close-6 and close-7
(see Open). `build/` is a link to a folder under /var/cache, made by hand and
never committed.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3, `patch`, `xvfb-run` (Debian package xvfb,
for the layout pictures of the finish stage) and, for the models only,
`rumur` from the Debian packages. `make signoff` checks these first and
names any that is missing. Only SIGNOFF PASS from
`signoff run signoff/aob.toml` counts as signed off.

## Documents

- doc/plan.rst: the AOB Design Plan, the specification with floorplan and clocking
- doc/interface.rst: the AOB Interface Specification, ports, registers and outcomes
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the run table and the records of runs that decided something
- runs/closure_a0.rst: the closing work on A0 and its closing run close-1
- runs/respin_b1.rst: the B1 held route and runs close-6, close-7 and close-8
