==========================
Routing the Full-Size A0
==========================

.. sectnum::

Runs
====

All runs in this record start from the synthesized netlist of RTL f596531 in
one build, and each was stopped after the stage named in the run table. The
flow scripts are those of the commit named for each run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Runs
     - Flow commit
     - Threads
     - Change
   * - place-3, cts-2, groute-2
     - 24d9df2
     - 7
     - Pins inside the die on tracks; soft blockages at the band ends
   * - cts-3, groute-3
     - 7fc520d
     - 7
     - Hold repair may use the kit's delay cells
   * - cts-4, groute-4
     - c3d8ebf
     - 3
     - Leaf clusters of 16 sinks within 20 um; a leaf buffer for each macro
   * - droute-1
     - c3d8ebf
     - 12
     - Detailed routing of groute-4
   * - eco-1, signoff-1
     - 160f503
     - 12, 11 jobs
     - Timing ECO on the routed database, finish, GDS, whole sign-off run
   * - eco-2
     - 4b30f86
     - 12
     - Electrical ECO on eco-1: clock leaves split, slow drivers sized up

Runs repeat exactly only at the thread count they ran at. Which stages
depend on the count was not measured, so a rebuild by ``make layout`` at the
default of 8 threads may differ from these runs in detail.

Port Pins
=========

The floorplan had centred each signal pin on the die edge, so half of it lay
outside the die and many missed their track; the first detailed route stopped
on one of them (DRT-0255). The floorplan now puts each pin wholly inside the
die with its centre line on a track of its layer and stops if any pin is not,
and the detailed-route stage checks the same before it routes.

The Ends of the DMA Band
========================

Run groute-1 overflowed 433 edges, nearly all at the two ends of the band.
Soft blockages at 40% over the 16 um ends kept the tag table's row logic out
of them (place-3), but global route still overflowed 401 edges there
(groute-2), the east end worst. A count of the buffers in the band by 8 um
column found about 2,450 in the column from 120 to 128 um, against 100 to
250 in the columns of the middle.

The hold path of ``dmaw_in[0]`` at FF shows why. The input budget counts from
the mean clock arrival (248.2 ps at FF), and the first band register is
clocked at 278.7 ps, 30 ps later, so with the 10 ps hold uncertainty and the
register's 6.3 ps hold time each bit needed about 45 ps of delay. Hold repair
gave it four BUFx2 cells in series next to the pin, and with the input buffer
that is five cells for each of 608 bits in a strip about 8 um wide.

The platform bars the kit's delay cells (HB1xp67 to HB4xp67) through its
``*xp*`` pattern. Freed for hold repair alone, they cut the clock stage's hold
buffers from 7,001 to 3,557 (cts-3), and global route overflowed 58 edges,
none more than one deep (groute-3). Timing after repair was +5.3 ps setup and
+3.1 ps hold at FF with global-route wires.

Clock Slew
==========

The clock-slew limit is 60 ps at TT, and the flow times only SS and FF. The
clock-pin slews of groute-3 were read at TT with global-route wires in a
session of their own: 51 register clock pins and three macro clock pins were
above 60 ps, at most 87 ps. They lay on 15 leaves. Most were BUFx8 leaves of 20
to 22 sinks spread over up to 40 um, and gated leaves behind issue-queue row
gates whose BUFx16f drove 8 to 11 sinks over long wires. The macros (two
queue banks and the address store, 70 to 82 ps) had been joined to a
neighbouring register's leaf by a wire of up to 21 um.

The clock stage now builds leaves of at most 16 sinks within 20 um, and puts
a BUFx8 beside each macro's clock pin, fed from the input of the neighbour's
leaf buffer so that the macro is clocked with its registers (cts-4). The same
reading of groute-4 found the macros at 25 to 28 ps and seven register pins
between 60 and 65 ps, on two issue-queue row gates and one ``tx_clock`` leaf.
These are estimates; the sign-off reading on extracted wires decides.

Detailed Routing
================

Run droute-1 routed groute-4 on M2 to M7 (clocks on M4 to M7), with decap
and filler cells placed first, in 57.5 minutes on 12 threads with a peak of
30.6 GB. The router's violation count after each iteration was 25,561,
8,689, 7,628, 668, 147 and 67, then 3, 3 and 0 in its last passes, so the
routed database has no router violation and every net is routed.

Timing on Extracted Wires
=========================

The flow's own extraction of droute-1 (the kit's rules, each corner reading
the SPEF on its own) read -64.1 ps of setup at SS over 126 endpoints, where
global route had estimated +4.1 ps, and hold of -8.2 ps at SS and -4.5 ps at
FF. The worst path runs from ``u_completion.lookup_tag[4]`` through the tag
table's lookup to ``u_completion.release_entry[6]``. Its cells see slews of
85 to 168 ps at SS: the lookup register (SDFHx1, fanout 9) takes 112.6 ps and
a NAND2x1 with a fanout of 4 takes 146.4 ps. The other failing endpoints are
the tag table's ``held``, ``quarantined`` and ``live`` flags, the issue
unit's ``tx_operand1`` and a few match and completion registers.

Timing ECO
==========

The ECO stage repairs the routed database on the SPEF of its own
extraction. Two of its first attempts failed and are recorded because they
decided its form. Rebuffering in setup repair rebuilt a net from a global
route that the detailed router had changed and stopped (RSZ-0074), and a
placement estimate beside the SPEF was refused (EST-0104), so setup is
repaired by Vt swaps, sizing and pin swaps, which keep every net. Extraction
in the same session drops the router's patches from the database in memory,
which left 3.8 million violations for the router, so the SPEF is written in
a session of its own. The stage that worked (eco-1) swapped 89 cells (82 of
them to a faster Vt, 7 to a larger size), inserted 39 hold delay cells,
rerouted 438 nets and routed to no violation in 31 minutes (3,086, 513,
402, 105, 24, 13, 13 and 0 violations). Timing on the finish stage's
extraction was then +6.3 ps setup at SS and -0.8 ps hold at FF on one
endpoint.

First Whole Sign-Off Run
========================

``signoff run signoff/aob.toml -D rev=a0`` ran whole on eco-1 (flow commit
160f503) and took 23 minutes on 11 jobs. It failed; each class of miss is
given below with its cause.

- The final netlist could not be read by Yosys, because each spare
  cluster's tie net had the name of its tie cell (``tielo_spare_0_0``). That
  stopped rtl, structure, crossings, equiv, power, ir and the final-netlist
  run of gatesim, and the same names made 40 nets' SPEF nodes ambiguous, so
  parasitics failed at every corner. The finish stage now gives such nets a
  suffix.
- electrical: 93 pins over the 320 ps slew limit at SS (42 at TT, 43 at FF)
  and one over the 23 fF capacitance limit, nearly all on the test-enable
  net of the match unit's 116 clock gates, whose AOI21x1 driver (already
  the largest AOI21) fed four buffers over a long wire; the rest on the issue
  queue's row data and a few scan inputs.
- slack: setup met in both modes at every corner (+6.3 ps at SS); hold
  missed by 0.8 ps at FF on one endpoint, ``u_completion.beat_value[12]`` to
  ``u_completion.class_value[12]``, in both modes.
- clocks: 31 of 14,669 register clock pins over the 60 ps clock-slew limit
  at TT, at most 79.4 ps on ``u_issue.g_queue[91].row[15]``. Skew and the
  port registers' arrivals passed.
- Passed: lock, design, bench, coverage, mutants, size, placement, macros,
  grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions
  and goals; their rows in signoff/pending had to go. record failed because
  runs/signoff.csv had no row yet.

Second Whole Sign-Off Run
=========================

The finish stage of commit 02e0ae1 renamed the 40 spare tie nets apart from
their cells and wrote eco-1's final views again, and
``signoff run signoff/aob.toml -D rev=a0 --record`` ran whole on them
(signoff-2, 26 minutes on 12 jobs). Every check passed but three: slack
(the same 0.8 ps hold miss at FF), clocks (the same 31 pins over 60 ps at TT;
the port registers were within 43.4 ps of the mean arrival, against 50 ps)
and electrical (the same 93 slew misses and one capacitance miss). gatesim
passed 24 runs on both netlists, and equiv, rtl, structure, crossings and
parasitics passed; power read 58.3 mW at TT on the workload, and the static
drop 2.31% on VDD and 2.80% on VSS, under the 3% limit. The run printed
SIGNOFF FAIL, because signoff/pending still held rows for nine checks that
passed; those rows are removed. runs/signoff.csv holds its 20 main figures.

The worst setup and hold path of each mode in signoff-2 are in
signoff_paths_a0.txt, written by ``flow/worst_paths.py``. The layout and the
wire-density (RUDY) pictures of eco-1 are layout_a0.png and
congestion_a0.png.

Electrical ECO
==============

Run eco-2 continued eco-1 with flow/eco_electrical.tcl. Its own session at
TT (``flow/clock_slew.tcl``) read the same worst clock pin as sign-off,
79.4 ps, and listed 12 clock nets with a pin over 52 ps. The stage split each
of them (5 to 8 of 10 to 16 sinks moved to a second buffer), sized up 15
drivers over three rounds, buffered the AOI21x1 of the match unit's
clock-gate test enables with a BUFx12f, rerouted 398 nets and routed to no
violation in about 50 minutes (7,138, 4,314 and 80 violations in its first
passes, then 6 until the last pass). The finish stage's timing of the
result, however, read -229.8 ps of setup at SS, -160.9 ps of hold at SS and
-170.6 ps at FF, with 342 pins over the slew limit. On the worst setup path
an INVx1 (``_69122_``) took 423.9 ps, though its output net's extracted
capacitance is 1.04 fF, against 1.01 fF in eco-1, so its load is not the
cause; the cause was not found before this record was written. The stage was therefore taken out of
the chain that ``make layout`` builds, and runs alone by
``make eco_electrical``. Its three items (clock slew, slew and capacitance,
and the 0.8 ps hold miss) stay open.

Not Checked
===========

The hand-off views were built from eco-1's final database by
``make handoff``, and were not read back at a chip level. The project's scan flush
passed on its final netlist (every bit of all 16 chains), and the
clock-tree script measured it on the final extraction (README).
