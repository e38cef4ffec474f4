# AOB

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. It turns
network fetch-add, swap and compare-swap requests from two transport pipes
into PCIe FetchAdd, Swap and CAS requests with 64-bit operands, keeps
same-address requests in arrival order, replays failed attempts up to a
programmed limit, and returns each result to its stream in request order. It
is one flat ASAP7 block at 1.0 GHz with nine SRAM macros, a 608-bit DMA
pass-through, full scan, clock gating and spare cells for a metal-only B1
respin.

<img src="runs/layout_a0_close10.png" width="240" alt="AOB A0 routed layout, run close-10">

**Sign-off state, commit 46ccf28 (run rebuild-2, clean clones):** `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for aob-a0 (29 passed)
and aob-b1 (30 passed), and `make signoff-c0` gave SIGNOFF PASS for aob-c0
(30 passed), each with the lock and the record compared and every own
check, view and read-back passing. `make signoff` has not run as one
invocation through its C0 step: it was stopped there, and a second clone
ran `make signoff-c0`. Later commits change only documents, comments and
run records.

The delivered layout is the A0 of run close-10 and the B1 that the
metal-only respin made from it; rebuild-2 built both again with the same
figures. C0 is a 1.1 GHz stepping (`clk_core` at 0.909 ns) of A0's RTL
with B1's two changes, laid out from A0's floorplan; in rebuild-2 it read
setup +14.3 ps at SS, hold +7.5 ps at FF, IR drop 2.37% and 62.47 mW
(runs/close10.rst), and release 1.2, which is to deliver it, is not
tagged. Releases 1.1 and 1.1.1 (tags `release-1.1`, `release-1.1.1`)
were signed off before the register slave's mend of abandoned writes;
their runs are in runs/respin_b1.rst.

## Targets

A0's figures are those of close-10's release run at 09ee214. B1's are
those of the `--record` run at cdc58ec on that commit's respin of
close-10's A0, which the `--release` run at 3bf42df compared as its
record. Rebuild-2 repeated both to the last digit reported.

| Target | Goal | A0 | B1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (29 passed, lock and record included; 5 with nothing to judge) | SIGNOFF PASS with `--release` at 3bf42df (30 passed, lock, frozen, goals and record included; 4 with nothing to judge) | close-10 |
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +1.1 ps at SS, +147.1 ps at TT, +221.1 ps at FF (func); +349.6 ps at SS (shift) | +1.1 ps at SS, +147.8 ps at TT, +222.1 ps at FF (func); +300.9 ps at SS (shift) | close-10 |
| Hold | met at SS, TT and FF, both modes | +23.5 ps at SS, +21.3 ps at TT, +8.7 ps at FF | +23.6 ps at SS, +21.3 ps at TT, +8.7 ps at FF | close-10 |
| Clock-pin slew | at most 60 ps | 46.2 ps worst | 46.2 ps worst | close-10 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss; worst slew 286 ps at SS, 275 ps at TT, 283 ps at FF | no miss; worst slew 296 ps at SS, 275 ps at TT, 283 ps at FF | close-10 |
| DRC | clean | clean on the 62 of 308 windows that the deck ran (markers in 18 rules that stock blocks break too, not judged) | clean on the 62 of 308 windows that the deck ran (markers in 18 rules that stock blocks break too, not judged) | close-10 |
| LVS, routing | clean | no open, short or router violation | no open, short or router violation | close-10 |
| Equivalence | against the stepping's RTL | pass | pass | close-10 |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | close-10 |
| Metal-only respin | no cell added, removed, resized or moved; base layers unchanged | not applicable | no cell added, removed, resized or moved; base layers unchanged (18 layers, 0 shapes of XOR) | close-10 |
| Gates of each change | at most 30, spares only, pins clear of A0's wires | not applicable | credit reserve 18, Completer Abort 20 (two of them spare flops), in the respin's first step | close-10, `reports/eco_changes.txt` |
| Only touched nets rerouted | 0 other nets; `nets_rerouted` at most the touched nets | not applicable | `nets_rerouted` 72, the touched nets | close-10 |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 36.8 ps worst | 43.7 ps worst | close-10 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 327.0 to 448.1 ps at SS (skew 121.1 ps), 242.1 to 341.3 ps at TT (99.2 ps) | A0's: 327.0 to 448.1 ps at SS (skew 121.1 ps), 242.1 to 341.3 ps at TT (99.2 ps) | close-10, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.79% (19.5 mV, VSS) | 2.79% (19.5 mV, VSS) | close-10 |
| Power | measured | 57.75 mW at TT on the workload | 57.75 mW at TT on the workload | close-10 |
| Cells | about 50,000 | 49,828 logic cells (53,914 synthesized) at ENTRIES 116 | A0's cells, 38 spares taken | close-10 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | 116 | synthesis |
| Die area | at most 28,100 um2 | 27,991 um2 (132.57 x 211.14 um), 60.8% utilization routed | the same | close-10 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,660 placed cells | 38 of them taken by the changes | close-10 |
| `host_interval_cycles` | at most 9.0 | 8.62 | 8.62 | close-10 |
| `peak_interval_cycles` | at most 2.0 | 2.00 | 2.00 | close-10 |
| `ingress_latency_cycles` | at most 7 | 5 | 5 | close-10 |
| `response_latency_cycles` | at most 7 | 5 | 5 | close-10 |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | 99.7% and 99.4% | close-10 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | close-10 |
| Own checks | pass | four-state, utilization (52.5%), SLVT share (5.3%, final database), floorplan targets (after 49cc5d7), IR estimate, spare distance, clock tree, scan flush (16 chains), read-back pass | gate count, base-layer XOR, rerouted nets, floorplan targets, four-state, SLVT share (5.3%, final database), spare distance, clock tree, scan flush (16 chains), read-back pass | close-10 |

## Closed and open

Closed:

- The specification (doc/), the protocol models, and the RTL, last
  changed in 6208fde by the register slave's mend of abandoned writes:
  from the fall of `rst_fabric_n` the slave takes no address phase and
  raises no request.
- The testbench: all twelve runs pass on A0 and on B1; the sweep of a
  reset fall within a write failed three cases before the mend.
- The constraints of both modes, paths through set and clear pins
  included, and a flow that builds and signs off every stepping from
  committed files by one command, at fixed thread counts and with no X
  server.
- A0 and B1 signed off with `--release` (close-10, and rebuild-2), and C0
  (c0-6, and rebuild-2); the pending list, tb/pending, is empty.
- B1's respin rewires only the nets that its changes touch (72 on
  close-10's A0) and moves no other net; no ECO script or patch is left
  unused.

How the respin holds A0's wires, and which checks judge it:

- `checks/eco_gates.py` takes each change's spares from the respin's
  record (`reports/eco_changes.txt`) and checks it against the netlist:
  every spare off its tie net recorded under one change, every recorded
  spare off its tie net, and no spare that the wiring (its cluster, or a
  spare so placed that it drives or reads) puts in one change recorded
  under the other (tests/eco_gates_test.py, 10 cases, 7 bad inputs that
  must fail).
- A taken spare's tie net keeps its A0 wires less the branches to the
  pins that left it (`prune_tie_wire` in eco/wires.tcl,
  tests/prune_tie_wire_test.tcl, 15 cases, 3 of them bad inputs that must
  fail).
- The splice's rule check leaves out every marker that the A0 start
  database has alike in the same boxes (`eco/box_check.tcl`, a session of
  its own): the router's checker finds 328 markers in A0 itself in the
  boxes of close-10's respin.
- A corner spacing between a new wire's end and a held wire's end on the
  next track is mended in place: the new shape runs on beside the held
  one for a wire width (`corner_extension` in eco/wires.tcl,
  tests/corner_extension_test.tcl, 14 cases, seen to fail on a mutant),
  and the extended database is checked again in a session of its own. A
  marker that remains sends its net back to the held route with an
  obstruction.
- The goal on `nets_rerouted` is written by the respin itself
  (`$build/flow/b1/nets_rerouted.toml`, included by `signoff/aob-b1.toml`),
  its max the number of nets that the changes touch on the A0 database in
  hand.

Open:

- `make signoff` has not run as one invocation through its C0 step, so
  its whole wall time is not measured. Rebuild-2 ran its A0 and B1 steps
  (4 h 43 min) and `make signoff-c0` (3 h 39 min) side by side in two
  clones, with a 16 GB swap file added and C0's detailed route held for
  36 s until A0's ECO had ended.
- The respin's rule check leaves out markers that A0 has alike in the
  same boxes, so such a marker is judged only by the sign-off's DRC deck,
  which runs on 62 of the die's 308 windows. The corner extensions (26 in
  close-10's B1) are judged the same way. The routing and LVS checks,
  which cover the whole die, find no short.
- The router's checker follows only some database changes within a
  session (runs/close10.rst), so the respin checks a changed database in a
  new session. The in-session first check of each splice reads the
  database once and is not affected.
- The respin's bounded rule check has not been compared with a whole-die
  check on the same splice, which needs the machine to itself.
- The tables of doc/integration.rst are rebuild-1's, from before the
  mend, and have not been retaken on the delivered layout, whose views
  `make handoff` writes. Those notes have no C0 section, the table of
  targets has no C0 column, and release 1.2 is not tagged.
- Rebuild-2's C0 is not c0-6's layout: the detailed route went another
  way from the same global route, and the cause was not looked into.
- A0's setup margin is +1.1 ps at SS. The tree's hold repair leaves delay
  cells on `dmaw_in` paths that later need none (+99.7 ps of hold at FF
  at global route on `dmaw_in[398]` in close-10), and nothing removes
  them. Setup falls from global route to the extracted wires (close-10:
  -13.3 ps to -41.7 ps at SS; close-2, close-4 and close-5: by 63 ps, from
  coupling that the estimate leaves out in one `u_completion` cone), and
  the ECO repairs it.
- A0's flow has two outcomes from the same inputs, depending on the
  machine: close-6 to close-9 made one from the clock tree on, and
  close-4, close-5 and rebuild-1 the other. The cause was not found. A
  rebuild is compared by `make release-sums SUMS_COMPARE=...` against the
  recorded list of the build it should repeat.
- The rule of `checks/eco_gates.py` trusts the change scripts' record for
  a spare that neither drives nor reads another of the change's spares
  (`spare_1_1_mux2` in close-9); the netlist alone cannot place it.
- Without a respin's build folder, `signoff validate signoff/aob-b1.toml`
  stops on the missing goal file that the respin writes.
- The ECO's check that its route ends with no violation has not been seen
  to fail on a bad input.
- Release 1.1.1's run rebuild-1 ran `--record`, not `--release`, and its
  databases cannot be compared byte for byte with release 1.1's
  (close-9's), whose checksums were not recorded.
- The design gaps listed in the AOB Design Plan, section Open Items: a
  core reset shorter than about 3 cycles, a fall of `rst_fabric_n` within
  1 ns before a `clk_fabric` edge, the pipeline model's timing, no reader
  for `tests/cases`, and two surviving mutants (runs/closure_a0.rst,
  section Tests).
- The tag `release-1.0` is not in this checkout and was not made again.

No limit of the specification was found to misstate the requirements,
and no item is pending on the `signoff` command itself.

CI: `.ci/run` from a clean clone of 0a2ba5a with an empty HOME, on a
machine without an X server, gave 12 passed, 0 failed in 13.5 minutes.
Later commits change only this README.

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

It first runs the tool check that `make signoff` starts with (`make
tools`) and its test (`make tools-test`). It then runs `signoff run
signoff/aob.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make ci-place`), then the early
sign-off checks on the placed database and the floorplan and scan targets
(`checks/floorplan_targets.py`). Beside both it runs the B1 bench and the B1
four-state check on the patched copy and the unit tests of the tie-net
pruning, the corner spacing mend, the release checksums and the period
analysis, and it prints `N passed, N failed`.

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
| `make signoff` | Every stepping, one step at a time: the tool check, the A0 layout, views, `signoff run signoff/aob.toml`, A0's own checks and read-back, then the B1 respin, and after a respin that wrote its database, B1's sign-off, checks, views and read-back, then the checksums of A0's and B1's released files, then `make signoff-c0` with the same `SIGNOFF_FLAGS`. Each step's wall time and peak memory go to `build/flow/step_memory.txt` |
| `make signoff-respin` | The B1 half of `make signoff` on the A0 database in the build, its steps added to `build/flow/step_memory.txt` |
| `make tools`, `make tools-test` | Every program and Python module that the build calls, named where missing, and a picture drawn offscreen as the finish stage draws them; the check on a PATH without `klayout` and `iverilog`, and without the flow's folder, where it must fail |
| `make b1`, `make signoff-b1` | The B1 respin on the routed A0 database (`B1_START`): the changes from spares whose pins A0's wires leave clear, the route of the touched nets with every other net held as special wires, and the splice of that wiring with corner spacings mended in place, repeated while the router's checker finds markers on touched nets that A0 lacks; and its sign-off with `signoff/aob-b1.toml` and the B1 checks |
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
Icarus Verilog, KLayout, Python 3, `patch` and, for the models only,
`rumur` from the Debian packages. The finish stage draws its layout
pictures with OpenROAD's GUI on Qt's offscreen platform, so no X server
is needed. `make signoff` checks these first, draws one picture as a
probe, and names any that is missing or fails. Only SIGNOFF PASS from
`signoff run` counts as signed off.

## Documents

- doc/plan.rst: the AOB Design Plan, the specification with floorplan and clocking
- doc/interface.rst: the AOB Interface Specification, ports, registers and outcomes
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the run table and the records of runs that decided something
- runs/closure_a0.rst: the closing work on A0 and its closing run close-1
- runs/respin_b1.rst: the B1 held route, runs close-6 to close-9 and rebuild-1
- runs/c0_analysis.rst: A0 timed at C0's period, and the C0 runs
- runs/close10.rst: the abandoned-write mend laid out (run close-10)
