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
corner (run signoff-2, on the timing ECO eco-1). Every check passes except
three: hold misses by 0.8 ps at FF on one endpoint, 31 clock pins are over
the 60 ps clock-slew limit at TT, and 93 pins are over the slew limit. Those
three are open in signoff/pending. That run printed SIGNOFF FAIL, because
signoff/pending still held rows for checks that passed in it; those rows are
now removed, and a whole run with the new list has not been repeated. The RTL is frozen at
commit f596531. The figures come from that RTL, the flow scripts of commit
02e0ae1, and the runs named in each row (runs/runs.rst, runs/route_a0.rst).

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at 1.0 GHz | met at SS, TT and FF, both modes | +6.3 ps at SS, +205.7 ps at TT, +268.3 ps at FF (func); +379.5 ps at SS (shift) | signoff-2 |
| Hold | met at SS, TT and FF, both modes | +20.4 ps at SS, +10.2 ps at TT; -0.8 ps at FF on one endpoint, in both modes (open) | signoff-2 |
| Clock-pin slew at TT | at most 60 ps | 79.4 ps worst, 31 of 14,669 pins over (open) | signoff-2 |
| Slew and capacitance | Liberty's and the SDC's limits | 93 pins over 320 ps at SS, one pin at 26.8 fF over 23.0 fF (open) | signoff-2 |
| Port registers near the mean clock arrival | within 50 ps (`clk_core`) | 43.4 ps worst at SS | signoff-2 |
| Clock insertion and skew, `clk_core` flops | measured (the plan sets no figure) | 361.6 to 483.3 ps at SS (121.7 ps), 266.1 to 357.1 ps at TT (91.0 ps), 214.4 to 291.6 ps at FF (77.2 ps) | `checks/clock_tree.py` on the final extraction |
| DRC, LVS, routing | clean | clean; 0 router violations (the kit has no antenna rules) | signoff-2 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff-2 |
| Gate-level simulation | every run on both netlists | pass, 24 of 24 runs | signoff-2 |
| Scan | 16 chains shift end to end | every chain flushes on the final netlist (61 to 990 flops) | `checks/scan_flush.py` |
| Power | measured | 58.3 mW at TT on the workload (39.0 mW in the macros) | signoff-2 |
| Static IR drop per rail | at most 3% | 2.31% VDD, 2.80% VSS | signoff-2 |
| Cells | about 50,000 | 49,837 logic cells (53,932 synthesized) at ENTRIES 116; 64,605 placed after clock trees, hold cells and spares | signoff-2 |
| ENTRIES | accepted 96 to 128, planned 116 to 128 | 116 | synthesis |
| Utilization | 52% at the start | 52.5% at the floorplan, 58.8% routed | floorplan, signoff-2 |
| Height over width | 1.6 | 1.600 (130.57 x 208.98 um core) | signoff-2 |
| SLVT share | at most 32% | 6.0% of 64,605 cells | eco-1, `checks/vt_share.py` |
| Spare cells | about 2% of instances | 1,120 cells in 40 clusters, 1.9% | cts-4 |
| Spare cells within 25 um, every kind | met | 21.9 um worst (INV) on the routed database | eco-1, `checks/spare_distance.py` |
| `host_interval_cycles` | at most 9.0 | 8.62 | signoff-2 bench |
| `peak_interval_cycles` | at most 2.0 | 2.00 | signoff-2 bench |
| `ingress_latency_cycles` | at most 7 | 5 | signoff-2 bench |
| `response_latency_cycles` | at most 7 | 5 | signoff-2 bench |
| Line and branch coverage | at least 90% | 99.7% and 99.4% | signoff-2 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 (90%), 19 of 20 (95%) | signoff-2 |

## Closed and open

RTL freeze: the RTL is frozen at commit f596531. The runs of this pass
called for no RTL change, because each miss had a cause in the layout or the
flow (runs/route_a0.rst): the extracted setup miss of -64.1 ps closed by Vt
swaps and sizing, and the remaining items are electrical and clock-tree
faults. A later RTL change reopens the freeze and is recorded here.

Closed: the specification (doc/), the protocol models (`make model`), the
RTL at full size and frozen, the testbench with all twelve runs passing in
A0 and B1, coverage and mutants, the constraints of both modes, and the A0
layout through detailed routing, a timing ECO, fill and GDS, with every
sign-off check but slack, clocks and electrical passing in signoff-2, and
runs/signoff.csv recorded from that run.

Open (the first three in signoff/pending):

- Hold: -0.8 ps at FF on `u_completion.beat_value[12]` to
  `u_completion.class_value[12]`, in both modes.
- Clock-pin slew: 31 pins over 60 ps at TT, at most 79.4 ps, on leaves
  behind six issue-queue row gates, five match-entry gates and one `tx_clock`
  leaf.
- Slew and capacitance: 93 pins over the limit at SS, nearly all on the test
  enable of the match unit's 116 clock gates, whose AOI21x1 driver is the
  largest of its family.
- The electrical ECO stage (`make eco_electrical`, run eco-2) splits those
  clock leaves, sizes up the slow drivers and buffers the AOI21x1, and routed
  clean, but its result timed at -229.8 ps setup and -170.6 ps hold in the
  finish stage, for a cause not yet found. It is out of the `make layout`
  chain until that is understood.
- Three mutants survive the bench: `u_request_store.meta_enable` stuck at 1,
  `u_order.g_choice[0].ready_any` stuck at 0, and `u_completion.scan_enable`
  stuck at 0 in the issue row gates' test enable. Each needs a better test.
- The hand-off views (`make handoff`) were built from eco-1's final
  database (GDS, LEF, netlist, Liberty and SPEF at TT, SS and FF, and the
  constraints of each mode); they have not been read back at a chip level.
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
| `make layout` | The stages after placement: spares, clock trees, routing, the timing ECO, fill and GDS |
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
