# AOB

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. It turns
network fetch-add, swap and compare-swap requests from two transport pipes
into PCIe FetchAdd, Swap and CAS requests with 64-bit operands, keeps
same-address requests in arrival order, replays failed attempts up to a
programmed limit, and returns each result to its stream in request order. It
is one flat ASAP7 block at 1.0 GHz with nine SRAM macros, a 608-bit DMA
pass-through, full scan, clock gating and spare cells for a metal-only B1
respin.

<img src="runs/place_a0.png" width="240" alt="AOB A0 placed layout">

**Status: not signed off.** The RTL, testbench, protocol models and the flow
through placement, spare cells, clock trees and global routing are in place.
Detailed routing, GDS and a whole sign-off run have not completed, so no
layout figure below is final and several are estimates with estimated wires.
The figures come from RTL commit f596531 and the runs named in each row
(runs/runs.rst).

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock, `clk_core` | 1.0 GHz | setup +4.8 ps at SS, +248.4 ps at FF, after global route with estimated wires | groute-1 |
| Hold at SS and FF | met | +10.9 ps at SS, +4.1 ps at FF, after global route with estimated wires | groute-1 |
| Setup and hold, extracted, at every corner and mode | met | not measured | needs detailed routing |
| Routing overflow | none | 433 overflowed edges after global route | groute-1 |
| Clock insertion and skew | measured (the plan sets no figure) | `clk_core` 418.8 to 508.8 ps at SS over 14,600 flops (90.0 ps), estimated wires | cts-1, `checks/clock_tree.py` |
| Cells | about 50,000 | 52,966 synthesized at ENTRIES 116, 56,909 placed | synthesis, place-2 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | first synthesis |
| `host_interval_cycles` | at most 9.0 | 8.62 | bench workload |
| `peak_interval_cycles` | at most 2.0 | 2.00 | bench peak |
| `ingress_latency_cycles` | at most 7 | 5 | bench latency |
| `response_latency_cycles` | at most 7 | 5 | bench latency |
| Starting utilization | 52% | 52.6% | floorplan, `checks/utilization.py` |
| Height over width | 1.6 | 1.600 (129.92 x 207.90 um) | floorplan |
| SLVT share | at most 32% | 6.5% | place-2, `checks/vt_share.py` |
| Static IR drop per rail | at most 3% | 1.06% VDD, 1.46% VSS (estimate on the floorplan grid) | `checks/ir_estimate.py` |
| Spare cells | about 2% of instances | 1,120 cells in 40 clusters, 1.9% | cts-1 |
| Spare cells within 25 um, every kind | met | not measured on the main build | `checks/spare_distance.py` |
| Line and branch coverage | at least 90% | 99.7% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |

## Closed and open

Closed: the specification (doc/), the protocol models (`make model`), the
RTL at full size, the testbench with all twelve runs passing in A0 and B1,
coverage and mutants, the constraints of both modes with the early sign-off
checks passing on the placed database, and placed timing at SS.

Open: detailed routing (the first attempt stopped on a pin access at the north
edge, and the second had not finished its first pass), fill and GDS, the DMA
band's wires on M4 and M6 (global routing overflows at both ends of the band),
extracted timing, gate-level simulation and equivalence on the final netlist,
power and static IR drop from the sign-off command, DRC and LVS, the hand-off
views (`make handoff`, scripted but not yet run on a final database), and the
B1 respin. Each item that the sign-off command checks stays open until a whole
run of `signoff run signoff/aob.toml` gives SIGNOFF PASS. On the placed
database, the command's size, structure, crossings, equivalence and gate-level
simulation checks pass (run with the placed database standing in for the final
one).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/aob.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement (`make ci-place`), then the early
sign-off checks on the placed database and the floorplan and scan targets
(`checks/floorplan_targets.py`), and prints `N passed, N failed`.

Other entry points:

| Command | What it does |
|---|---|
| `make bench`, `make bench-b1` | The twelve testbench runs on the RTL, A0 or B1 |
| `make model` | The three Murphi protocol models (needs the `rumur` package; outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan-flop swap and placement |
| `make checks` | The project's own checks on the built databases |
| `make layout` | The stages after placement: spares, clock trees, routing, fill and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make signoff` | The layout, the views, `signoff run signoff/aob.toml` and the own checks |

`build/` is a link to a folder under /var/cache, made by hand and never
committed.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and, for the models only, `rumur` from the
Debian packages. Only SIGNOFF PASS from `signoff run signoff/aob.toml` counts as
signed off.

## Documents

- doc/plan.rst: the AOB Design Plan, the specification with floorplan and clocking
- doc/interface.rst: the AOB Interface Specification, ports, registers and outcomes
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the run table and the records of runs that decided something
