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

**A0, B1 and C0 signed off with `--release` from clean clones of 46ccf28
(run rebuild-2): A0 and B1 by `make signoff`, C0 by `make signoff-c0`;
release 1.1 and 1.1.1 stand as made; release 1.2 not tagged.**

Issue 35: `make signoff` no longer needs an X server. The finish stage
draws its layout pictures with OpenROAD's GUI on Qt's offscreen
platform, and fails if a picture is not written; the tool check draws
one picture the same way as a probe, in place of asking for `xvfb-run`, and CI
runs the tool check and its test. `make signoff` now ends with `make
signoff-c0`, so that one target signs off aob-a0, aob-b1 and aob-c0
(46ccf28). In run rebuild-2, on a machine without the xvfb package,
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of 46ccf28 gave
SIGNOFF PASS for aob-a0 (29 passed) and aob-b1 (30 passed), with every
own check, view and read-back passing, and with close-10's setup, hold,
IR drop and power figures; it was stopped at its C0 step, which `make signoff-c0` ran
in a second clean clone of the same commit: SIGNOFF PASS for aob-c0 (30
passed, record included), setup +14.3 ps at SS and hold +7.5 ps at FF at
0.909 ns. The run is recorded in runs/close10.rst (section Rebuild-2),
and runs/release_sums_rebuild2.txt holds the checksums of its released
files.

Issue 30 mends the register slave: from the fall of `rst_fabric_n` it
takes no address phase and raises no request, so a write abandoned in
its data phase never passes data driven after the fall (6208fde). Run
close-10 laid A0 out again from a fresh clone (`make signoff
SIGNOFF_FLAGS=--release` of db4ca80, moved to c46ef8b before sign-off,
with the same layout inputs). Its first sign-off run failed only the
record: `excepted_endpoints` rose from 412 to 522, because the SDC now
times paths through set pins and the reset bound reaches the slave's
registers. On the same databases, `signoff run signoff/aob.toml
--record` passed (28 passed) and wrote runs/signoff.csv, and `signoff
run signoff/aob.toml --release` at 09ee214 gave SIGNOFF PASS for aob-a0
(29 passed, lock and record included): setup +1.1 ps at SS, hold +8.7 ps
at FF, IR drop 2.79%, 57.75 mW. A0's SLVT share is now checked on the
final database: 5.3%.

B1 on close-10's A0 was made by `make b1 REV=a0` at cdc58ec in a second
clone whose build folder holds close-10's A0. The first respins on it
diverged; the respin now leaves out the rule markers that A0 itself has
in the checked boxes and mends corner spacings in place (810508e,
6384e46, cdc58ec), and it ended in two held-route rounds with 72 touched
nets and `nets_rerouted` 72. `make signoff-b1 SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS for aob-b1 (29 passed) with every B1 check passing,
and `signoff run signoff/aob-b1.toml --release` at 3bf42df on the same
databases gave SIGNOFF PASS for aob-b1 (30 passed, lock, frozen, goals
and record included). B1's views were written and read back. The run is
recorded in runs/close10.rst. Rebuild-2 made the same A0 and B1 again
by `make signoff` from a clean clone.

Release 1.1 (close-9, commit 8dd0978, tag `release-1.1` on f015583) and
release 1.1.1 (rebuild-1, tag `release-1.1.1`) were signed off before the
mend, and their figures are in runs/respin_b1.rst; doc/integration.rst
still gives rebuild-1's views and figures.

C0, the 1.1 GHz stepping (issue 23, deferred):
run c0-6 (201e01c: the extra M6 straps stop short of the DMA band) was
laid out step by step in its own build folder, and there `make
signoff-c0` with `--record` and then `signoff run signoff/aob-c0.toml
--release` at ae6bf88 gave SIGNOFF PASS for aob-c0 (30 passed, lock and
record included): setup +13.6 ps at SS and hold +9.2 ps at FF at 0.909
ns, IR drop 2.37%, 62.47 mW (runs/c0_analysis.rst). C0's own checks,
views and read-back passed. In rebuild-2, `make signoff-c0` from a clean
clone of 46ccf28 gave SIGNOFF PASS for aob-c0 with `--release` (30
passed); its detailed route went another way than c0-6's, and its
figures lie within the record's bounds of c0-6's. Release 1.2 is not
tagged.

## Targets

A0's figures are close-10's release run at 09ee214. B1's are the
`--record` sign-off run at cdc58ec on that commit's respin of close-10's
A0; the `--release` run at 3bf42df on the same databases compared them
as its record. Rebuild-2's `--release` runs at 46ccf28 gave the same
figures for A0 and for B1.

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

RTL: the RTL changed last in 6208fde, the register slave's mend of issue
30 (aob_regs_ahb.sv, aob_reset_sync.sv, aob.sv). Before it, the RTL had
been frozen at f596531.

Closed for issue 35: the finish stage's pictures need no X server, the
tool check probes the offscreen picture, CI runs the tool check and its
test, `make signoff` includes C0, and rebuild-2 signed off aob-a0,
aob-b1 and aob-c0 with `--release` from clean clones of 46ccf28 (A0 and
B1 by `make signoff`, C0 by `make signoff-c0`).

Closed for issue 30: the mend and its bench cases (the sweep and the
address phase at the fall; both benches pass 12 of 12, and the sweep
failed three cases before the mend in A0 and in B1), the constraint and
comment on the raw resets (paths through set pins timed, the new path
280 ps against its 1 ns bound on the synthesized netlist), A0's SLVT
check on the final database, the interface's sentence on the abandoned
write, review row S5 and the plan, A0 laid out and signed off with
`--release` (close-10), and B1 made on that A0 by the respin and signed
off with `--release` (3bf42df), its own checks, views and read-back
passing. No ECO script or patch was left unused by the new layout: the
respin runs every script in eco/. Issue 31's five statements of the interface
specification are closed (df8604a).

Closed before: the specification (doc/), the protocol models, the RTL and its B1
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
the one that `signoff run` reads, and it is empty. At release 1.1.1
(03b7ddd), A0 and B1 read the same inputs as in release 1.1: `make
stage-hashes` gave the same 13 stage hashes for each at f015583 and at
03b7ddd, and only the respin's own hash differed, by its bounded rule
check. Issue 30's mend changes them all.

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
  hand: 71 on close-5's A0, 72 on the A0 of close-7 to close-9.

Open:

- `make signoff` has not run as one invocation to its end since it
  gained its C0 step: in rebuild-2 its A0 and B1 steps ran in one clean
  clone and were stopped at `make signoff-c0`, which a second clean clone
  of the same commit ran (runs/close10.rst, section Rebuild-2). There,
  side by side, the A0 and B1 steps took 4 h 43 min and `make
  signoff-c0` 3 h 39 min, with a 16 GB swap file added and C0's detailed
  route held for 36 s until A0's ECO had ended.
- The respin's rule check leaves out markers that A0 has alike in the
  same boxes, so a marker that A0 already had is judged only by the
  sign-off's DRC deck, which runs on 62 of the die's 308 windows. The
  corner extensions (26 in close-10's B1) are judged the same way: by the
  router's checker in the boxes, and by the deck where its windows fall.
- The router's checker follows only some database changes within a
  session (runs/close10.rst); the respin therefore checks a changed
  database in a new session. The in-session first check of each splice
  reads the database once and is not affected.
- doc/integration.rst still gives rebuild-1's views and figures, from
  before the mend; close-10's views (`make handoff` ran in the release
  clone) are not written into it, and close-10's die is 132.57 um wide
  against rebuild-1's 132.73.
- A0's setup margin in close-10 is +1.1 ps at SS. The tree's hold repair
  leaves delay cells on `dmaw_in` paths that later need none (+99.7 ps of
  hold at FF at global route on `dmaw_in[398]`), and nothing removes them.
- A fall of `rst_fabric_n` less than the reset path's delay (bounded at
  1 ns) before a `clk_fabric` edge can still let that edge take the bus;
  the interface asks the master to keep `ahb_hwdata` for 1 ns after the
  fall, and no bench case falls within that window.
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
- The ECO's retry on DRT-1231 ran to its end in close-10 (net5400,
  route ended with no violation). The ECO's check that its route ends with
  no violation has not been seen to fail on a bad input.
- The DRC deck of the sign-off runs on 62 of the die's 308 windows; the
  routing and LVS checks, which cover the whole die, found no short.
- Setup lost 63 ps from global route to extraction in close-2, close-4
  and close-5, from coupling that the estimate leaves out in one
  u_completion cone. The ECO repairs it.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).

- C0 (issue 23, deferred): doc/integration.rst has no C0 section, the
  README's table no C0 column, and release 1.2 is not tagged. Rebuild-2's
  C0 is not c0-6's layout: the detailed route went another way from the
  same global route, and the cause was not looked into.
- The tag `release-1.0` is not in this checkout and was not made again.

CI: `.ci/run` from a clean clone of d776319 with an empty HOME, on a
machine without an X server, gave 12 passed, 0 failed in 13.0 minutes.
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
| `make signoff` | Every stepping, one step at a time: the tool check, the A0 layout, views, `signoff run signoff/aob.toml`, A0's own checks and read-back, then the B1 respin, and after a respin that wrote its database, B1's sign-off, checks, views and read-back, then `make signoff-c0` with the same `SIGNOFF_FLAGS`. Each step's wall time and peak memory go to `build/flow/step_memory.txt` |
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
`signoff run signoff/aob.toml` counts as signed off.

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
