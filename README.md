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

**Status: not signed off.** The second closing run close-2 (`make signoff`
in a fresh clone, flow of commit 96edcce after two mended stops, RTL frozen
at f596531) routed A0 with no router violation, and its sign-off passed
every class but electrical (SIGNOFF FAIL, 27 passed): 17 pins over the 320 ps slew limit at SS, 11
at TT and 15 at FF, on one scan-enable net of the match unit and five
DMA-band data wires (runs/closure_a0.rst, section 10). Setup is +12.0 ps
at SS and hold +5.0 ps at FF on sign-off's extraction, LVS and routing are
clean and gate-level simulation passes all runs. The figures below come
from close-2 unless a row names another run.

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +12.0 ps at SS, +185.1 ps at TT, +245.1 ps at FF (func); +387.7 ps at SS (shift) | close-2 |
| Hold | met at SS, TT and FF, both modes | +19.3 ps at SS and TT, +5.0 ps at FF, both modes | close-2 |
| Clock-pin slew at TT | at most 60 ps | 47.2 ps worst, 0 of 15,303 pins over (clocks class pass) | close-2 |
| Slew and capacitance | Liberty's and the SDC's limits | 17 pins over the 320 ps slew limit at SS, 11 at TT, 15 at FF (worst 368.9 ps); no capacitance miss (open) | close-2 |
| DRC | clean | clean (57,208 markers in 17 rules that stock blocks break too, not judged) | close-2 |
| LVS, routing opens | clean | clean (no open net) | close-2 |
| Equivalence, RTL match, structure, crossings | pass | pass | close-2 |
| Gate-level simulation | every run on both netlists | 24 of 24 runs pass | close-2 |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 41.5 ps worst | close-2 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 324.9 to 449.6 ps at SS (skew 124.7 ps), 238.9 to 338.5 ps at TT (99.6 ps); sign-off's skew figure 111.8 ps | close-2, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.80% worst rail (19.6 mV) | close-2 |
| Power | measured | 57.9 mW at TT on the workload (39.0 mW in the macros) | close-2 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | synthesis |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | close-2 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,079 placed cells; `checks/spare_distance.py` passes | close-2 |
| `host_interval_cycles` | at most 9.0 | 8.62 | close-1 bench |
| `peak_interval_cycles` | at most 2.0 | 2.00 | close-1 bench |
| `ingress_latency_cycles` | at most 7 | 5 | close-1 bench |
| `response_latency_cycles` | at most 7 | 5 | close-1 bench |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | close-1 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 19 of 20 (95%) | close-2 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. Its last edit, in ed19ec7,
moved the B1 branches into patches under eco/, and the A0 netlist it
synthesizes is the same line for line once the src attributes are left out.

Closed: the specification (doc/), the protocol models, the RTL and its B1
patches, the testbench with all twelve runs passing on A0 and on B1, the
constraints of both modes, and a flow that builds A0 from a clean checkout
by one command with fixed thread counts. The clock-slew, slew and
capacitance misses of signoff-2 are closed at their causes in the flow
(runs/closure_a0.rst): repair margins before routing, the clock gates on
LVT, and wide clock leaves split at the clock stage and global route.

Open (rows in signoff/pending):

- Electrical: the slew misses of close-2 above. Global route found no pin
  over a limit with its 30% margin, and no stage after it buffers a net,
  so the fix is a split of those nets before routing or a buffering ECO on
  the routed database (not yet written).
- Global route read +43.5 ps of setup at SS and the ECO's extraction
  -19.6 ps (23.3 ps of loss in close-1), and detailed routing took 140
  minutes (65 in close-1); neither was traced.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).
- B1: its patches, bench (12 of 12), four-state check, respin scripts,
  gate count, rerouted-net check, base-layer XOR and sign-off
  configuration are committed. The respin has not been routed on a
  finished A0, so B1 has no layout, sign-off verdict or hand-off views.
- Release 1.0 is not made.

CI: `.ci/run` from a clean clone of 33c76c0 with an empty HOME gave 6
passed, 0 failed in 21.8 minutes (beside detailed routing).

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
and the ECO), because the tools repeat a result exactly only at the same
count. `build/` is a link to a folder under /var/cache, made by hand and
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
