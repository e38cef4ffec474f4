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

**Release 1.0, not signed off.** Run close-5 is one `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone of commit f24b905 (RTL frozen at
f596531) with an empty build folder. It built A0 from synthesis to GDS, its
views, sign-off, own checks and read-back, then B1 from A0's final database
and the same for B1, in 3 h 13 min. `signoff run` printed SIGNOFF PASS for
aob-a0 and for aob-b1. Every own check passed on both steppings but one:
the B1 respin rerouted 9 nets that no change touched (`checks/eco_routes.py`,
row `eco_routes` in signoff/pending), which three attempts have not
removed. `signoff run --release`, run afterwards on close-5's layouts,
printed SIGNOFF PASS for each stepping too, since the row is the project's
own and not one of the command's checks. The release still goes out as not
signed off, because signoff/pending is not empty. The git tag
`release-1.0` marks the release. The figures below come from close-5 (runs/closure_a0.rst, section The Clean Sign-off).

## Targets

| Target | Goal | A0 | B1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed, 7 with nothing to judge) | SIGNOFF PASS (28 passed, 6 with nothing to judge) | close-5 |
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +11.6 ps at SS, +181.6 ps at TT, +244.8 ps at FF (func); +387.7 ps at SS (shift) | +11.8 ps at SS, +182.1 ps at TT, +245.9 ps at FF (func); +274.3 ps at SS (shift) | close-5 |
| Hold | met at SS, TT and FF, both modes | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | close-5 |
| Clock-pin slew at TT | at most 60 ps | 46.7 ps worst | 46.7 ps worst | close-5 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss; worst slew 285.9 ps at SS, 265.6 ps at TT, 272.7 ps at FF | no miss; the same worst pins | close-5 |
| DRC | clean | clean on the 62 of 308 windows that the deck ran (markers in 17 rules that stock blocks break too, not judged) | the same | close-5 |
| LVS, routing | clean | no open, short or router violation | no open, short or router violation | close-5 |
| Equivalence | against the stepping's RTL | pass | pass, against the patched B1 RTL | close-5 |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | close-5 |
| Metal-only respin | no cell added, removed, resized or moved; base layers unchanged | not applicable | frozen check pass (0 of each); XOR of the layers below M1 empty on 18 layers (`checks/gds_xor.py`) | close-5 |
| Gates of each change | at most 30, spares only | not applicable | credit reserve 18, Completer Abort 20 (two of them spare flops) | close-5, `checks/eco_gates.py` |
| Only touched nets rerouted | 0 other nets | not applicable | 9 other nets (open, three attempts) | close-5, `checks/eco_routes.py` |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 41.4 ps worst | 41.4 ps worst | close-5 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 324.9 to 451.2 ps at SS (skew 126.3 ps), 238.9 to 340.8 ps at TT (101.9 ps) | the same to 0.1 ps | close-5, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.80% (19.6 mV, VSS) | 2.80% | close-5 |
| Power | measured | 57.9 mW at TT on the workload | 57.9 mW | close-5 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | 49,381 logic cells of the B1 source (53,752 synthesized) | close-5 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | the same | close-5 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,094 placed cells | 38 of them used | close-5 |
| `host_interval_cycles` | at most 9.0 | 8.62 | 8.62 | close-5 |
| `peak_interval_cycles` | at most 2.0 | 2.00 | 2.00 | close-5 |
| `ingress_latency_cycles` | at most 7 | 5 | 5 | close-5 |
| `response_latency_cycles` | at most 7 | 5 | 5 | close-5 |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | 99.7% and 99.4% | close-5 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | close-5 |
| Own checks | pass | four-state, utilization (52.5%), SLVT share (6.5%), floorplan targets, IR estimate, spare distance, clock tree, scan flush (16 chains), read-back pass | gate count, base-layer XOR, floorplan targets, four-state, SLVT share (5.7%), spare distance, clock tree, scan flush (16 chains), read-back pass; eco_routes fails (9 nets) | close-5 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. Its last edit, in ed19ec7,
moved the B1 branches into patches under eco/, and the A0 netlist it
synthesizes is the same line for line once the src attributes are left out.

Closed: the specification (doc/), the protocol models, the RTL and its B1
patches, the testbench with all twelve runs passing on A0 and on B1, the
constraints of both modes, and a flow that builds both steppings by one
command with fixed thread counts. In close-5, one `make signoff` from a
clean checkout gave SIGNOFF PASS for aob-a0 and for aob-b1, with A0's own
checks, the read-back of both steppings' views and every B1 own check but
one passing. B1 uses 38 spare cells, keeps every cell and the base layers,
and is proved equivalent to its RTL. doc/integration.rst gives close-5's
views and figures.

Open:

- Untouched nets rerouted by B1 (row `eco_routes`, the one item that keeps
  the release from being signed off): three attempts missed. The plain
  reroute changed 27 nets (close-3). The route restore, which the respin
  uses, changed 9 (close-5): `clk_core_regs`, one queue-row clock leaf and
  seven signal nets, each within 0.2 um of a new wire. Holding every
  untouched wire as FIXED changed none, but left two M2 shorts that the
  router did not report (close-4), and was dropped. Both shorts lie on
  the output pins of reconnected spares, which A0's wires of two
  untouched nets cross, so at least those two nets must move.
- The DRC deck of the sign-off runs on 62 of the die's 308 windows; the
  routing and LVS checks, which cover the whole die, found no short.
- Setup lost 63 ps from global route to extraction in close-2, close-4
  and close-5, from coupling that the estimate leaves out in one
  u_completion cone. The ECO repairs it.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).
- The recorded run's clone had no lock folder beside it, so its sign-off
  runs compared no locked file; `signoff lock` in the working checkout
  printed LOCK PASS.

CI: `.ci/run` from a clean clone of e93467f (release 1.0's records), with an
empty HOME, gave 6 passed, 0 failed in 10.7 minutes; so did a clean clone of
f24b905, the commit that close-5 built. Later commits change only records
and the text of the pending row.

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
