# AOB

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. It turns
network fetch-add, swap and compare-swap requests from two transport pipes
into PCIe FetchAdd, Swap and CAS requests with 64-bit operands, keeps
same-address requests in arrival order, replays failed attempts up to a
programmed limit, and returns each result to its stream in request order. It
is one flat ASAP7 block at 1.0 GHz with nine SRAM macros, a 608-bit DMA
pass-through, full scan, clock gating and spare cells for a metal-only B1
respin.

<img src="runs/layout_a0.png" width="240" alt="AOB A0 routed layout">

**Status: A0 signed off; B1 not signed off.** In run close-4, `make
signoff SIGNOFF_FLAGS=--record` at commit 9898fed (RTL frozen at f596531)
printed SIGNOFF PASS for aob-a0, and all of A0's own checks and the
read-back of its views passed. That make reused the A0 stages that three
earlier invocations had built in the same fresh clone, so it is not one
`make signoff` from a clean checkout. The same run printed SIGNOFF FAIL for
aob-b1: routing and LVS found two M2 shorts left by that commit's B1
respin, which held the untouched nets' wires as FIXED. d05decb drops that
hold; the B1 of d05decb has not been signed off. Release 1.0 is not made.
The figures below come from close-4 (runs/closure_a0.rst, section The
Recorded Sign-off).

## Targets

| Target | Goal | A0 | B1 | Run |
|---|---|---|---|---|
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +11.6 ps at SS, +181.6 ps at TT, +244.8 ps at FF (func); +387.7 ps at SS (shift) | +11.8 ps at SS, +182.7 ps at TT, +245.9 ps at FF (func); +272.3 ps at SS (shift) | close-4 |
| Hold | met at SS, TT and FF, both modes | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | close-4 |
| Clock-pin slew at TT | at most 60 ps | 46.7 ps worst | 46.7 ps worst | close-4 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss; worst slew 285.9 ps at SS, 265.6 ps at TT, 272.7 ps at FF | no miss; the same worst pins | close-4 |
| DRC | clean | clean (markers in 17 rules that stock blocks break too, not judged) | deck clean on the 62 of 308 windows it ran; routing check: two M2 shorts (open) | close-4 |
| LVS, routing opens | clean | clean | no open; two M2 shorts (open) | close-4 |
| Equivalence | against the stepping's RTL | pass | pass, against the patched B1 RTL | close-4 |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | close-4 |
| Metal-only respin | no cell added, removed, resized or moved; base layers unchanged | not applicable | frozen check pass; XOR of the layers below M1 empty (`checks/gds_xor.py`) | close-4 |
| Gates of each change | at most 30, spares only | not applicable | credit reserve 18, Completer Abort 20 (two of them spare flops) | close-4, `checks/eco_gates.py` |
| Only touched nets rerouted | 0 other nets | not applicable | 0 with the FIXED hold (9898fed, two shorts); 9 with the route restore alone (d05decb, not signed off) (open) | close-4, `checks/eco_routes.py` |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 41.4 ps worst | 41.4 ps worst | close-4 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 324.9 to 451.2 ps at SS (skew 126.3 ps), 238.9 to 340.8 ps at TT (101.9 ps) | 325.0 to 451.2 ps at SS (126.2 ps), 238.9 to 340.8 ps at TT (101.9 ps) | close-4, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.80% (19.6 mV, VSS) | 2.80% | close-4 |
| Power | measured | 57.9 mW at TT on the workload | 57.9 mW | close-4 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | 49,381 logic cells of the B1 source (53,752 synthesized) | close-4, close-3 (B1 logic cells) |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | the same | close-4 (area), close-3 (utilization) |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,093 placed cells | 38 of them used | close-3, close-4 (used) |
| `host_interval_cycles` | at most 9.0 | 8.62 | 8.62 | close-4 |
| `peak_interval_cycles` | at most 2.0 | 2.00 | 2.00 | close-4 |
| `ingress_latency_cycles` | at most 7 | 5 | 5 | close-4 |
| `response_latency_cycles` | at most 7 | 5 | 5 | close-4 |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | 99.7% and 99.4% | close-4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | close-4 |
| Own checks | pass | four-state, utilization (52.5%), SLVT share (6.5%), floorplan targets, IR estimate, spare distance, clock tree, scan flush (16 chains) pass | gate count, base-layer XOR, eco_routes (FIXED hold), floorplan targets, four-state, SLVT share (5.7%), spare distance, clock tree, scan flush (16 chains) pass | close-4 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. Its last edit, in ed19ec7,
moved the B1 branches into patches under eco/, and the A0 netlist it
synthesizes is the same line for line once the src attributes are left out.

Closed: the specification (doc/), the protocol models, the RTL and its B1
patches, the testbench with all twelve runs passing on A0 and on B1, the
constraints of both modes, and a flow that builds both steppings by one
command with fixed thread counts. A0 (close-4) gives SIGNOFF PASS, with
all own checks and the read-back of its views passing. B1 uses 38 spare
cells, keeps every cell and the base layers, and is proved equivalent to
its RTL.

Open:

- A0's SIGNOFF PASS is not from one `make signoff` on a clean checkout:
  the `make signoff` of close-4 reused stages that three earlier
  invocations in the same fresh clone had built (at b4a4078, e305077 and
  c34cc44; their inputs hash the same at 9898fed).
- B1 is not signed off (rows `aob-b1:routing`, `aob-b1:lvs`). The B1 of
  9898fed has two M2 shorts between new wires and untouched wires held as
  FIXED during its route. d05decb drops the hold and goes back to the
  route restore. Its respin routed with no router violation inside
  `make b1` at 016dabf, but it has not been signed off.
- Untouched nets rerouted by B1 (row `eco_routes`): three attempts
  missed. The plain reroute changed 27 nets. The route restore changed 9,
  the neighbours of new wires. The FIXED hold changed none, but left the
  two shorts.
- Setup lost 63 ps from global route to extraction in close-2 and again
  in close-4, from coupling that the estimate leaves out in one
  u_completion cone. The ECO repairs it.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).
- `signoff run --release` was not run, and release 1.0 is not made.
- doc/integration.rst still gives close-3's views and figures.

CI: `.ci/run` from a clean clone of 9898fed, with an empty HOME, gave 6
passed, 0 failed in 22.7 minutes. d05decb changes only the B1 respin
script, which CI does not run, and CI was not rerun on it.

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
| `make signoff` | Both revisions: the A0 layout, views, `signoff run signoff/aob.toml`, own checks and read-back, with the B1 respin routed beside them, then B1's sign-off, checks, views and read-back |
| `make b1`, `make signoff-b1` | The B1 respin on the routed A0 database (`B1_START`), and its sign-off with `signoff/aob-b1.toml` and the B1 checks |
| `make b1-checks`, `make b1-tests` | Gate count of each change, base-layer XOR, rerouted nets and the own checks on B1; those checks on bad inputs |

Stage thread counts are fixed in mk/flow.mk (8, and 12 for detailed routing
and the ECO) and mk/b1.mk (8 for the B1 respin), because the tools repeat a
result exactly only at the same count. `build/` is a link to a folder under /var/cache, made by hand and
never committed.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3, `patch`, `xvfb-run` (Debian package xvfb,
for the layout pictures of the finish stage) and, for the models only,
`rumur` from the Debian packages. Only SIGNOFF PASS from
`signoff run signoff/aob.toml` counts as signed off.

## Documents

- doc/plan.rst: the AOB Design Plan, the specification with floorplan and clocking
- doc/interface.rst: the AOB Interface Specification, ports, registers and outcomes
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the run table and the records of runs that decided something
- runs/closure_a0.rst: the closing work on A0 and its closing run close-1
