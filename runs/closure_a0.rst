=====================
Closing the A0 Layout
=====================

.. sectnum::

Runs
====

The runs of this record follow signoff-2 (eco-1, flow 02e0ae1). Each trial
was built from the flow scripts of the commit named in the table on a copy
of the stages before it, and stopped at the stage named in the table, where
it was judged. Stage thread counts are 8, and 12 for detailed routing and
the ECO, as mk/flow.mk now fixes them. The closing run is built from a fresh
clone with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Runs
     - Flow
     - Change
   * - place-5a
     - working copy
     - Repair margins with a fanout limit of 32; stopped in the clock stage
   * - place-5, cts-5, groute-5
     - working copy
     - Repair margins without the fanout limit, five spares of each kind,
       gates clustered like registers, leaf splits on placement wires
   * - cts-6, groute-6
     - a0b8ad3
     - Clock gates swapped to LVT, leaf splits on global-route wires
   * - cts-6b
     - working copy
     - cts-6 with ``-balance_levels``; stopped after the tree
   * - eco-3
     - ae22a54
     - The new ECO on droute-1, as a test of its reroute
   * - close-1
     - ae22a54
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
   * - close-2
     - deb8a79, 4c0d29c, 96edcce
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, three
       invocations (section 10)
   * - trace-1
     - 96edcce
     - Timing of close-2's global-route and routed databases, path by path
       (section 11)
   * - close-3
     - e77ecc8, f02c9e2
     - ``make signoff SIGNOFF_FLAGS=--record`` in close-2's clone from the
       ECO on, with repeaters in the ECO, and the first B1 respin
       (section 12)
   * - eco-4
     - e305077
     - The ECO and finish stage with BUFx10 repeaters on close-2's routed
       database (section 13.1)
   * - survey-1
     - a845952
     - The ECO to its global route on close-2's routed database, with the
       touched nets' wires removed first (section 13.1)
   * - close-4
     - b4a4078, e305077, c34cc44
     - ``make`` from a fresh clone with an empty build folder, three
       invocations (section 13.2)

Estimates Against Extraction
============================

The pin slews of groute-4 on global-route wires were compared with those of
eco-1 on the finish stage's extraction, pin by pin at SS. Over the 19,505
pins that read over 150 ps extracted, the extracted slew was 8% higher at the
median, 26% at the 90th percentile and up to 2.5 times. Clock pins over
55 ps read 16% higher at the median and 27% at most. Setup read +4.1 ps at SS
on global-route wires against -64.1 ps extracted, and hold at FF +3.1 ps
against -4.5 ps. These gaps set the margins of section 5.

Slew and Capacitance
====================

Of the 93 pins over the 320 ps slew limit at SS in signoff-2, 42 were test
enables (SE) of the match unit's allocate gates, five were on
``u_issue.bank_row[16]``, and the rest were data and scan inputs of the
issue queue, the tag table and a few others. The test-enable net
``net5852`` is driven by a BUFx5 with 59 gate loads spread over the match
unit. Global route estimated
its slew at 269 ps, under the limit, and extraction read 380 ps. The flow's
design-rule repair had used the Liberty limits with no margin, at SS only,
and on placement and global-route estimates.

``u_issue.bank_row[16]`` (AOI21x1 ``_83654_`` through four buffers) was
estimated at 196 ps and extracted at 422 ps with 26.8 fF against 23.0 fF. Its
wire grew by 75 um in eco-1's reroute (section 6), so the ECO made that miss.

Placement and global route now repair to 30% under the slew limit and 20%
under the capacitance limit. Only SS is loaded at placement, whose slews are
the largest, and the capacitance limits are the same at every corner. A
fanout limit of 32 was tried as well (place-5a). The repair met it with
chains of BUFx2 and placement setup fell from +16.2 ps to -308.3 ps, so it
was dropped. In groute-6 no pin was over a slew or capacitance limit at SS,
FF or TT on global-route wires.

Clock Trees
===========

Gated Leaves
------------

The 31 clock pins over 60 ps at TT in signoff-2 were on 12 leaves. Below a
clock gate the tree builder made two leaves of up to 16 sinks over 25 to
55 um, because its 20 um diameter holds only on the large trees, and the
``tx_clock`` leaf of 16 sinks spanned 103 um. The clock stage now splits each
leaf whose slowest sink reads over 40 ps at SS on placement wires: the far
half of its sinks gets a buffer of the driver's master, fed from the driver's
input. In groute-5 that left three issue-queue row leaves at up to 92.1 ps at
TT on global-route wires, which had read 17.6 ps on placement wires. The same
leaf had 13.8 fF of wire on placement wires and 21.9 fF on global-route ones,
so the difference is mostly the resistance of the routed wire.

Global route therefore splits, after its last repair, each leaf whose
slowest sink reads over 44 ps at SS on its own wires. Extracted clock slews
were up to 27% above global route's in eco-1, and TT reads about 6% under
SS, so 44 ps leaves 8 ps under the limit. In groute-6 it split 33 leaves,
and no clock pin read over 52 ps at TT on global-route wires (worst 41.5 ps
on ``u_match.g_entry[110].hash[2]``). Two earlier placements of this split
failed: before the design-rule repair the resizer stopped on the parasitics
of the incremental route (EST-0104), and with the incremental route started
after the split the router crashed on the new nets.

Delay Buffers at the Root
-------------------------

The tree builder takes the 584 clock gates of ``clk_core`` as macro sinks.
It builds a tree for their clock pins, another for the 4,351 free
registers, and balances the two by delay buffers at the root of the faster
one. With its default clustering of four gates over up to 168 um, the gate
tree averaged 209 um of wire to each gate, and the register tree got 78 delay
buffers, six BUFx16f in series at its root (``delaybuf_72`` to
``delaybuf_77``). Insertion at SS reached 483 ps (signoff-2). The balance
itself is wanted, because the gated and free registers exchange data on
many paths, and the macros are hung on register leaves after the tree, so
they play no part in it.

The gates are now clustered like registers (16 within 20 um), which gave 45
delay buffers and a worst insertion of 417 ps at SS on placement wires in
cts-6 (was 451 ps in cts-4 on the same estimate). The builder balances the
gates' clock pins and not the registers behind them, so a gated register
still arrives about one gate and two buffers after a free one.
``-balance_levels`` gave exactly the same tree (cts-6b). The RVT gate made
that offset corner-dependent: in groute-5 a free ``dmaw_in`` register sat
52 ps before the mean arrival at SS and 38 ps after it at FF, so hold repair
gave it 314 ps of delay cells and its setup at SS failed by 36.7 ps. The
clock stage therefore swaps the 585 gates to the LVT cell of the same size
and footprint, which scales with the LVT tree.

Slack Margins
=============

The clock stage repairs to 30 ps of setup and 15 ps of hold on placement
wires. Global route repairs setup to 45 ps and hold to 15 ps on its own
wires, in a session that routes afresh after the clock leaves are split,
because in close-1 setup fell 23.3 ps from global-route wires to extraction
and legalizing the repair's changes cost another 7.4 ps (test grtest). The
ECO repairs shortfalls on extracted wires to 15 ps of setup and 10 ps of
hold, so that sign-off reads at least +10 ps of setup at SS and +5 ps of
hold at every corner. Hold repair at global route and in the ECO may not
take setup below that stage's setup margin. In close-2 it was unbounded at
first: it put a delay cell of 133 ps (``hold18888``) on a stem shared with
the worst setup paths, and setup at SS fell from the repair's +45.0 ps to
+0.4 ps. With the bound, the same stage ended at +43.5 ps.

The Electrical ECO's Failure
============================

Run eco-2 timed at -229.8 ps because its reroute sent about 100 of the
nets it changed on detours through the issue-queue rows. The stage started
an incremental global route before its changes. The global router then
takes its capacity with every existing wire counted as a blockage, and the
wires of the changed nets, removed later, never give it back: capacity was
2.30 million with all wires in place and 3.69 million with the signal wires
removed first. The 398 touched nets grew from 13,004 um to 23,017 um, by up
to 422 um on one net, and 254 edges overflowed (GRT-0115). ``_69122_`` took
423.9 ps because its input net ``net6205`` grew from 118.8 um to 285.4 um
(24.0 to 58.1 fF of wire, 893 ps of slew at its input); its output load did
not change. The worst hold path passed ``clkbuf_eco_split_5``, whose feed
net grew from 39.8 um to 461.4 um. Connectivity, parasitic annotation,
placement and the SPEF of each corner were checked and found correct, and a
session of its own reproduced the corner figures of both runs exactly.

A trial that removed the wires first and routed only the touched nets
(``grt::add_net_to_route``) routed all 398 with no overflow, and their
global length fell from 15,892 um to 9,701 um on the 201 nets routed in
both trials. The timing ECO (flow/eco.tcl) had the same order, and its
reroute in eco-1 lengthened ``u_issue.bank_row[16]`` by 75 um. It was
changed to route its touched nets in a session of their own, but on close-1
that route stopped in detailed routing (section 8), and so did the former
one-session route. The timing ECO now changes no footprint and reroutes
nothing: setup is repaired by Vt swaps alone, and hold is left as global
route and detailed routing made it.

The electrical ECO stage stays out of the layout chain. Its leaf splits
after routing put buffers where no track is free, its hold repair ran on
clock nets without parasitics and inserted 24 cells on arrivals that the
routed result did not have, and its sizing did not respect the flow's
dont-use list (two scan flops became SDFHx2). The clock stage and global
route now do its work before routing.

Tests
=====

A bench case holds five streams of pipe 0 with ended requests behind a
stalled ``tp_rsp0`` and checks that the streams take turns. It catches
``u_order.g_choice[0].ready_any`` stuck at 0 (stream 31 waited for 27
responses instead of 5) and ``refill_valid`` stuck, which had also survived.
Two survivors remain, each kept because no port shows it:

* ``u_request_store.meta_enable`` stuck at 1 reads the meta store in cycles
  whose data nothing loads: the read data register takes it only in the
  cycle after ``meta_read``, when the design reads the same row.
* The issue row gates' ``scan_enable`` stuck at 0 changes ``scan_enable ||
  reset`` only while ``scan_en`` is high. That is shift mode, in which the
  RTL has no scan path. The fault it stands for, a gate shut during shift,
  is what the scan flush of the final netlist tests.

The mutants check read 29 of 30 and 19 of 20 on the bench of ed19ec7.

The Closing Run
===============

Run close-1 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty build folder. It took four invocations of make in the same clone,
because three stops had to be mended on the way. Each later invocation
pulled the new commit and went on from the last stamped stage, since the
commits between them changed only the ECO and the make rules, which no
earlier stage hashes.

#. ae22a54: synthesis to global route in 33.5 minutes, then the kernel's
   out-of-memory killer stopped detailed routing after 12.6 minutes
   (27.4 GB), while a B1 trial route and the ECO test eco-3 ran beside it.
#. ed5980f: detailed routing in 64.9 minutes with no violation, then the
   ECO's route of its 92 touched nets, in a session of its own, stopped in
   detailed routing: ``u_match.g_entry[48].successor[1]/SE`` had no access
   point (DRT-1231).
#. c42fa05: the same ECO in one session, as in eco-1, stopped on the same
   pin. That flop had not moved, no new cell stood beside it, and its net
   was routed and untouched. Running ``pin_access`` before the detailed
   route did not help.
#. e74bbd7: the ECO repairs setup by Vt swaps alone, keeps their wires
   and reroutes nothing, and make went on to the end (ECO 3.6 minutes, the
   finish stage 5 minutes, the views 12 minutes, sign-off 36 minutes on 8 jobs).

The clock stage and global route gave the same figures as cts-6 and
groute-6 to the tenth of a ps. The following table gives the stages of
close-1.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Stage
     - Wall time
     - Result
   * - Synthesis to placement
     - 14.8 min
     - 53,932 cells synthesized
   * - Spares
     - 1.1 min
     - 1,400 spare cells in 40 clusters
   * - Clock trees
     - 7.7 min
     - 47 delay buffers, 50 leaves split; +27.0 ps setup at SS, hold
       +16.9 ps at SS and +13.9 ps at FF on placement wires
   * - Global route
     - 10.0 min
     - 94 overflowed edges before repair, 33 leaves split; +0.2 ps setup
       at SS, hold +36.5 ps at SS and +6.6 ps at FF; no clock pin over
       52 ps at TT (worst 41.5 ps) and no slew or capacitance miss
   * - Detailed route
     - 64.9 min
     - no violation (33,925, 9,319 and 1,101 violations in the first
       passes), peak 30.6 GB
   * - ECO
     - 3.6 min
     - extracted -23.1 ps setup and +22.9 ps hold at SS, +1.9 ps hold at
       FF before; 50 Vt swaps kept and 5 size changes taken back, +1.7 ps
       setup at SS on the detailed route's extraction
   * - Finish
     - 5.0 min
     - on its own extraction +19.5 ps setup and +22.9 ps hold at SS,
       +1.9 ps hold at FF; no slew or capacitance miss at SS, FF or TT, no
       clock pin over 52 ps at TT (worst 46.5 ps)

Sign-off
--------

The sign-off command printed SIGNOFF FAIL. The following table gives its
verdict by class against signoff-2.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Class
     - signoff-2 (eco-1)
     - close-1
   * - slack
     - hold -0.8 ps at FF
     - pass: setup +19.5 ps at SS, hold +1.9 ps at FF; failed only on its
       stale pending row
   * - clocks
     - 31 pins over 60 ps at TT (79.4 ps)
     - pass: 46.5 ps worst, port registers within 40.6 ps of the mean;
       failed only on its stale pending row
   * - electrical
     - 93 slew misses and one capacitance miss
     - pass: no miss at any corner; failed only on its stale pending row
   * - lvs, routing, parasitics
     - pass
     - fail: 157 nets open at M1 on the Vt-swapped cells of the ECO
   * - gatesim
     - pass, 24 of 24
     - fail: 12 of 12 on the synthesized netlist, 0 of 12 on the final one
   * - lock
     - pass
     - not applicable: the clone had no lock folder beside it
   * - others
     - pass
     - pass: design, bench, coverage, mutants, size, structure, crossings,
       equiv, rtl, placement, macros, grid, drc, corners, power, ir, sdc,
       constrained, exceptions, goals

The slack, clock and electrical figures of close-1 were read on a layout
with 157 open nets, whose wires the extraction does not see whole, so they
stand only for the nets that are connected. Its other main figures were
power 57.8 mW at TT on the workload (39.0 mW in the macros), static drop
2.31% on VDD and 2.80% on VSS, a die of 28,025 um2 at 60.5% utilization,
69,021 placed cells, 733,710 um of wire, coverage of 99.7% of lines and
99.4% of branches, and 29 of 30 and 19 of 20 mutants caught. The run wrote
them to its clone's runs/signoff.csv, which was not taken into the
project, so the file still holds signoff-2's figures.

Each gate-level run on the final netlist stopped at its start on a null
request: the response check of the testbench reads ``request.end_cycle``
in the same condition that tests the request against null, and Verilator
evaluates both, so a response that the model does not expect stops the run
with no message. Which response the final netlist gave, and why, was not
found in close-1 itself. The testbench now fails such a response with a
message (commit after b3318ef; make bench and make bench-b1 pass 12 of 12
with it). Run with that testbench on close-1's netlists, every gate-level
run of the final netlist failed in cycle 1 from its first random start:
tp_rsp0 presented a response before the reset had acted, which the
synthesized netlist never does. The clock gates' LVT cell and the split
clock leaves are the netlist changes since signoff-2, whose final netlist
passed; which of them lets the response out was not found.

The layout and wire-density pictures of close-1 are layout_a0.png and
congestion_a0.png. The RUDY map is densest over the issue queue's rows
(x 40 to 60 um, y 80 to 130 um) and the match array, with small spots at
the ends of the DMA band.

Causes Found After close-1
==========================

Four faults of close-1 were traced on its own databases, and each was
mended where it arose. Each was then tested alone, as the following table
shows, before the second closing run.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Test
   * - Gate-level simulation of the final netlist, 0 of 12
     - The testbench judged the ports from cycle 1, where the registers
       still hold their power-up values. A response taken there belongs to
       no request. Why the synthesized netlist never showed one was not
       traced.
     - With the monitors held until the power-up reset first reaches the
       logic (edge 3), ``signoff run --only gatesim`` on close-1's
       netlists passed 24 of 24 items.
   * - scan_flush and the floorplan chain item
     - Both walkers followed at most eight buffers or inverters from a QN.
       Placement repair put eight wire buffers and the port buffer between
       the last flop of chain 1 and ``scan_out[1]``, and a like string on
       chain 3, so the chains were whole.
     - With the walk run until no repeater follows, scan_flush passed all
       16 chains of close-1's final netlist and the chain item passed. The
       same netlist with one SI pin moved to an open net failed ("chain 11:
       after 697 flops, 0 SI pins follow").
   * - The ECO's reroute stop (DRT-1231)
     - The flop ``u_match.g_entry[48].successor[1]`` was untouched by the
       ECO, but the two new hold buffers ``hold18608`` and ``hold14917``
       abutted it on both sides, and its SE wire still ended on an access
       point that they took away.
     - The ECO now reroutes the nets of every cell within 0.3 um of a
       changed cell in its row. On the ecofix database the two buffers
       brought in four neighbours and 13 nets, the SE net among them. Its
       detailed route was not run on that database.
   * - Setup lost after repair at global route
     - Global route repaired setup to +30.3 ps at SS, then split 32 clock
       leaves and legalized, and ended at +0.2 ps. Detailed routing read
       -23.1 ps.
     - A second session after the split (test grtest, on close-1's
       global-route database) routed again and repaired: setup +2.4 ps
       before, +30.4 ps after repair, +23.0 ps after legalization; FF hold
       +4.1 ps before and +11.2 ps after. The stage now repairs setup to
       45 ps.

Second Closing Run
==================

Run close-2 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
deb8a79 with an empty build folder. It took three invocations of make in
the same clone. The first two were stopped by hand in detailed routing,
after the global-route reports showed a loss whose cause was then found and
mended. Each later invocation pulled the new commit and went on from the
global-route stage, since the two commits changed only
flow/global_route_repair.tcl and flow/eco.tcl, which no earlier stage
hashes. Synthesis, placement, spares and the clock stage ran once.

#. deb8a79: synthesis to global route in 75 minutes. The repair session
   brought setup at SS from -13.5 ps to +45.0 ps, but the stage ended at
   +0.4 ps. The worst path then passed ``hold18888`` (HB4xp67, 133.3 ps),
   which that session's hold repair had put on the stem
   ``_50281_`` to ``place6902`` that also feeds the worst setup paths.
   Hold repair had no setup bound, so it spent the whole margin.
#. 4c0d29c: hold repair keeps the stage's setup margin. The stage ended at
   +43.5 ps setup at SS, +10.9 ps hold at FF, no slew or capacitance miss,
   but seven clock pins read over 60 ps at TT (79.3 ps at
   ``u_issue.g_queue[38].row[0]``). The repair session routes afresh, and
   its route took that 11-sink leaf, under 44 ps at SS in the first
   session, another way.
#. 96edcce: the repair session checks and splits the leaves again on its
   own route. It split eight, and the stage ended at +43.5 ps setup and
   +29.6 ps hold at SS, +10.9 ps hold at FF, with no clock pin over 52 ps
   at TT on global-route wires (worst 41.5 ps) and no slew or capacitance
   miss. Global route had 126 overflowed edges before its repair (94 in
   close-1).

The following table gives the stages of close-2 that ran to completion.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Stage
     - Wall time
     - Result
   * - Synthesis to placement
     - 22.7 min
     - 53,932 cells synthesized
   * - Spares
     - 1.9 min
     - as close-1
   * - Clock trees
     - 17.6 min
     - +27.0 ps setup at SS, hold +16.9 ps at SS and +13.9 ps at FF on
       placement wires, worst clock pin 36.2 ps at TT, the same figures as
       close-1
   * - Global route
     - 32.1 min
     - two sessions, 32 and then 8 leaves split; figures as in item 3
       above
   * - Detailed route
     - 140.0 min
     - no violation (32,693, 9,486, 8,396 and 1,032 violations in the
       first passes, 23 on three passes, then 0), peak 30.5 GB
   * - ECO
     - 51.6 min
     - extracted -19.6 ps setup and -4.7 ps hold at SS, -11.3 ps hold at
       FF before; 102 cells resized (98 Vt swaps), 8 hold cells; 128
       changed cells and 181 row neighbours gave 744 nets to reroute, whose
       detailed route went from 5,178 violations to none; peak 33.6 GB
   * - Finish
     - 6.4 min
     - on its own extraction +12.0 ps setup and +19.2 ps hold at SS,
       +5.0 ps hold at FF; no clock pin over 52 ps at TT (worst 47.2 ps);
       20 pins over the 320 ps slew limit at SS (section 10.1)

The third invocation stopped in the finish stage, because the machine
lacked ``xvfb-run``, which the layout pictures need. The package (xvfb)
was installed and a fourth invocation of the same commit went on from the
finish stage. The third invocation took 3 h 54 min of wall time with a peak
of 33.6 GB, in the ECO's detailed route.

Global route read +43.5 ps of setup at SS and the ECO's extraction read
-19.6 ps, a loss of 63.1 ps (23.3 ps in close-1). Detailed routing also
took more than twice as long as in close-1. Neither was traced in this run.

The sign-off command printed SIGNOFF FAIL: 27 checks passed and
electrical failed. The following table gives its verdict by class against
close-1.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Class
     - close-1
     - close-2
   * - slack
     - pass on a layout with 157 open nets
     - pass: setup +12.0 ps at SS, +185.1 ps at TT, +245.1 ps at FF (func),
       hold +19.3 ps at SS and TT, +5.0 ps at FF
   * - clocks
     - pass on a layout with open nets
     - pass: 47.2 ps worst at TT, skew 111.8 ps, port registers within
       41.5 ps of the mean
   * - electrical
     - pass on a layout with open nets
     - fail: 17 slew misses at SS, 11 at TT, 15 at FF (section 10.1)
   * - lvs, routing, parasitics
     - fail: 157 nets open at M1
     - pass
   * - gatesim
     - fail: 0 of 12 on the final netlist
     - pass, 24 of 24
   * - others
     - pass
     - pass: lock, placement, size, structure, grid, design, crossings,
       equiv, corners, bench, coverage, macros, power, drc, rtl, ir,
       mutants, exceptions, constrained, sdc, goals

Its other figures were power 57.9 mW at TT on the workload (39.0 mW in
the macros), static drop 2.80% on the worse rail, 69,079 placed cells,
739,493 um of wire and 29 of 30 and 19 of 20 mutants caught, the same two
survivors as before. The run wrote them to runs/signoff.csv. Of the project's
own checks after sign-off, four-state, utilization, Vt share, floorplan
targets, IR estimate, spare distance and clock tree passed (``clk_core``
flops 324.9 to 449.6 ps at SS, skew 124.7 ps, against 323.6 to 438.7 ps in
close-1). The scan flush passed on all 16 chains, the read-back of the
views passed, and the read-back failed on the renamed pin, as it must.

Slew After Routing
------------------

Twenty pins read over the 320 ps slew limit at SS on the finish stage's
extraction, none over a capacitance limit:

* 15 test-enable pins of match-unit slot registers (``u_match.g_entry[*]
  .slot[*]/SE``), up to 337.7 ps. They are loads of ``net1674``, which one
  BUFx16f (``load_slew1675``) drives to 30 pins spread over the match array.
  This is the net class of signoff-2's misses. The driver is already the
  largest buffer, so only a split of the net lowers the slew.
* five D pins of DMA-band registers (``u_passthrough.dmaw_out[441]``,
  ``[455]``, ``[370]``, ``[373]`` and ``[371]``), up to 368.9 ps, each
  driven by a BUFx3 placed at the east edge over a long two-pin wire.

Global route had found no pin over a limit at SS, TT or FF, with its 30%
margin, so on these nets routing added more than that margin. The ECO
repairs setup and hold only, and no stage after global route buffers a net.

Setup Loss After Global Route
=============================

Global route of close-2 read +43.5 ps of setup at SS and the extraction of
its routed database -19.6 ps. In run trace-1 the 20 worst endpoints on extracted wires were
timed again through the same pins on the global-route estimate, which its
own session rebuilt from the stage's saved routes to the same +43.5 ps. All
20 are ``clk_core`` register paths, 16 of them in u_completion, launched
from ``lookup_tag[6]`` and ``lookup_tag[3]`` on the gated beat clock and
captured on the register tree. The following table splits the loss on four
of them, in ps of slack.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 12 14

   * - Endpoint
     - Loss
     - Data cells
     - Data wires
     - Launch clock
     - Capture clock
     - Global route
   * - ``u_completion.release_entry[5]``
     - -93.1
     - -62.6
     - -23.1
     - +19.4
     - -26.5
     - +73.5
   * - ``u_completion.ev_unexpected``
     - -94.5
     - -60.0
     - -25.5
     - +19.4
     - -28.8
     - +90.3
   * - ``u_completion.done_slot[5]``
     - -62.4
     - -45.3
     - -15.0
     - +19.4
     - -21.8
     - +47.8
   * - ``u_completion.release_entry[4]``
     - -41.9
     - -31.2
     - -7.8
     - +18.2
     - -21.1
     - +44.2

No net on these paths was routed longer than its global route (the median
routed length of the 232 data nets is 0.85 times the estimate). Extraction
gives them more capacitance, 0.197 fF per routed um at the median against
0.154 fF per um in the estimate, because 57 to 75% of it is coupling, which
the estimate's per-layer values leave out. The multi-pin nets also read 8
to 33% more resistance to the far sink. On six of the seven failing paths,
``net6386`` (BUFx6f ``place6387`` to 24 loads, 76.6 um routed) went from
12.9 to 15.3 fF and 2,683 to 3,582 ohm, the slew at ``_72888_/A`` from 107
to 151 ps, and that NAND2x1 from 126.7 to 159.6 ps. So most of the loss
shows as cell delay. Both clock trees arrive about 20 ps earlier on
extracted wires, and launch and capture share only the ``clk_core`` port,
so the clock costs at most 9.4 ps on any of these paths.

The global-route repair margin of 45 ps was sized from close-1's loss of
23.3 ps, and these endpoints had 44 to 90 ps before routing. A margin that
covers them, or a coupling allowance in the estimate's wire capacitance for
the u_completion cone, is the next change to the stage; it was not tried,
because it rebuilds global and detailed routing. Not measured: layer
assignment per net at global route, branch lengths from driver to sink,
congestion around u_completion, and the fast corner.

Third Closing Run
=================

Close-2's slew misses were wires that no larger driver mends. On
``u_passthrough.dmaw_out[441]`` a BUFx3 at the east end of the DMA band
drove one register 120 um west through 41.3 fF, with 185 ps at its output
and 369 ps at the register, so the wire alone gave about 320 ps. The
scan-enable net ``net1674`` had a BUFx16f, already the largest buffer, and
30 loads over 48 um of the match array. The ECO now gives every data net
with a load over 288 ps (90% of the limit) at SS or FF on the extracted
wires a repeater of the driver's master, halfway between the driver and the
centre of its farther half of loads, which then hangs on the repeater
(flow/slow_nets.tcl). It runs after setup and hold repair and before the
reroute.

Run close-3 is ``make signoff SIGNOFF_FLAGS=--record`` in close-2's clone.
Every stage through detailed routing hashes the same files as in close-2,
so make took them from close-2 and began at the ECO.

#. e77ecc8: the ECO and the finish stage. The invocation was stopped by
   hand in A0's views.
#. f02c9e2: make signoff routes the B1 respin beside A0's views, sign-off
   and own checks, then signs off B1 (section 12.2). ``THREADS=6`` was
   given for the sign-off command, beside the respin's 8 threads.

The following table gives the A0 stages of close-3.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Stage
     - Wall time
     - Result
   * - ECO
     - 77 min
     - extracted before: -19.6 ps setup and -4.7 ps hold at SS, -11.3 ps
       hold at FF, 19 pins over 320 ps and 39 over 288 ps; 102 cells resized
       (98 Vt swaps), 8 hold cells and 14 repeaters; 176 changed cells and
       264 row neighbours gave 1,075 nets to reroute, whose detailed route
       went from 11,038 violations to none in ten passes; peak 32.9 GB
   * - Finish
     - 6 min
     - +12.2 ps setup and +25.1 ps hold at SS, +5.3 ps hold at FF; worst
       clock pin 46.9 ps at TT; one pin over the slew limit at SS
   * - Views, sign-off, own checks, read-back
     - 84 min
     - beside the B1 respin

The repeaters took the scan-enable net's worst load from 337.7 ps to
102.9 ps. The DMA-band wires fared less well, as the following table shows
at SS on the finish stage's extraction. Every repeater is a BUFx3, and the
west halves of the wires are loaded with 35 to 38 fF, so the repeater's
output slew is 129 to 175 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register D pin
     - close-2
     - close-3
     - Repeater output
   * - ``u_passthrough.dmaw_out[441]``
     - 368.9
     - 291.5
     - 164.7
   * - ``u_passthrough.dmaw_out[455]``
     - 362.1
     - 257.4
     - 166.7
   * - ``u_passthrough.dmaw_out[370]``
     - 346.7
     - 204.3
     - 143.3
   * - ``u_passthrough.dmaw_out[373]``
     - 343.5
     - 159.5
     - 128.6
   * - ``u_passthrough.dmaw_out[371]``
     - 324.5
     - 303.1
     - 171.7
   * - ``u_passthrough.dmaw_out[390]``
     - 296.9
     - 333.0
     - 166.7
   * - ``u_passthrough.dmaw_out[487]``
     - 314.3
     - 295.7
     - 175.3

Five data pins remain over 288 ps and one over 320 ps. The repeater of
``dmaw_out[390]`` drives 37.7 fF on its 60 um west half, against 12.7 fF
on the east half, so that half of the wire is either routed round the band's
crowded west end or heavily coupled; its route was not examined. A
stronger repeater (BUFx6f or larger) and segments of at most about 40 um on
these wires are the next change. They were not tried in this session.

A0 Sign-off
-----------

The sign-off command printed SIGNOFF OPEN for aob-a0, not signed off: 27
checks passed, and electrical, which signoff/pending lists, failed on one
pin at SS in both modes. The following table compares the classes that
changed or carry figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - close-2
     - close-3
   * - electrical
     - fail: 17 slew misses at SS, 11 at TT, 15 at FF
     - fail: 1 slew miss at SS (333.0 ps at ``dmaw_out[390]``), none at
       TT (worst 302.0 ps) or FF (287.3 ps); no capacitance miss
   * - slack
     - +12.0 ps setup at SS, hold +19.3 ps at SS and TT, +5.0 ps at FF
     - +12.2 ps setup at SS, +185.2 ps at TT, +245.8 ps at FF (func);
       +387.7 ps at SS (shift); hold +25.2 ps at SS, +19.3 ps at TT,
       +5.3 ps at FF
   * - clocks
     - 47.2 ps worst at TT, skew 111.8 ps
     - 46.9 ps worst at TT, skew 111.6 ps, port registers within 41.3 ps
   * - others
     - pass
     - pass: lock, placement, size, structure, grid, design, crossings,
       equiv, lvs, parasitics, corners, bench, macros, coverage, power,
       routing, ir, gatesim (24 of 24), rtl, drc, mutants, constrained,
       sdc, goals

Its other figures were power 57.9 mW at TT on the workload (39.0 mW in the
macros), static drop 2.80% on the worse rail, 69,093 placed cells and
740,399 um of wire. The project's own checks on the final database passed:
four-state, utilization (52.5%), Vt share (SLVT 6.5%), floorplan targets,
IR estimate, spare distance, clock tree (``clk_core`` flops 325.0 to
449.4 ps at SS, skew 124.4 ps) and the scan flush on all 16 chains. The
read-back of the views passed, and it failed on the renamed and on the
moved pin, as it must. The worst path of each mode and check is in
runs/signoff_paths_a0.txt, which flow/worst_paths.py wrote from close-3's
sign-off reports; the worst setup path at SS runs from
``u_completion.done_valid`` to ``u_match.i3_predecessor[2]`` at +12.2 ps.

B1 Respin
---------

The B1 respin ran from close-3's A0 final database in one OpenROAD session
on 8 threads, beside A0's sign-off. Its two changes took 38 spare cells,
which ``checks/eco_gates.py`` counted on the final netlist: 18 for the
credit reserve and 20 for the Completer Abort, two of them the spare flops
``spare_class_flop0`` and ``spare_error_flop0``. The 67 nets that gained
or lost a pin lost their wires, and the detailed route went from 354
violations to 29, 21 and none in 52 minutes (peak 28.9 GB). No pin lacked
an access point, so the retry on DRT-1231 was not exercised. The whole
respin took 60 minutes and its finish stage 5 minutes.

The sign-off command printed SIGNOFF FAIL for aob-b1: 28 checks passed and
electrical failed on A0's pin, ``dmaw_out[390]`` at 333.0 ps at SS. The
frozen check passed all seven items (ports, placement, base layers, pins,
pin order, outline and clock tree unchanged), and the goals
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
were all 0. Equivalence passed against the synthesis of the patched B1
RTL (14,558 registers, 1,160 outputs). Setup was +12.2 ps at SS and hold
+5.3 ps at FF, as on A0, and shift setup +281.2 ps at SS against A0's
+387.7 ps. The B1 pin was not listed in signoff/pending when the run was
made, which is why the verdict is FAIL rather than OPEN. The row has been
added since.

The project's checks on B1 gave the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``checks/eco_gates.py``
     - pass: 18 and 20 gates, every used spare in a change
   * - ``checks/gds_xor.py``
     - pass: 0 shapes on every one of the 18 layers below M1 against A0's
       GDS
   * - ``checks/eco_routes.py``
     - fail: 36 new nets and 31 rerouted nets, all touched, but 27 other
       nets changed. Four differ only in the TAPER mark of a segment, and
       23 in 4 to 21 segments, 13 of them clock nets (the ``clk_core``
       root's delay nets among them); ``net7404`` took a new M5 and M6
       path. The cause in the respin's route was not found.
   * - four-state, SLVT share, spare distance, clock tree, scan flush
     - pass; the scan flush shifted every bit of all 16 chains of the B1
       netlist, with ``spare_error_flop0`` in its A0 place on the chain
   * - floorplan targets
     - fail inside the run: ``make b1-checks`` looked for the floorplan
       database in B1's folder. Run by hand on B1's final database with
       A0's floorplan database and report, every target passed, and
       ``make b1-checks`` now passes those paths.

B1's views were written after its checks, and their read-back passed all
48 items. The timed port path read 34 to 61 ps looser on the views than
in B1's sign-off at the three corners, inside the check's 100 ps. The
read-back failed on the renamed and on the moved pin, as
it must. B1's worst paths are in runs/signoff_paths_b1.txt. The second
invocation of make took 2 h 55 min of wall time, with a peak of 29.6 GB in
the respin's route, and ended with exit status 2, from B1's sign-off,
``checks/eco_routes.py`` and the floorplan targets.

Fourth Closing Run
==================

The ECO's Reroute
-----------------

Run eco-4 was the ECO and finish stage of e305077 on close-2's routed
database, in close-2's clone. It gave every repeater a BUFx10 of the
driver's Vt, which on close-3's final wires had read 275.1 ps at
``dmaw_out[390]`` in place of 333.0 ps. The ECO routed clean in 73
minutes (peak 34.2 GB), but the finish stage read -192.9 ps of setup at SS
and 74 slew and 3 capacitance misses at SS on the flow's extraction.

The global route of the ECO ended with a warning that close-3's had not
given::

    [WARNING GRT-0115] Global routing finished with congestion.

Nets that the ECO rerouted had been sent far round. ``net13349``, a hold
buffer's output with 12.3 um between its pins, was routed 180.7 um and
read 887.8 ps at its scan input, and ``net8258``, which feeds the worst
setup path, grew from 86.6 um to 303.2 um. The wider repeaters moved more
row neighbours in the crowded middle of the die (188 changed cells and
281 neighbours against 176 and 264), and so 1,128 nets were rerouted.

The cause lies in the incremental global route. It takes its capacity from
the wires in place when it starts, and the ECO removed the touched nets'
wires only after its changes, so the router still counted them as
obstructions. Test survey-1 showed it at the global-route stage, where
each trial took about 7 minutes and 3.3 GB, on close-2's routed database.
The following table gives the global-route length of the touched nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Nets routed
     - Length
     - Repeater nets
   * - BUFx10, wires removed after the changes (eco-4)
     - 150
     - 11,721 um
     - 60 to 263 um, congestion
   * - BUFx10, wires removed before the route starts
     - 152
     - 6,285 um
     - 38 to 157 um
   * - driver's master, wires removed after the changes (close-3)
     - 122
     - 5,526 um
     - 56 to 232 um
   * - driver's master, wires removed before the route starts (a845952)
     - 124
     - 4,211 um
     - 36 to 123 um

The ECO now runs twice in its stage (a845952). A survey pass makes the
changes and lists the nets that they touch, and the reroute pass removes
those nets' wires before the incremental route starts. The repeaters are
the driver's master again, as in close-3, since they disturb fewer
neighbours. The repeater net of ``dmaw_out[390]`` then had 103.7 um of
global route in place of 224.6 um. The survey pass also showed that the
ECO's early exits had used ``return`` outside a procedure, which stops
OpenROAD with an error. They were never reached in a run and now use
``exit``.

The Clean Build
---------------

Run close-4 is ``make`` from a fresh clone of b4a4078 with an empty build
folder. It took three invocations in the same clone, each going on from
the stamps of the one before.

#. b4a4078, ``make global_route``: synthesis to global route in 51.9
   minutes. Its ``global_route.odb`` is byte for byte the one of close-2,
   and so are its clock, spare and global-route reports.
#. e305077, ``make finish``: detailed routing in 129.7 minutes (peak
   31.4 GB), with the same violation counts pass by pass as close-2. Its
   ``detail_route.odb`` is again byte for byte close-2's. The invocation
   was stopped once routing was stamped, as the ECO's extraction began,
   because eco-4 had shown that ECO to fail.
#. c34cc44, ``make finish``: the ECO's survey and reroute passes and the
   finish stage in 76.6 minutes (peak 34.5 GB).

No stage before the ECO hashes a file that these commits changed, so the
build is the one that ``make`` gives from a clean checkout of c34cc44.
The ECO read -19.6 ps of setup and -4.7 ps of hold at SS and -11.3 ps of
hold at FF on extracted wires, with 39 data pins over 288 ps, as in
close-3. It resized 102 cells (98 of them Vt swaps), inserted 14 hold
buffers and 14 repeaters, and removed the wires of 1,048 surveyed nets
before its route. 177 changed cells and 264 row neighbours gave 1,077
nets to reroute, whose detailed route went from 11,590 violations to none
in ten passes (55 minutes, peak 33.7 GB). The global route gave no
congestion warning.

The repeaters' nets now run close to their spans, as the following table
shows for the DMA-band wires of section 12 (routed length in um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Repeater net
     - Span
     - close-3
     - close-4
   * - ``eco_repeater_net_7`` (``dmaw_out[390]``)
     - 61.2
     - 197.3
     - 82.0
   * - ``eco_repeater_net_12``
     - 61.2
     - 196.2
     - 70.3
   * - ``eco_repeater_net_9``
     - 60.8
     - 187.6
     - 92.9
   * - ``eco_repeater_net_5``
     - 59.2
     - 182.8
     - 84.1
   * - ``eco_repeater_net_10``
     - 62.0
     - 183.3
     - 93.8

No net of the reroute grew more than 8.1 um over its length after
detailed routing, where close-3 had 12 nets that grew by more than 50 um.
The finish stage read +11.6 ps of setup and +19.2 ps of hold at SS,
+7.8 ps of hold at FF, no slew or capacitance miss at SS, and 46.7 ps at
the worst clock pin at TT, on its own extraction.

A0 Sign-off
-----------

``signoff run signoff/aob.toml`` on close-4's A0 layout (run with
``--out`` beside the build, not recorded, 51 minutes on 11 jobs) printed
SIGNOFF FAIL for aob-a0, not signed off: 28 checks passed and electrical
failed. Electrical passed 13 of its 14 items. The fourteenth was the
pending row of close-3's slew miss, which had nothing left to hold::

    fail pending/*: nothing fails under the pending row aob:electrical: remove the row

The row was removed after the run, and no sign-off has run since. The
following table compares the classes that changed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - close-3
     - close-4
   * - electrical
     - fail: 1 slew miss at SS (333.0 ps at ``dmaw_out[390]``)
     - no slew or capacitance miss; worst slew 285.9 ps at SS
       (``dmaw_out[347]``), 265.6 ps at TT and 272.7 ps at FF
       (``u_issue.g_queue[121].row[3]`` scan enable)
   * - slack
     - +12.2 ps setup at SS, +185.2 ps at TT, +245.8 ps at FF (func);
       +387.7 ps at SS (shift); hold +25.2 ps at SS, +19.3 ps at TT,
       +5.3 ps at FF
     - +11.6 ps setup at SS, +181.6 ps at TT, +244.8 ps at FF (func);
       +387.7 ps at SS (shift); hold +19.3 ps at SS, +19.2 ps at TT,
       +7.8 ps at FF
   * - others
     - pass
     - pass: the 27 of close-3 and record, with power 57.9 mW at TT on
       the workload and 739,330 um of wire

The project's own checks on close-4's final database passed: four-state,
utilization (52.5%), Vt share (SLVT 6.5%), floorplan targets, IR
estimate, spare distance, clock tree (``clk_core`` flops 324.9 to
451.2 ps at SS, skew 126.3 ps; 238.9 to 340.8 ps at TT, 101.9 ps) and the
scan flush on all 16 chains. The worst path of each mode and check is in
runs/signoff_paths_a0.txt, which flow/worst_paths.py wrote from this
run's reports. The views and their read-back were not made from close-4
in this session.

B1 Route Restore
----------------

The 27 nets that close-3's B1 respin changed without a change touching
them fall into two groups. Ten of them changed only within 0.1 to 4 um of
a touched net's new wire, where the router ripped up and rerouted its
neighbours. The others are the root clock nets with the non-default rule
(``clk_core``, ``clknet_0_clk_core``, the delay nets ``delaynet_40`` to
``delaynet_44``, the ``clk_fabric`` root), and three data nets beside them,
which changed 8 to 45 um from any change, mostly at the pins, where the
TAPER mark of a stub toggled or its access point moved by 36 to 180 nm.

A crop of A0 (x 61 to 71 um, y 145 to 172 um, 1,925 instances) routed
again with no change altered one net, the only clock net with the rule in
it. After the router's first pass it reported one violation, M2 spacing
between ``VSS`` and ``delaynet_42_clk_core`` at the tapered stub, 27 nm
from the rail. That is legal at the default spacing and illegal at the
rule's double spacing, so the router checks tapered stubs at the rule's
spacing and reroutes them in every run. A0's own ECO had moved the same
stubs, and some of them went back in B1. No router source is on the
machine, so how the taper is read back was not traced.

The respin now puts A0's wires back on every net that no change touched,
where no wire that stays changed lies within 0.2 um on the same or an
adjacent layer (eco/restore_routes.tcl, 9e9380c). No rule of M1 to M7
reaches 0.1 um. On close-3's B1 database the step took under a minute and
0.7 GB. It restored 18 nets word for word and held 9, each within 18 to
198 nm of a new wire or of a held net's changed wire. ``checks/eco_routes.py`` then failed
on 9 nets in place of 27. ``check_antennas`` found no violation and the
route had no open net. The sign-off deck ran only on 16 clips around the
restored nets, where it showed no marker that B1 lacked. The step has not
yet run inside ``make b1``, and the whole-die DRC of a restored B1 is
still to come.

Not Done
========

* close-4 built A0 from a fresh clone, but by three invocations of make
  targets up to the finish stage, not by one ``make signoff``. Its views,
  their read-back and a recorded sign-off (``SIGNOFF_FLAGS=--record``)
  were not run, and B1 was not respun from it.
* The B1 route restore (section 13.4) has run only on close-3's B1
  database, outside ``make b1``, and no whole-die DRC of a restored B1
  was run.
* Release 1.0 was not made.

* The worst paths of close-1 were not written to runs/, since its timing
  is of a layout with open nets.
* The clock-tree check read ``clk_core`` insertion of 323.6 to 438.7 ps at
  SS (skew 115.1 ps) and 237.7 to 327.2 ps at TT (89.5 ps) in close-1,
  against 361.6 to 483.3 ps (121.7 ps) and 266.1 to 357.1 ps (91.0 ps) in
  eco-1. Four-state, utilization, Vt share, IR estimate and spare distance
  passed on close-1.
* The read-back of close-1's views passed (abstract, Liberty, netlist and
  SPEF ports against the DEF, the one-instance top at each corner, and the
  timed port path), and the read-back test failed on the renamed and on
  the moved pin, as it must. The fourth invocation of make took 60 minutes
  and ended with exit status 2, from the sign-off and the two scan checks.
