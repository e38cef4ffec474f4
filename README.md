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

**Status: not signed off.** The closing run close-1 (`make signoff` in a
fresh clone, flow of commit e74bbd7 after three mended stops, RTL frozen at
f596531) routed A0 with no router violation, and its sign-off found no
clock pin over 60 ps at TT and no slew or capacitance miss at any corner.
Sign-off of that run failed on a fault that the last ECO made: its setup repair
swapped the Vt of 50 cells without rerouting their nets, and the kit's Vt
flavours differ in their pin shapes, so 157 nets are open at M1 (lvs,
routing, parasitics). The final netlist also fails gate-level simulation in
all 12 runs on a response in cycle 1 that the testbench's model does not
expect, and the project's two scan checks fail on it (causes not yet
found). Slack, clocks and electrical passed apart from their now empty
pending rows, but on a layout with those 157 open nets. The ECO is back in
eco-1's form, which reroutes swapped cells, but on close-1's routed
database it stops in detailed routing on a pin without an access point
(DRT-1231), as the two earlier reroutes of close-1 did. The figures below come from close-1 unless a row names another
run; signoff-2 (eco-1, flow 02e0ae1) is the last run whose layout had no
open net. runs/signoff.csv still holds signoff-2's figures, because
close-1's layout is not one to compare later runs with.

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +19.5 ps at SS, +182.5 ps at TT, +246.2 ps at FF (func); +389.7 ps at SS (shift); on a layout with 157 open nets | close-1 |
| Hold | met at SS, TT and FF, both modes | +23.0 ps at SS, +12.2 ps at TT, +1.9 ps at FF, both modes; on a layout with 157 open nets | close-1 |
| Clock-pin slew at TT | at most 60 ps | 46.5 ps worst, 0 of 14,709 pins over (79.4 ps in signoff-2) | close-1 |
| Slew and capacitance | Liberty's and the SDC's limits | no miss at SS, TT or FF (93 in signoff-2) | close-1 |
| DRC | clean | clean | close-1 |
| LVS, routing opens | clean | 157 nets open at M1 after the Vt-swap ECO (open) | close-1 |
| Equivalence, RTL match, structure, crossings | pass | pass | close-1 |
| Gate-level simulation | every run on both netlists | 12 of 12 on the synthesized netlist, 0 of 12 on the final one (open) | close-1 |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 40.6 ps worst at SS | close-1 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 323.6 to 438.7 ps at SS (115.1 ps), 237.7 to 327.2 ps at TT (89.5 ps); 483.3 ps and 121.7 ps at SS in eco-1 | close-1, `checks/clock_tree.py` |
| Static IR drop per rail | at most 3% | 2.31% VDD, 2.80% VSS | close-1 |
| Power | measured | 57.8 mW at TT on the workload (39.0 mW in the macros) | close-1 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116 | synthesis |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | synthesis |
| Die area | at most 28,100 um2 | 28,025 um2 (132.73 x 211.14 um), 60.5% utilization routed | close-1 |
| Spare cells | about 2% of instances | 1,400 cells in 40 clusters, 2.0% of 69,021 placed cells; every kind within 21.9 um | close-1, `checks/spare_distance.py` |
| `host_interval_cycles` | at most 9.0 | 8.62 | close-1 bench |
| `peak_interval_cycles` | at most 2.0 | 2.00 | close-1 bench |
| `ingress_latency_cycles` | at most 7 | 5 | close-1 bench |
| `response_latency_cycles` | at most 7 | 5 | close-1 bench |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | close-1 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 19 of 20 (95%) | close-1 |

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

- Open nets: 157 nets of close-1 are open at M1, made by the Vt swaps of
  its ECO (lvs, routing, parasitics). The ECO that reroutes them stops in
  detailed routing on the SE pin of `u_match.g_entry[48].successor[1]`,
  which has no access point (DRT-1231), for a cause not yet found.
- Gate-level simulation of close-1's final netlist fails in all 12 runs.
  The testbench then dereferenced a null request on a response that its
  model did not expect; it now fails such a response with a message, and
  with it every run of the final netlist fails in cycle 1, where tp_rsp0
  presents a response before the reset has acted. Whether the netlist or
  the testbench's judging of outputs before reset is at fault was not
  found. The synthesized netlist passes all 12.
- The project's own scan checks fail on close-1's final netlist:
  `checks/scan_flush.py` could not trace chain 1 past 988 flops, and
  `checks/floorplan_targets.py` failed its chain item (66 to 997 flops,
  14,703 in all). The cause was not traced; the spare flops rose from 160
  to 200 in this run. Its other floorplan items, four-state, utilization,
  Vt share, IR estimate, spare distance and clock tree passed, and so did
  the read-back of close-1's views.
- Hold margin: the project's aim of +5 ps at every corner is not met
  (+1.9 ps at FF in close-1's flow timing); the ECO inserts no hold cell.
- Two mutants survive and are kept with their reasons
  (runs/closure_a0.rst, section Tests).
- The lock was not compared in close-1, whose clone had no lock folder
  beside it; `signoff lock` passes in the working checkout.
- B1: its patches and bench are done; its ECO scripts, sign-off
  configuration and GDS check are being written and are not in this commit.

CI: `.ci/run` from a clean clone of f292bf5 with an empty HOME gave 6
passed, 0 failed in 12.5 minutes.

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
| `make signoff` | The layout, the views, `signoff run signoff/aob.toml`, the own checks and the read-back |

Stage thread counts are fixed in mk/flow.mk (8, and 12 for detailed routing
and the ECO), because the tools repeat a result exactly only at the same
count. `build/` is a link to a folder under /var/cache, made by hand and
never committed.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3, `patch` and, for the models only, `rumur`
from the Debian packages. Only SIGNOFF PASS from
`signoff run signoff/aob.toml` counts as signed off.

## Documents

- doc/plan.rst: the AOB Design Plan, the specification with floorplan and clocking
- doc/interface.rst: the AOB Interface Specification, ports, registers and outcomes
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the run table and the records of runs that decided something
- runs/closure_a0.rst: the closing work on A0 and its closing run close-1
