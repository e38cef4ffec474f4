# AOB

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. It turns
network fetch-add, swap and compare-swap requests from two transport pipes
into PCIe FetchAdd, Swap and CAS requests with 64-bit operands, keeps
same-address requests in arrival order, replays failed attempts up to a
programmed limit, and returns each result to its stream in request order. It
is one flat ASAP7 block at 1.0 GHz with nine SRAM macros, a 608-bit DMA
pass-through, full scan, clock gating and spare cells for a metal-only B1
respin.

<img src="runs/layout_a0_close7.png" width="240" alt="AOB A0 routed layout, runs close-7 to close-9 (rebuild-1 made close-5's, runs/layout_a0.png)">

**Release 1.1, signed off; release 1.1.1, notes; C0 at 1.1 GHz, open.**

Release 1.1 was signed off from run close-9, one `make signoff
SIGNOFF_FLAGS=--release` of commit 8dd0978 in a fresh clone, which gave
SIGNOFF PASS with the release bars and the locked limits compared for both
steppings (aob-a0 29 passed, aob-b1 30 passed) and repeated close-8's
databases byte for byte (runs/respin_b1.rst, section Release Run close-9).
The table below gives close-9's figures.

Release 1.1.1 mends the hand-off notes and records. Close-9's databases
were lost with the machine's cache, and run rebuild-1, a rebuild of the
same sources in a fresh clone on this machine (A0 and B1 stage hashes equal
to release 1.1's), made close-5's A0 instead, byte for byte by its layout
picture: SIGNOFF PASS for aob-a0 (28 passed) and aob-b1 (29 passed) with
`--record`, setup +11.6 ps (A0) and +11.9 ps (B1) at SS, hold +7.8 ps at
FF, IR drop 2.80%, 57.87 mW, `nets_rerouted` 71 (runs/respin_b1.rst,
section Release 1.1.1, Run rebuild-1). doc/integration.rst now gives
rebuild-1's figures, runs/signoff.csv is renewed from it, and
runs/release_sums_rebuild1.txt holds the SHA-256 of its 65 released
files, which `make release-sums SUMS_COMPARE=...` checks a rebuild
against. The respin's rule check now reads only boxes around the touched
nets, and the respin peaked at 18.9 GB (43.9 GB before, when it was
killed). The tag `release-1.1.1` marks the commit of these notes, and
`release-1.1` stands where it stood, on f015583.

C0, the 1.1 GHz stepping of the revised function in A0's outline (issue
23), has its configuration (`signoff/aob-c0.toml` with the locked C0
limits and a `[frozen]` outline, ports, pins and pin order against A0's
floorplan), its build (`REV=c0`, `make signoff-c0`), an analysis of A0 at
0.909 ns (1,170 failing endpoints, WNS -79.4 ps, the worst 100 paths losing
53.8 ps to skew on average) and four runs to global route, the best at
-2.9 ps (c0-1) and the shortest tree at -5.7 ps (c0-2), each with two to
four times A0's global-route overflow, most of it at the DMA band's west
end (runs/c0_analysis.rst). C0 has not
been routed or signed off, and `make signoff-c0` has not been run.

## Targets

| Target | Goal | A0 | B1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (29 passed, lock and record included; 5 with nothing to judge) | SIGNOFF PASS with `--release` (30 passed, lock, frozen, goals and record included; 4 with nothing to judge) | close-9 |
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +16.2 ps at SS, +179.4 ps at TT, +243.5 ps at FF (func); +389.2 ps at SS (shift) | +16.2 ps at SS, +179.5 ps at TT, +243.3 ps at FF (func); +264.3 ps at SS (shift) | close-9 |
| Hold | met at SS, TT and FF, both modes | +18.1 ps at SS, +18.7 ps at TT, +8.6 ps at FF | +18.1 ps at SS, +18.6 ps at TT, +8.6 ps at FF | close-9 |
| Clock-pin slew | at most 60 ps | 43.8 ps worst | 43.8 ps worst | close-9 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss; worst slew 287.4 ps at SS, 273.2 ps at TT, 279.5 ps at FF | no miss; the same worst pins and values | close-9 |
| DRC | clean | clean on the 62 of 308 windows that the deck ran (markers in 18 rules that stock blocks break too, not judged) | the same | close-9 |
| LVS, routing | clean | no open, short or router violation | no open, short or router violation | close-9 |
| Equivalence | against the stepping's RTL | pass | pass, against the patched B1 RTL | close-9 |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | close-9 |
| Metal-only respin | no cell added, removed, resized or moved; base layers unchanged | not applicable | frozen check pass (0 of each); XOR of the layers below M1 empty on 18 layers (`checks/gds_xor.py`) | close-9 |
| Gates of each change | at most 30, spares only, pins clear of A0's wires | not applicable | credit reserve 18, Completer Abort 20 (two of them spare flops) | close-9, `checks/eco_gates.py`, runs/spares_b1_close8.txt |
| Only touched nets rerouted | 0 other nets; `nets_rerouted` at most the touched nets | not applicable | 0 other nets; `nets_rerouted` 72 of 72 | close-9, `checks/eco_routes.py` |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 41.2 ps worst | 41.2 ps worst | close-9 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 324.1 to 449.0 ps at SS (skew 124.9 ps), 238.1 to 339.4 ps at TT (101.3 ps) | the same | close-9, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.80% (19.6 mV, VSS) | 2.80% | close-9 |
| Power | measured | 57.9 mW at TT on the workload | 57.9 mW | close-9 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | 49,381 logic cells of the B1 source (53,752 synthesized) | close-9 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | the same | close-9 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,100 placed cells | 38 of them used | close-9 |
| `host_interval_cycles` | at most 9.0 | 8.62 | 8.62 | close-9 |
| `peak_interval_cycles` | at most 2.0 | 2.00 | 2.00 | close-9 |
| `ingress_latency_cycles` | at most 7 | 5 | 5 | close-9 |
| `response_latency_cycles` | at most 7 | 5 | 5 | close-9 |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | 99.7% and 99.4% | close-9 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | close-9 |
| Own checks | pass | four-state, utilization (52.5%), SLVT share (6.5%), floorplan targets, IR estimate, spare distance, clock tree, scan flush (16 chains), read-back pass | gate count, base-layer XOR, rerouted nets, floorplan targets, four-state, SLVT share (5.7%), spare distance, clock tree, scan flush (16 chains), read-back pass | close-9 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. Its last edit, in ed19ec7,
moved the B1 branches into patches under eco/, and the A0 netlist it
synthesizes is the same line for line once the src attributes are left out.

Closed: the specification (doc/), the protocol models, the RTL and its B1
patches, the testbench with all twelve runs passing on A0 and on B1, the
constraints of both modes, and a flow that builds both steppings by one
command with fixed thread counts. In close-9, one `make signoff
SIGNOFF_FLAGS=--release` of 8dd0978 from a clean clone gave SIGNOFF PASS
for aob-a0 and aob-b1 with the locked limits compared, every own check of
both passed, and B1's held route moved no untouched net. Issue 17's
release asks for exactly that, and the pending list (signoff/pending then) was empty.
For release 1.1.1 (issue 23, section 1), doc/integration.rst gives
rebuild-1's views and figures, doc/plan.rst its known gaps after close-9
and the AO22 mux spare, `make signoff` prints the checksums of every
released file last, the respin peaks at 18.9 GB, and runs/signoff.csv is
renewed. The pending list now stands in tb/pending, which the lock makes
the one that `signoff run` reads, and it is empty. A0 and B1 read the same
inputs as in release 1.1: `make stage-hashes` gives the same 13 stage
hashes for each at f015583 and here, and only the respin's own hash
differs, by its bounded rule check.

How the respin holds A0's wires, and which checks judge it:

- `checks/eco_gates.py` takes each change's spares from the respin's
  record (`reports/eco_changes.txt`) and checks it against the netlist:
  every spare off its tie net recorded under one change, every recorded
  spare off its tie net, and no spare that the wiring (its cluster, or a
  spare so placed that it drives or reads) puts in one change recorded
  under the other (tests/eco_gates_test.py, 10 cases, 7 bad inputs that
  must fail). In close-9 it passed, with `spare_1_1_mux2` placed by the
  record alone.
- A taken spare's tie net keeps its A0 wires less the branches to the
  pins that left it (`prune_tie_wire` in eco/wires.tcl,
  tests/prune_tie_wire_test.tcl, 15 cases, 3 of them bad inputs that must
  fail).
- The goal on `nets_rerouted` is written by the respin itself
  (`$build/flow/b1/nets_rerouted.toml`, included by `signoff/aob-b1.toml`),
  its max the number of nets that the changes touch on the A0 database in
  hand: 71 on close-5's A0, 72 on the A0 of close-7 to close-9.

Open:

- The rule of `checks/eco_gates.py` trusts the change scripts' record for
  a spare that neither drives nor reads another of the change's spares
  (`spare_1_1_mux2` in close-9); the netlist alone cannot place it.
- Without a respin's build folder, `signoff validate signoff/aob-b1.toml`
  stops on the missing goal file that the respin writes.
- A0's flow has two outcomes from the same inputs, depending on the
  machine. Close-6 to close-9 made one from the clock tree on (close-7's
  figures, close-9's databases), and close-4, close-5 and rebuild-1 the
  other (close-5's figures). Release 1.1's databases (close-9's) are lost
  and this machine rebuilds close-5's. The cause was not found. A rebuild
  is now compared by `make release-sums SUMS_COMPARE=...` against the
  recorded list of the build it should repeat.
- The respin's bounded rule check was not compared with a whole-die check
  on the same splice, since the whole-die check needs the machine to
  itself. Rebuild-1's respin ran with the bounded check only.
- Rebuild-1 ran `--record`, not `--release`, for both steppings, and its
  stage databases cannot be compared byte for byte with close-9's, whose
  checksums were never recorded.
- The ECO's retry on DRT-1231 passed the stopping pin on close-6's database
  (test access-2), but that route was not run to its end; close-7 to
  close-9 did not need the retry. The ECO's check that its route ends with
  no violation has not been seen to fail on a bad input.
- The DRC deck of the sign-off runs on 62 of the die's 308 windows; the
  routing and LVS checks, which cover the whole die, found no short.
- Setup lost 63 ps from global route to extraction in close-2, close-4
  and close-5, from coupling that the estimate leaves out in one
  u_completion cone. The ECO repairs it.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).

- C0 (issue 23) is not signed off. Its four runs end at global route,
  three of them within 8 ps of met at SS, but with 273 to 546 overflowed
  edges against A0's 126, so none was routed (runs/c0_analysis.rst, section First C0
  Runs). The clock gates that `flow/c0/settings/cts.tcl` splits have not
  been through the sign-off's equivalence check. `make signoff-c0` and
  C0's own checks have not been run, and C0's views do not exist.
- The tag `release-1.0` is not in this checkout and was not made again.

CI: `.ci/run` from a clean clone of 1d850dc with an empty HOME gave 9
passed, 0 failed in 11.6 minutes, with nothing else running. Later
commits change only this README.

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
four-state check on the patched copy and the unit tests of the tie-net
pruning, the release checksums and the period analysis, and it prints
`N passed, N failed`.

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
| `make c0-source`, `make signoff-c0` | The C0 RTL and testbench (the B1 copy with the patches of eco/c0/, `clk_core` at 0.909 ns); C0 from A0's floorplan to GDS, its views, `signoff run signoff/aob-c0.toml --release`, its own checks, read-back and checksums |
| `make period-analysis`, `make clock-branches REV=c0` | A database timed at C0's period, failing endpoints grouped by unit and the worst paths' skew, depth and Vt; the `clk_core` arrivals at gated and free registers of a stage |
| `make release-sums`, `make stage-hashes` | The SHA-256 of the released files (with `SUMS_COMPARE`, checked against a list); each stage's input hash |
| `make b1-checks`, `make b1-tests` | Gate count of each change, base-layer XOR, rerouted nets and the own checks on B1; those checks on bad inputs |

Stage thread counts are fixed in mk/flow.mk (8, and 12 for detailed routing
and the ECO) and mk/b1.mk (8 for the B1 respin), because the tools repeat a
result exactly only at the same count. Even so, A0 comes out one of two
ways from the same inputs, depending on the machine (see Open). `build/` is a link to a folder under /var/cache, made by hand and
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
- runs/respin_b1.rst: the B1 held route, runs close-6 to close-9 and rebuild-1
- runs/c0_analysis.rst: A0 timed at C0's period, and the first C0 runs
