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

**Status: not signed off.** A0 is routed with its 16 scan chains, 1,120
spare cells and both clock trees, filled and streamed to GDS, and
`signoff run signoff/aob.toml` has run whole on it in both modes at every
corner (run signoff-1, on run eco-1). Its verdict was SIGNOFF FAIL. Setup is
met at every corner, and DRC, LVS, routing, antennas, placement, macros,
grid, corners, the constraint checks, bench, coverage and mutants pass. Open
are a 0.8 ps hold miss at FF, 31 clock pins over the clock-slew limit, 93
pins over the slew limit, and the netlist checks that a naming fault in the
final netlist stopped; each has a fix in the flow that has not yet been
through sign-off (section Closed and open). The RTL is frozen at commit
f596531. The figures come from that RTL, the flow scripts of commit 160f503,
and the runs named in each row (runs/runs.rst, runs/route_a0.rst).

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +6.3 ps at SS, +205.7 ps at TT, +268.3 ps at FF (func); +379.5 ps at SS (shift) | signoff-1 |
| Hold | met at SS, TT and FF, both modes | +20.4 ps at SS, +10.2 ps at TT, -0.8 ps at FF on one endpoint (both modes) | signoff-1 |
| Clock-pin slew at TT | at most 60 ps | 79.4 ps worst, 31 of 14,669 pins over | signoff-1 |
| Slew and capacitance | Liberty's and the SDC's limits | 93 pins over 320 ps at SS, one pin at 26.8 fF over 23.0 fF | signoff-1 |
| Clock insertion, `clk_core` | measured (the plan sets no figure) | mean arrival 394 ps at SS, 292 ps at TT, 236 ps at FF | signoff-1 |
| DRC, LVS, routing, antennas | clean | clean; 0 router violations | signoff-1 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116; 64,605 placed after clock trees, hold cells and spares | signoff-1 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | synthesis |
| Utilization | 52% at the start | 52.5% at the floorplan, 58.8% routed | floorplan, signoff-1 |
| Height over width | 1.6 | 1.600 (130.57 x 208.98 um core) | signoff-1 |
| SLVT share | at most 32% | 6.0% of 64,605 cells | eco-1, `checks/vt_share.py` |
| Static IR drop per rail | at most 3% | not measured by sign-off (stopped with power); 1.06% VDD, 1.46% VSS estimated on the floorplan grid | `checks/ir_estimate.py` |
| Spare cells | about 2% of instances | 1,120 cells in 40 clusters, 1.9% | cts-4 |
| Spare cells within 25 um, every kind | met | 21.9 um worst (INV) on the routed database | eco-1, `checks/spare_distance.py` |
| `host_interval_cycles` | at most 9.0 | 8.62 | signoff-1 bench |
| `peak_interval_cycles` | at most 2.0 | 2.00 | signoff-1 bench |
| `ingress_latency_cycles` | at most 7 | 5 | signoff-1 bench |
| `response_latency_cycles` | at most 7 | 5 | signoff-1 bench |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | signoff-1 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 (90%), 19 of 20 (95%) | signoff-1 |
| Gate-level simulation | every run on both netlists | synthesized netlist: pass; final netlist: not read (naming fault) | signoff-1 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. The runs of this pass
called for no RTL change, because each miss had a cause in the layout or the
flow (runs/route_a0.rst): the extracted setup miss of -64.1 ps closed by Vt
swaps and sizing, and the remaining items are electrical, clock-tree and
naming faults. A later RTL change reopens the freeze and is recorded here.

Closed: the specification (doc/), the protocol models (`make model`), the
RTL at full size and frozen, the testbench with all twelve runs passing in
A0 and B1, coverage and mutants, the constraints of both modes, and the
layout of A0 through detailed routing, a timing ECO, fill and GDS with
DRC, LVS, routing, antenna, placement, macro and grid checks clean in the
whole sign-off run.

Open (each in signoff/pending):

- The final netlist of eco-1 gives each spare cluster's tie net the name of
  its tie cell, so Yosys could not read it and the SPEF's nodes for those
  nets were ambiguous. That stopped rtl, structure, crossings, equiv, power,
  ir, the final-netlist gate-level runs and parasitics. The finish stage now
  renames such nets; this has not been through sign-off.
- Clock-pin slew: 31 pins over 60 ps at TT behind six issue-queue row gates,
  five match-entry gates and one `tx_clock` leaf. The electrical ECO stage
  (eco-2) splits each such leaf; it was routing when this was written.
- Slew and capacitance: 93 pins over the limit at SS, nearly all on the test
  enable of the match unit's clock gates. Eco-2 sizes up their drivers and
  buffers the one that is already the largest of its family.
- Hold: -0.8 ps at FF on one endpoint; eco-2 repairs hold again.
- Static IR drop from the sign-off command, and runs/signoff.csv (the record
  check), wait for a clean whole run.
- The hand-off views (`make handoff`) are scripted but have not been run on
  a final database. The scan flush of the final netlist and the clock-tree
  script on the final extraction have not run; they are part of
  `make signoff`.
- The B1 respin has not started.
- The locked limit of 100,000 planned cells misstates the requirements' plan
  of about 50,000 (own pending row `planned_size`).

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
