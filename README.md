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

**Status: not signed off.** Run close-4 rebuilt A0 from a fresh clone
with an empty build folder (flow commit c34cc44, RTL frozen at f596531),
by three invocations of make targets up to the finish stage. Its sign-off
printed SIGNOFF FAIL for aob-a0, not signed off: 28 checks passed, and
electrical failed only on the pending row of close-3's slew miss, which no
longer fails. The row was removed after the run, and no sign-off has run
since. The slew miss of close-3 is gone,
setup is +11.6 ps at SS and hold +7.8 ps at FF. B1 has not yet been
respun from close-4: the B1 column still comes from close-3, whose B1
gave SIGNOFF FAIL on the A0 slew miss that it carried. The figures below
come from close-4 for A0 and close-3 for B1 (runs/closure_a0.rst,
sections 12 and 13).

## Targets

| Target | Goal | A0 | B1 | Run |
|---|---|---|---|---|
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +11.6 ps at SS, +181.6 ps at TT, +244.8 ps at FF (func); +387.7 ps at SS (shift) | +12.2 ps at SS, +182.0 ps at TT, +245.9 ps at FF (func); +281.2 ps at SS (shift) | close-4, close-3 |
| Hold | met at SS, TT and FF, both modes | +19.3 ps at SS, +19.2 ps at TT, +7.8 ps at FF | +25.3 ps at SS, +19.3 ps at TT, +5.3 ps at FF | close-4, close-3 |
| Clock-pin slew at TT | at most 60 ps | 46.9 ps worst | 46.9 ps worst | close-3 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss; worst slew 285.9 ps at SS, 265.6 ps at TT, 272.7 ps at FF | 1 pin over the slew limit at SS (333.0 ps), carried from close-3's A0 | close-4, close-3 |
| DRC | clean | clean (57,229 markers in rules that stock blocks break too, not judged) | clean | close-3 |
| LVS, routing opens | clean | clean | clean | close-3 |
| Equivalence | against the stepping's RTL | pass | pass, against the patched B1 RTL | close-3 |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | close-3 |
| Metal-only respin | no cell added, removed, resized or moved; base layers unchanged | not applicable | frozen check pass; XOR of the layers below M1 empty (`checks/gds_xor.py`) | close-3 |
| Gates of each change | at most 30, spares only | not applicable | credit reserve 18, Completer Abort 20 (two of them spare flops) | close-3, `checks/eco_gates.py` |
| Only touched nets rerouted | 0 other nets | not applicable | 27 other nets changed (open) | close-3, `checks/eco_routes.py` |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 41.3 ps worst | 41.3 ps worst | close-3 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 324.9 to 451.2 ps at SS (skew 126.3 ps), 238.9 to 340.8 ps at TT (101.9 ps) | 325.1 to 449.5 ps at SS (124.4 ps) | close-4, close-3, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.80% (19.6 mV) | 2.80% | close-3 |
| Power | measured | 57.9 mW at TT on the workload (39.0 mW in the macros) | 57.9 mW | close-3 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | 49,381 logic cells of the B1 source (53,752 synthesized) | close-3 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | the same | close-3 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,093 placed cells | 38 of them used | close-3 |
| `host_interval_cycles` | at most 9.0 | 8.62 | 8.62 | close-3 |
| `peak_interval_cycles` | at most 2.0 | 2.00 | 2.00 | close-3 |
| `ingress_latency_cycles` | at most 7 | 5 | 5 | close-3 |
| `response_latency_cycles` | at most 7 | 5 | 5 | close-3 |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | 99.7% and 99.4% | close-3 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | close-3 |
| Own checks | pass | four-state, utilization (52.5%), SLVT share (6.5%), floorplan targets, IR estimate, spare distance, clock tree, scan flush (16 chains) pass | four-state, SLVT share (5.7% of the final cells), spare distance, clock tree, scan flush pass; floorplan targets failed in the run and pass on a rerun (see below) | close-4, close-3 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. Its last edit, in ed19ec7,
moved the B1 branches into patches under eco/, and the A0 netlist it
synthesizes is the same line for line once the src attributes are left out.

Closed: the specification (doc/), the protocol models, the RTL and its B1
patches, the testbench with all twelve runs passing on A0 and on B1, the
constraints of both modes, and a flow that builds both steppings by one
command with fixed thread counts. A0's layout from a fresh clone (close-4)
passes every sign-off check's items, with no slew or capacitance miss. Its ECO now
clears the touched nets' wires before its reroute, which took the last
slew miss away. B1 uses 38 spare cells, keeps every cell and the base
layers, and is proved equivalent to its RTL.

Open:

- close-4 is not one `make signoff`: it ran `make global_route` and then
  `make finish` twice in a fresh clone, and its sign-off ran beside the
  build without `--record`. Its views and their read-back were not made.
- B1 was not respun from close-4. Its figures are close-3's, with the A0
  slew miss that it carried (row `aob-b1:electrical` was removed with
  A0's, since a respin of close-4 keeps A0's wires outside its changes).
- B1's route changes wires of nets that no change touched (row
  `eco_routes`). The router reroutes the tapered pin stubs of the clock
  nets with the non-default rule in every run, and the neighbours of new
  wires. The respin now puts A0's wires back where no changed wire is
  within 0.2 um, which on close-3's B1 left 9 of 27 such nets changed.
  The step has not yet run inside `make b1`.
- B1's floorplan-target check has not run inside `make b1-checks` since
  its path was mended.
- Setup lost 63 ps from global route to extraction in close-2 and again
  in close-4, from coupling that the estimate leaves out in one
  u_completion cone. The ECO repairs it.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).
- Release 1.0 is not made.

CI: `.ci/run` from a clean clone of c34cc44, the last commit that changed
code, with an empty HOME gave 6 passed, 0 failed in 23.7 minutes, beside
close-4's detailed route.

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
