=================================
The B1 Held Route and Release 1.1
=================================

.. sectnum::

Cause
=====

Release 1.0 went out with one open item of the project's own: the B1
respin rerouted 9 nets that no change touched (``checks/eco_routes.py``,
run close-5). The detailed router rips up neighbours of the new wires, and
a route restore afterwards could not put back the neighbours whose A0 wires
would touch a kept new wire. Holding the untouched wires as FIXED stopped
the rip-up but left two M2 shorts that the router did not report, both on
the output pins of reconnected spares (``spare_error_nor2`` and
``spare_error_aoi0``), which A0's wires of ``_39680_`` and ``_01943_``
cross (Closing the A0 Layout, section The Clean Sign-off).

This fourth attempt holds every untouched wire in a form that the router
checks, and takes only spares whose pins those wires leave clear. A0's
source is not changed. Its ECO script changed after close-6 only where a
detailed route stops on pin access or ends with violations (section
Release Run close-7), and the signed-off B1 of this record starts from
close-5's A0 database.

Held Route
==========

The respin now runs in three kinds of OpenROAD session, all in
``make b1``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Work
   * - ``eco/b1.tcl``
     - Reads A0's final database, makes both changes from spares, removes
       the wires of every touched net, and saves the patched database and
       its DEF
   * - ``eco/held_route.tcl``
     - Reads the DEF, turns every net that still has wires into a special
       net with the same shapes as special wires, then routes the nets
       without wires (global and detailed route)
   * - ``eco/splice.tcl``
     - Copies the wiring of the routed nets into the patched database,
       checks it with the router's checker, and either saves ``eco.odb``
       or sends the nets in rule markers back to the held route

The router treats special wires as obstructions. It keeps the plain spacing
to them and reports a short instead of making one, but it does not check
the corner spacing or the end-of-line keep-outs of a new wire against them.
The splice therefore runs ``drt::check_drc`` on the spliced database. Every
marker that names a touched net removes that net's new wires, and the next
held route sees an obstruction 9 nm wider than the marker on its layer.
Only the DEF of the held route carries the obstructions. The loop stops
after six rounds at most.

Spare Choice
============

The change scripts name a cluster for each gate. A spare of the kind is
taken from that cluster, or else from the nearest clusters within 35 um,
only if no A0 wire of another net lies over or beside any of the pins it
will use: on M2 within the 18 nm spacing along the track, or on M1 and V1
within 27 nm. The nets that the change reroutes do not count, nor does the
cluster's tie net. ``build/flow/b1/reports/eco_spares.txt`` lists every
spare taken and every one passed over, with the blocking net and place.

A weaker rule, one free access point on an M2 track, was tried first. It
still took ``spare_error_nor2``. In trial held-1 below, the router reached
that spare's output through a V1 at (101.421, 180.405) um, on the track
that ``_39680_`` covers, although three other tracks on the pin were free.
The router chooses a pin's access point before it sees the held wires, so
the whole pin must be clear. With a reach of 25 um no inverter near cluster
``3_4`` qualified, since A0's M2 wires cross the input of all five, so the
reach takes in the grid clusters around the named one, which stand 26 to
30 um away.

Trials
======

Each trial ran ``make b1`` with ``B1_START`` set to close-5's A0 final
database, on eight threads. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Trial
     - Spares and loop
     - Result
   * - held-1
     - First free spare of each kind, no rule check
     - 66 nets routed. The router's violations went from
       319 to 38, 12, 4 and 3 and stopped at 5 after 10.5 minutes: an M2
       short between ``error_clear_bit3`` and ``_39680_`` at (101.407,
       180.396) um, and spacing and end-of-line markers between
       ``read_data3_next_n`` and ``clknet_leaf_95_clk_core_regs``. The
       router reported them rather than leaving them unseen.
   * - held-2 (9efea77)
     - Pins clear, no rule check
     - 70 nets routed clean (386, 25, 8 and 0 violations, 3.5 minutes).
       ``checks/eco_routes.py``: 0 other nets rerouted. Its sign-off printed
       SIGNOFF FAIL with 28 checks passed: routing found 23 markers
       between new and held wires (16 corner spacing on M2 and M3, 6
       end-of-line keep-out on M3 and M5, 1 end-of-line spacing on M3),
       and drc found 2 of M2.S.6 and 1 of M3.S.6 in its windows. Slack,
       frozen, equivalence and gate-level simulation passed.
   * - held-3
     - Pins clear, rule check with 36 nm obstructions
     - The first round found the same 23 markers. In the second, two
       obstructions reached the pins of the tie nets of clusters ``3_4``
       and ``3_6``, and the router stopped at 2 shorts. Stopped.
   * - held-4 (f9d9b5d)
     - Pins clear, rule check with 9 nm obstructions
     - 23, 5, 1 and 0 markers in four rounds, with 70, 11, 6 and 1 nets
       routed. ``checks/eco_routes.py``: 71 touched nets (36 new, 35
       rerouted), 0 other nets rerouted.

The rule check takes about 5 minutes a round, most of it the checker's
pin access on the whole die. Held-4's respin and finish took 25 minutes.

Release Run close-6
===================

Invocation
----------

Run close-6 was made in a fresh clone of 9efea77 beside the working
checkout, so that ``signoff run`` compares the locked limits, with its build
link on an empty folder. Its first ``make signoff SIGNOFF_FLAGS=--record``
was killed by the kernel's out-of-memory killer after 34 minutes, in A0's
detailed route (exit 137, 24.2 GB in the router), because the sign-off of
trial held-2 and a rule-check session ran beside it on the same machine.
The clone was then moved on to f9d9b5d, which changes only B1's respin
scripts, and ``make signoff SIGNOFF_FLAGS=--release`` was started again.
``--release`` takes the place of ``--record`` there, because the command
refuses the two together. The second invocation reused synthesis to global
route by their content hashes.

A0's detailed route did not repeat close-5's. Its first pass left 32,761
violations against close-5's 32,693, and the ECO stage surveyed other nets.
The ECO's detailed route then stopped on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_issue.g_queue\[3\].row\[6\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 213 DRT-1231

make exited with status 2 after 57 minutes. The layout step's process tree
peaked at 31.1 GB, with 33.2 GB in use on the machine. The stages up to
global route have the same stamps (content hashes) as close-5's, and
synthesis, floorplan, grid, scan, placement, spares and the global-route
guides are byte for byte close-5's. The clock-tree database differs from
close-5's in 416 bytes although its log is the same line for line, and the
global-route and detailed-route databases differ from there on. The cause
of that difference was not found. ``flow/eco.tcl`` handles DRT-1231 only on
the one net that it names, so a detailed route that differs can stop it. A
third invocation, about three hours, did not fit the session.

Sign-off on close-5's A0
------------------------

In place of the third invocation, both steppings were signed off with the
release bars from close-5's A0 database, whose inputs are those of
f9d9b5d. A second clone of f9d9b5d beside the working checkout, with its
build link on close-5's build folder, ran ``signoff run signoff/aob.toml
--release -j 7`` with an ``--out`` of its own. It printed SIGNOFF PASS for
aob-a0 with 29 checks passed, lock (2 of 2 items) and record (22 of 22)
included, in 24 min 43 s with a peak of 20.6 GB in its process tree. Its
figures equal close-5's: setup +11.6 ps at SS, +181.6 ps at TT and
+244.8 ps at FF in func and +387.7 ps at SS in shift, hold +19.3, +19.2
and +7.8 ps, IR drop 2.80%, 57.87 mW.

In the first clone, ``make signoff-b1`` with ``B1_START`` on close-5's A0
final database and ``SIGNOFF_FLAGS=--release`` built the respin, the
synthesis of the B1 source, B1's sign-off run and ``make b1-checks``. Its
first attempt ran beside A0's sign-off, and the rule check of the second
round was killed for memory. That session held 39.8 GB, and with A0's
sign-off the machine had nothing left, although a 16 GB swap file had been
added. The attempt was made again with the machine to itself.

B1
--

The second attempt took 59 minutes, with a peak of 42.6 GB in its process
tree, most of it the rule check of the splice. The respin took the spares
of the following table, the same as in trial held-4, and its final DEF
equals held-4's byte for byte. runs/spares_b1.txt lists every spare taken
and all 129 choices passed over (66 spares, with the net whose A0 wire
blocks a pin).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Change
     - Gates
     - Spares
   * - Credit reserve
     - 18
     - 17 from cluster ``credit``, one AO22 from grid cluster ``0_4``
   * - Completer Abort
     - 20
     - 3 from ``class`` (``spare_class_flop1`` among them), 6 from
       ``error`` (``spare_error_flop1`` among them), the two crossing
       inverters from ``2_3`` and ``3_4``, and 9 from the grid clusters
       ``3_5``, ``3_6`` and ``4_6`` next to ``error``

The held route took four rounds, with 23, 5, 1 and 0 rule markers on
touched nets. ``checks/eco_routes.py`` found the 71 touched nets (36 new,
35 rerouted) and no other net changed, and the sign-off's
``nets_rerouted`` was 71 against its goal of at most 71.

``signoff run signoff/aob-b1.toml --release`` printed SIGNOFF PASS for
aob-b1: 30 checks passed, lock and record included, and antenna, rebuilt,
levels and faults had nothing to judge. Routing found no marker, and the
DRC deck none in the rules that it judges. Frozen passed on all seven
items with 0 cells added, removed, resized or moved, and equivalence,
gate-level simulation (24 of 24) and every other check passed. The
figures against close-5's B1 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - close-5 (route restore)
     - close-6 (held route)
   * - Setup, func, SS, TT and FF (ps)
     - +11.8, +182.1, +245.9
     - +11.8, +181.0, +245.9
   * - Setup, shift, SS (ps)
     - +274.3
     - +250.5
   * - Hold, SS, TT and FF (ps)
     - +19.3, +19.2, +7.8
     - +19.3, +19.2, +7.8
   * - Worst slew, SS (ps)
     - 285.9
     - 285.9
   * - Untouched nets rerouted
     - 9
     - 0
   * - ``nets_rerouted``
     - 76
     - 71
   * - Wire length (um)
     - 739,984
     - 740,454

The worst setup path at SS is A0's, from ``u_completion.done_valid`` to
``u_match.i3_predecessor[2]``, and runs/signoff_paths_b1.txt is renewed
from this run. Its clock nets now carry A0's wires, so their loads differ
from close-5's B1 by up to 0.08 fF. ``make b1-checks`` passed every item:
gate count, XOR of the layers below M1 (empty on 18 layers), rerouted
nets, floorplan targets, four-state, SLVT share, spare distance, clock
tree and the scan flush of all 16 chains. runs/layout_b1.png is drawn
from B1's final database by ``flow/pictures.tcl``.

B1's views were then written and read back in the same clone (``make
handoff``, ``readback`` and ``readback-test`` with ``REV=b1``, 8.5 minutes
at 1.6 GB): 0 differences in the abstract, Liberty, netlist and SPEF
against the DEF, the port path at the top within 1 ps of the flat block at
each corner, and the read-back test failed on the renamed and on the moved
pin, as it must.

runs/signoff.csv was not renewed, because ``--release`` and ``--record``
cannot run together. The record check compared close-6's figures with it
and passed on both steppings.

Memory
------

The peak memory of each step is given in the following table, from
``mk/step_memory.py`` (the process tree) and ``/usr/bin/time``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Step
     - Wall time
     - Peak (GB)
     - Result
   * - First ``make signoff``, to A0's detailed route
     - 34 min
     - 24.2 (router)
     - killed for memory, with trials beside it
   * - Second ``make signoff``, layout step
     - 57 min
     - 31.1
     - A0 ECO stopped on DRT-1231
   * - A0 ``signoff run --release`` on close-5's A0
     - 25 min
     - 20.6
     - SIGNOFF PASS
   * - ``make signoff-b1``, first attempt beside A0's sign-off
     - 18 min
     - 42.3
     - rule check killed for memory
   * - ``make signoff-b1``, alone
     - 59 min
     - 42.6
     - SIGNOFF PASS, every B1 check passed

Release Run close-7
===================

Changes Since close-6
---------------------

Two of close-6's failures were mended before the run, each in the scripts
only.

* A0's ECO on pin access. ``flow/eco.tcl`` handled a pin without an access
  point (DRT-1231) on one named net only. Now a reroute pass whose detailed
  route stops so adds the pin's net to ``eco_access_nets.txt`` and exits
  with status 3, and ``mk/route.mk`` runs the pass again, at most three
  times in all. Each run removes the listed nets' wires ahead of the
  reroute, where they keep their guides from the routed database. The pass
  also fails now when the route ends with any violation. Neither branch
  changes a build whose route runs through, as close-5's did.
* The order of ``make signoff``. Every step now has the machine to itself,
  and the B1 respin runs after A0's own checks and read-back, because the
  respin's splice held about 43 GB in close-6.

Tests access-1 and access-2
---------------------------

Both tests ran ``make eco`` in close-6's clone (f9d9b5d, with the scripts
under test copied in) on close-6's detailed-route database, on 12 threads
as the flow runs it. The first attempt of each stopped as close-6 had, at
``u_issue.g_queue[3].row[6]/D`` (net ``net18714``), in the first pass of
its route.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Test
     - Retry
     - Result
   * - access-1 (0a3103c)
     - The net's wires removed, and the route run again in the same
       OpenROAD session
     - The second route passed the pin, but its passes from the seventh on
       took no time and kept 5,185 violations, the count of the stopped
       first pass, to the 64th. The stage saved its database and exited
       with status 0, because it checked only that every net had wires.
       37 min, peak 32.3 GB.
   * - access-2 (b332585)
     - The pass exits with status 3, and make runs it again with the net's
       wires removed ahead of the reroute
     - The second run passed the pin. Its first route pass left 9,433
       violations (close-5's ECO: 11,590), and its second pass was
       working through them (7,456 at half way) when the test was stopped
       after 34 min, at 31.9 GB, to leave the machine to close-7's
       detailed route.

So the retry of 0a3103c was wrong, and its commit's build was stopped
before its ECO (below). The retry of b332585 passed the pin and routed
normally as far as it was run. Its route was not run to the end.

Clock-Tree Database
-------------------

The clock-tree stage was run again from close-5's spares database, in
OpenROAD sessions started outside make with the flow's command line and
eight threads. All four runs (three in the working checkout, one in
close-7's clone) wrote close-5's clock-tree database byte for byte. In
the release builds the same stage gave other bytes: close-6's clock-tree
database differed from close-5's in 416 bytes and close-7's in 433, both
from the same spares database as close-5's. The bytes that differ are one list of
object ids in another order and the links that follow from it; the logs
are the same line for line. Close-7's placement database also differed from close-5's in 6
bytes, on net ``_56384_``, while its spares database was close-5's again.
After close-7 the stage was run five times more from close-7's spares
database (close-5's bytes), each in a fresh clone of b332585 with
close-7's earlier stages copied in: by ``make cts``; by the recipe's own
command line with and without ``tee``; by ``make cts`` under 16 busy
loops that kept the machine's 15 cores oversubscribed; and by ``make cts``
under ``mk/step_memory.py`` as ``make signoff`` runs it. All five wrote
close-5's clock-tree database byte for byte. So nine runs outside the two
release builds repeated close-5, and the two release builds gave two
other results. What makes those two differ was not found; make, the
command line, the output pipe, an oversubscribed machine and the memory
recorder were each ruled out by one run.

Invocation
----------

Run close-7 was made in a fresh clone of b332585 beside the working
checkout, so that ``signoff run`` compares the locked
limits, with its build link on an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release``. A first start of the same kind at 0a3103c was
stopped in its global-route repair after test access-1, and its folder was
removed. Beside close-7 ran only the end of test access-2 (its first 33
minutes), one clock-tree run (minutes 34 to 43) and trial pinfree-1
(below), which started 8 minutes before the respin failed and routed in
another build folder.

A0
--

The layout step took 1 h 56 min. Synthesis, scan, floorplan, grid, global
placement and spares are close-5's byte for byte; placement and the clock
tree differ as above. A0's detailed route took 47 minutes and nine passes
(32,895, 9,368, 8,128, 838, 265, 117, 34, 34 and 0 violations; close-5's
took twelve from 32,693). The ECO's route ran through on its first run:
``eco_access_nets.txt`` is empty and no pass stopped on pin access. The
ECO changed 161 cells (close-5: 177), rerouted 957 nets and took nine
passes to 0 violations in 22 minutes, with a peak of 33.0 GB.

``signoff run signoff/aob.toml --release`` printed SIGNOFF PASS for aob-a0:
29 checks passed, lock (2 of 2 items) and record (22 of 22) included, and
frozen, antenna, rebuilt, levels and faults had nothing to judge. It took
25.5 minutes with a peak of 21.5 GB. A0's figures differ from close-5's, as
its clock tree does, and are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - close-5
     - close-7
   * - Setup, func, SS, TT and FF (ps)
     - +11.6, +181.6, +244.8
     - +16.2, +179.4, +243.5
   * - Setup, shift, SS (ps)
     - +387.7
     - +389.2
   * - Hold, SS, TT and FF (ps)
     - +19.3, +19.2, +7.8
     - +18.1, +18.7, +8.6
   * - Worst data slew, SS, TT and FF (ps)
     - 285.9, 265.6, 272.7
     - 287.4, 273.2, 279.5
   * - Clock-pin slew at TT (ps)
     - 46.7
     - 43.8
   * - Port-register skew, ``clk_core`` at SS (ps)
     - 41.4
     - 41.2
   * - IR drop (VSS)
     - 2.80% (19.6 mV)
     - 2.80% (19.6 mV)
   * - Power at TT on the workload (mW)
     - 57.87
     - 57.88
   * - Placed cells, cell area (um2)
     - 69,094, 11,441.7
     - 69,100, 11,442.4
   * - Wire length (um), vias
     - 739,334, 913,288
     - 739,588, 913,195

The worst setup path at SS is no longer close-5's: it runs from
``u_completion.lookup_tag[2]`` to ``u_completion.release_entry[2]`` at
+16.2 ps. flow/worst_paths.py wrote the worst path of each mode and check
from this run's sign-off reports into runs/signoff_paths_a0_close7.txt, and
runs/layout_a0_close7.png is the layout picture of its finish stage.
runs/signoff_paths_a0.txt and runs/layout_a0.png stay close-5's, whose A0
was signed off with close-6's B1.

B1
--

The respin took 38 spares: for the credit reserve the same 18 as in
close-6, and for the Completer Abort 20, of which 8 differ from close-6's
because close-7's A0 wires cover other pins. Among them is
``spare_1_1_mux2`` from grid cluster ``1_1``, in place of
``spare_class_mux3``, whose output an A0 wire of ``_00063_`` now covers.
The choice passed over 138 candidates (72 spares). The changes touched 72
nets, one more than on close-5's A0.

The held route's first round routed the touched nets clean (327, 27, 6, 1,
1 and 0 violations), and the splice's rule check found 14 markers on
touched nets, all of them corner spacing on M2 or M3; 12 nets went back to
the held route. In the second round the router ended with 3 violations,
as it had from its fourth pass on (4 to 10 in three of its 60 passes): a short and two
end-of-line keep-outs on M2 at (91.459, 194.013) between
``tielo_spare_3_6_net`` and the obstruction of the first round's marker
between that net and ``_20787_``. The obstruction's 9 nm margin covered the
top of the pins ``spare_3_6_aoi1/A1`` and ``A2``, which the tie net must
reach. The splice then stopped on the router's violations, and the respin
failed after 30 minutes, with a peak of 42.6 GB in its process tree, most
of it the rule check.

``make signoff`` went on to B1's sign-off step, whose first act is the
same respin; it was stopped there, 3 h 3 min after its start
(exit 143), since that step could only repeat the failure and B1 had no
database to sign off. B1's sign-off, checks, views and read-back did not
run in close-7.

Trial pinfree-1
---------------

A trial kept the obstructions off the touched nets' pins: each marker's
box, 9 nm wider, had the outline of every pin of a touched net cut out of
it. It ran ``make b1-eco`` on close-7's A0 final database, in another build
folder. The first round was close-7's, and its 14 markers gave 13
obstruction pieces (one marker lay wholly over pins and gave none). In the
second round the short was gone, but from the fifth pass on the router
kept 3 or 4 violations on ``tielo_spare_3_6_net``, now end-of-line
keep-outs on M2 at (91.431, 193.968) against ``_01902_``, an A0 wire below
the same pins; the same three stood in its reports after passes 5, 10, 20
and 30, and the trial was stopped at its 35th pass, after 19 minutes. The
pins ``spare_3_6_aoi1/A1`` and ``A2`` lie between two A0 wires, which A0's
own route of the tie net met, and which the held route did not meet in
either form. The change was not kept.

The likely cause, from these two runs and not yet tested, is the tie nets.
A spare taken from a cluster leaves that cluster's tie net, so the tie net
is touched, loses all its wires and is routed again to every spare that it
still ties, beside A0's wires. Six of the 14 first-round markers of
close-7 lie on tie nets, and one more on a spare flop's output. Keeping a
tie net's A0 wires and removing only the branch to each pin that left it
would avoid that route; it is not written.

Memory
------

The wall time and peak memory of each step of close-7 are given in the
following table, from ``build/flow/step_memory.txt`` (the process tree of
the step, and the machine's use at the same moment).

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Step
     - Wall time
     - Tree (GiB)
     - Machine (GiB)
     - Exit
   * - layout
     - 1:55:39
     - 32.2
     - 35.2
     - 0
   * - handoff
     - 0:07:38
     - 1.6
     - 2.2
     - 0
   * - signoff-run (A0, ``--release``)
     - 0:25:32
     - 21.5
     - 22.4
     - 0
   * - checks (A0)
     - 0:03:27
     - 3.9
     - 4.5
     - 0
   * - readback, readback-test (A0)
     - 0:00:21
     - 0.2
     - 1.1
     - 0
   * - respin
     - 0:30:21
     - 42.6
     - 43.3
     - 2
   * - signoff-b1
     - stopped in its first seconds
     - not recorded
     - not recorded
     - 143

With every step alone, the machine's use stayed at or below 43.3 GB of
its 47. The respin's rule check is the largest step, as in close-6.

Release Run close-8
===================

Changes Since close-7
---------------------

* Tie-net pruning (f5d8e3e). A touched spare tie net that only lost pins
  keeps its A0 wires less the branches to the pins that left it
  (``prune_tie_wire`` in ``eco/wires.tcl``), instead of losing all its wires
  and being routed again beside A0's. The result is checked: A0's wire
  joins all pins, the pruned wire joins all pins left, no kept shape
  touches a departed pin, and the written wire equals the kept shapes.
* The goal on ``nets_rerouted`` (f5d8e3e) is written by the respin into
  ``$build/flow/b1/nets_rerouted.toml``, its max the number of nets that
  the changes touch on the A0 database in hand, and ``signoff/aob-b1.toml``
  includes it.
* Minimum area (e95f3cd). A kept group of metal under its layer's minimum
  area takes back the removed segments beside it.
* The router's patches (9c56ee6). The path iterator of the database yields
  no shape for the RECT patches that the detailed router adds for minimum
  area, so the first two respins below dropped every patch of a pruned
  tie net, and the held route held no patch of any net. ``wire_rects`` now
  decodes them, and the pruning, the held route and the pin-access query
  of the spare choice see them.
* ``make signoff-respin`` (e95f3cd) is the B1 half of ``make signoff``. It
  runs B1's sign-off, views and read-back only after a respin that wrote
  its database, since the sign-off's first act would be the same respin
  again.

``tests/prune_tie_wire_test.tcl`` checks the pruning on a small database
that the test builds: 15 cases, three of them bad inputs that must fail.
The via-stack case fails with the take-back turned off, and the two patch
cases fail with the patch shapes left out.

Invocation
----------

Run close-8 was made in a fresh clone beside the working checkout, so that
``signoff run`` compares the locked limits, with its build link on an empty
folder. The machine had been restarted and its /var/cache emptied, so no
earlier build was at hand; ``xvfb`` was installed from the package
archive before the run. Nothing else ran beside it.

1. ``make signoff SIGNOFF_FLAGS=--release`` of f5d8e3e, started at
   11:46 UTC: the layout, A0's views, sign-off, own checks and read-back,
   then the respin, which was stopped after 60 minutes (below).
2. ``make signoff-respin SIGNOFF_FLAGS=--release`` of e95f3cd in the same
   clone and build folder: stopped after the first splice, 11.5 minutes.
3. ``make signoff-respin SIGNOFF_FLAGS=--release`` of 9c56ee6 in the same
   clone and build folder: the respin, B1's sign-off, checks, views and
   read-back.

A0's sources and scripts are the same in the three commits; only
``eco/``, ``mk/``, ``tests/``, ``signoff/aob-b1.toml`` and the records
differ. A0 and B1 are therefore from one build folder, but not from one
clean ``make signoff``, which the release asks for.

A0
--

The layout step took 1 h 48 min, with a peak of 32.1 GB. A0's detailed
route took nine passes (32,895, 9,368, 8,128, 838, 265, 117, 34, 34 and 0
violations), the ECO changed 161 cells, rerouted 957 nets and took nine
passes to 0 violations: all as in close-7. ``signoff run signoff/aob.toml
--release`` printed SIGNOFF PASS for aob-a0: 29 checks passed, lock (2 of
2 items) and record (22 of 22) included; frozen, antenna, rebuilt, levels
and faults had nothing to judge. It took 21.0 minutes with a peak of 22.8
GB. A0's own checks and read-back passed.

A0's figures equal close-7's to the digits compared (setup +16.2, +179.4
and +243.5 ps at SS, TT and FF, +389.2 ps for shift at SS; hold +18.1,
+18.7 and +8.6 ps; clock-pin slew 43.8 ps; port-register skew 41.2 ps; IR
drop 2.80% (19.6 mV); 57.88 mW; 69,100 placed cells, 11,442.4 um2), and so
differ from close-5's as close-7's do (table in section Release Run
close-7). The databases of close-7 were gone with the machine's cache, so
no byte comparison was made; A0's layout picture is byte for byte
close-7's.

First Respin: Pruning Without Patches
-------------------------------------

The pruning kept 133 of 233 paths of ``tielo_spare_credit_net`` (41 pins
left it), and between 193 and 258 of the paths of the nine other touched
tie nets. The held route's first round routed the 61 nets with no wire
clean (271, 18, 5, 1, 1 and 0 violations). The splice's rule check then
found 44 markers on touched nets, 24 of them Min Area on M2 of pruned tie
nets, each at a via stack to a kept pin: the stacks had kept their vias
but lost A0's RECT patch, which the path iterator does not yield. The
markers' obstructions then stood over the tie nets' own pins, and the
second round's router kept 6 to 13 violations, all between tie nets and
those obstructions, from its sixth pass to its 57th. The step was stopped
there (exit 143, 60 minutes, peak 42.6 GB), as it could not end clean.

Second Respin: Minimum-Area Take-Back
-------------------------------------

With ``restore_min_area`` added, the pruning took back no segment, since
the groups it measured had lost their patches too; the first splice found
the same 44 markers, and the step was stopped after it (11.5 minutes).
Reading the pruned tie net ``tielo_spare_0_4_net`` in the patched DEF
against A0's showed the cause: none of its 26 RECT patches was left.

Third Respin
------------

With the patches read (9c56ee6), the pruning kept 152 of 233 paths of
``tielo_spare_credit_net`` and between 213 and 290 of the paths of the
nine other touched tie nets, and took back no segment for minimum area.
The changes took 38 spares and touched 72 nets; the choice passed over
138 candidates (73 spares), and runs/spares_b1_close8.txt names each spare
taken and passed over with its reason. The held route ran three rounds:

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Round
     - Nets routed
     - Router violations by pass
     - Rule markers on touched nets
   * - 1
     - 61
     - 276, 17, 2, 1, 1, 0
     - 14 (12 corner spacing on M3, EOL rules on M4 of ``spare_error_flop1_QN``); 10 nets back
   * - 2
     - 10
     - 94, 3, 1, 0
     - 1 (corner spacing on M2, ``tielo_spare_4_6_net`` and ``completer_abort_event_far_n``); 1 net back
   * - 3
     - 1
     - 8, 2, 2, 0
     - 0

No marker of round 1 lay on Min Area, and no tie net went back to the
route. The respin took 29 minutes, with a peak of 42.6 GB.

B1
--

``signoff run signoff/aob-b1.toml --release`` printed SIGNOFF PASS for
aob-b1: 30 checks passed, lock, frozen (7 of 7), goals (10 of 10) and
record (22 of 22) included; antenna, rebuilt, levels and faults had nothing
to judge. It took 25.5 minutes. Its ``nets_rerouted`` is 72, the goal's
max, which is the number of nets that the changes touch: B1's held route
moved no untouched net. B1's figures, beside A0's of the same build, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0, close-8
     - B1, close-8
   * - Setup, func, SS, TT and FF (ps)
     - +16.2, +179.4, +243.5
     - +16.2, +179.5, +243.3
   * - Setup, shift, SS (ps)
     - +389.2
     - +264.3
   * - Hold, SS, TT and FF (ps)
     - +18.1, +18.7, +8.6
     - +18.1, +18.6, +8.6
   * - Port-register skew, ``clk_core`` at SS (ps)
     - 41.2
     - 41.2
   * - IR drop (VSS)
     - 2.80% (19.6 mV)
     - 2.80% (19.6 mV)
   * - Power at TT on the workload (mW)
     - 57.88
     - 57.88
   * - ``nets_rerouted``
     - not applicable
     - 72 (goal: at most 72)

The worst setup path at SS is A0's, from ``u_completion.lookup_tag[2]`` to
``u_completion.release_entry[2]``; runs/signoff_paths_b1_close8.txt holds
the worst path of each mode and check, written by flow/worst_paths.py from
this run's reports. runs/layout_b1_close8.png is B1's final database drawn
by ``flow/pictures.tcl``. A0's picture of this run is byte for byte
runs/layout_a0_close7.png.

``make b1-checks`` failed on one item. ``checks/eco_gates.py`` gave credit
reserve 18 gates and Completer Abort 17 gates and 2 flops, within 30 each,
and listed ``spare_1_1_mux2`` as a spare in no change. The respin's report
puts it in the Completer Abort change, as the gate that makes
``remote_error_n`` from ``_00565_`` and ``_00271_``: it comes from grid
cluster ``1_1`` and neither drives nor reads another spare (it shares the
input ``_00271_`` with ``spare_class_nor3``), and the check joined a spare
to a change only by its cluster or by a spare of that change that it
drives or reads.
The check's attribution is open; the design was not changed for it. The
other B1 checks passed: the XOR of the layers below M1 (empty), rerouted
nets, floorplan targets, four-state, SLVT share (5.7%), spare distance,
clock tree and the scan flush of all 16 chains. Because of that item the
``signoff-b1`` step exited 2. B1's views were written and read back
(``readback: PASS``; both bad-input read-backs failed as they must).

Memory
------

The wall time and peak memory of each step of close-8 are given in the
following table, from ``build/flow/step_memory.txt`` (the process tree of
the step, and the machine's use at the same moment). The respin rows are
the three invocations in order.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Step
     - Wall time
     - Tree (GiB)
     - Machine (GiB)
     - Exit
   * - layout
     - 1:48:13
     - 32.1
     - 32.8
     - 0
   * - handoff
     - 0:07:31
     - 1.6
     - 2.1
     - 0
   * - signoff-run (A0, ``--release``)
     - 0:20:57
     - 22.8
     - 23.4
     - 0
   * - checks (A0)
     - 0:03:36
     - 4.0
     - 4.5
     - 0
   * - readback, readback-test (A0)
     - 0:00:24
     - 0.2
     - 0.9
     - 0
   * - respin (f5d8e3e, stopped)
     - 0:59:47
     - 42.6
     - 43.3
     - 143
   * - respin (e95f3cd, stopped)
     - 0:11:30
     - 42.6
     - 43.4
     - 143
   * - respin (9c56ee6)
     - 0:29:04
     - 42.6
     - 43.4
     - 0
   * - signoff-b1 (``--release`` and B1 checks)
     - 0:31:55
     - 25.3
     - 25.9
     - 2
   * - handoff-b1
     - 0:08:00
     - 1.6
     - 2.3
     - 0
   * - readback-b1, readback-test-b1
     - 0:00:25
     - 0.2
     - 1.1
     - 0

The steps that made the delivered A0 and B1 took 3 h 30 min of wall time
in all, the stopped respins left out. The machine's use stayed at or
below 43.4 GB of its 47.

Release Run close-9
===================

Changes Since close-8
---------------------

* ``checks/eco_gates.py`` (1ba656b, 8dd0978) takes the spares of each
  change from the respin's record (``reports/eco_changes.txt``, written by
  the change scripts) and checks the record against B1's netlist: every
  spare off its tie net is recorded under one change, no spare is recorded
  under two, every recorded spare is off its tie net, and no spare that the
  wiring places in one change (its cluster, or a spare so placed that it
  drives or reads) is recorded under the other. The wiring alone could not
  place ``spare_1_1_mux2``, which close-8's check listed in no change; the
  record places it, and the check says so in a note.
  ``tests/eco_gates_test.py`` has 10 cases, 7 of them bad inputs that must
  fail (a change over 30 spares, an unrecorded grid spare, a spare recorded
  against its wiring, a recorded spare left on its tie net, a spare
  recorded twice, a miscounted record line, a missing change line and a
  missing record).
* No script of A0 or of the respin changed after close-8's third respin
  (9c56ee6): only ``checks/eco_gates.py``, ``mk/b1.mk`` (its arguments),
  ``tests/`` and the records differ.

Invocation
----------

Run close-9 is one ``make signoff SIGNOFF_FLAGS=--release`` of 8dd0978 in
a fresh clone beside the working checkout, so that ``signoff run``
compares the locked limits, with its build link on an empty folder. It was
started at 17:54 UTC and nothing else ran beside it. The one invocation
built A0 from synthesis to GDS, wrote and read back A0's views, signed A0
off, ran A0's own checks, made the B1 respin from that A0 database, signed
B1 off, ran B1's own checks, and wrote and read back B1's views.

A0
--

The layout step took 2 h 11 min, with a peak of 32.5 GB; close-8's took
1 h 48 min on the same commit's A0 scripts. Every stage database from
synthesis to ``final.odb`` is close-8's byte for byte (compared with
``cmp`` on synth.v, synth.odb, scan.odb, floorplan.odb, pdn.odb,
global_place.odb, place.odb, spares.odb, cts.odb, global_route.odb,
detail_route.odb, eco.odb and final.odb); the GDS differs in its header's
date. ``signoff run signoff/aob.toml --release`` printed SIGNOFF PASS for
aob-a0: 29 checks passed, lock (2 of 2 items) and record (22 of 22)
included; frozen, antenna, rebuilt, levels and faults had nothing to
judge. It took 28.9 minutes, with a peak of 21.0 GB. Its figures are
close-8's and close-7's: setup +16.2, +179.4 and +243.5 ps at SS, TT and
FF, +389.2 ps for shift at SS; hold +18.1, +18.7 and +8.6 ps; clock-pin
slew 43.8 ps; port-register skew 41.2 ps; IR drop 2.80% (19.6 mV);
57.88 mW; 69,100 placed cells, 11,442.4 um2, 60.5% utilization. A0's own
checks and read-back passed.

A0's figures do not equal close-5's: close-9 repeats the clock tree of the
release builds close-7 and close-8, not close-5's (section Release Run
close-7); why the release builds differ from close-5 was not found.

B1
--

The respin took 31.4 minutes with a peak of 42.6 GB. It repeated close-8's
third respin exactly: the same 38 spares taken and 138 candidates passed
over (``reports/eco_spares.txt`` equals runs/spares_b1_close8.txt below
its first line), 72 touched nets, and three held-route rounds with 61, 10
and 1 nets routed and 14, 1 and 0 rule markers after them. Its patched
DEF, its ``eco.odb``, its ``final.odb``, its netlist and its goal file are
close-8's byte for byte.

``signoff run signoff/aob-b1.toml --release`` printed SIGNOFF PASS for
aob-b1: 30 checks passed, lock, frozen (7 of 7: no cell added, removed,
resized or moved), goals (10 of 10) and record (22 of 22) included;
antenna, rebuilt, levels and faults had nothing to judge. Its
``nets_rerouted`` is 72, the goal's max, which is the number of nets that
the changes touch: B1's held route moved no untouched net. B1's figures
are close-8's: setup +16.2, +179.5 and +243.3 ps at SS, TT and FF, +264.3
ps for shift at SS; hold +18.1, +18.6 and +8.6 ps; port-register skew
41.2 ps; IR drop 2.80% (19.6 mV); 57.88 mW.

``make b1-checks`` passed every item. ``checks/eco_gates.py`` gave credit
reserve 18 gates and Completer Abort 18 gates and 2 flops, within 30
each, no spare in no change or in two, no recorded spare on its tie net
and none recorded against its wiring, with the note that the record alone
places ``spare_1_1_mux2``. The XOR of the 18 layers below M1 was empty,
``checks/eco_routes.py`` found no untouched net rerouted, and floorplan
targets, four-state, SLVT share (5.7%), spare distance, clock tree and the
scan flush of all 16 chains passed. B1's views were written and read back
(``readback: PASS``; both bad-input read-backs failed as they must).

The worst path of each mode and check that ``flow/worst_paths.py`` writes
from this run's B1 reports equals runs/signoff_paths_b1_close8.txt below
its first line, and A0's equals runs/signoff_paths_a0_close7.txt. B1's
final database drawn by ``flow/pictures.tcl`` is runs/layout_b1_close8.png
byte for byte, and A0's picture is runs/layout_a0_close7.png byte for
byte, so no new excerpt or picture was committed for close-9.

Memory
------

The wall time and peak memory of each step of close-9 are given in the
following table, from ``build/flow/step_memory.txt``. The whole
``make signoff`` took 4 h 11 min 20 s; its largest process tree held
42.6 GiB, and ``/usr/bin/time`` gave 42.5 GiB as the largest resident set
of one process.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Step
     - Wall time
     - Tree (GiB)
     - Machine (GiB)
     - Exit
   * - layout
     - 2:11:19
     - 32.5
     - 33.3
     - 0
   * - handoff
     - 0:08:39
     - 1.6
     - 2.2
     - 0
   * - signoff-run (A0, ``--release``)
     - 0:28:56
     - 21.0
     - 21.4
     - 0
   * - checks (A0)
     - 0:05:24
     - 4.0
     - 4.6
     - 0
   * - readback, readback-test (A0)
     - 0:00:37
     - 0.2
     - 1.1
     - 0
   * - respin
     - 0:31:21
     - 42.6
     - 43.4
     - 0
   * - signoff-b1 (``--release`` and B1 checks)
     - 0:33:51
     - 24.1
     - 24.9
     - 0
   * - handoff-b1
     - 0:10:41
     - 1.6
     - 2.3
     - 0
   * - readback-b1, readback-test-b1
     - 0:00:29
     - 0.2
     - 1.1
     - 0

The machine's use stayed at or below 43.4 GB of its 47. The steps took 6%
(B1's sign-off) to 38% (A0's sign-off) longer than in close-8 on the same
scripts, with nothing else running; the results were the same bytes.

Release 1.1.1, Run rebuild-1
============================

Release 1.1.1 mends release 1.1's hand-off notes and records. It was meant
to leave every database as close-9 made it, but close-9's build folder did
not survive a restart of the machine, and a rebuild on this machine did
not make close-9's databases.

Invocation
----------

Run rebuild-1 was made in a fresh clone beside the working checkout, with
its build link on an empty folder and nothing else in it.

1. ``make tools`` and ``make layout`` of f015583, release 1.1's commit:
   1 h 58 min, peak 32.5 GB.
2. The clone moved to a4c345a, whose A0 and B1 stage hashes equal
   f015583's (``make stage-hashes``), and ``make signoff
   SIGNOFF_FLAGS=--record`` found the layout done and ran A0's views,
   sign-off run, own checks and read-back, then the respin. The respin was
   killed for memory in its first splice at 43.9 GB (47.2 GB on the
   machine, with a C0 stage of 2.7 GB beside it). The bounded rule check
   of 851cc13 grouped the touched nets' boxes wherever they touched, which
   gave one box over most of the die.
3. The clone moved to 8000b30, whose check groups the boxes only while a
   group stays compact (at most 40 by 40 um), and ``make signoff-respin
   SIGNOFF_FLAGS=--record`` and ``make release-sums`` ran B1.

The steps' wall time and peak memory are given in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Process tree (GB)
     - Machine (GB)
   * - layout
     - 1:58:06
     - 32.5
     - 34.1
   * - handoff
     - 0:11:04
     - 1.6
     - 4.6
   * - signoff-run (A0)
     - 0:24:53
     - 21.4
     - 22.6
   * - checks (A0)
     - 0:05:09
     - 3.9
     - 7.2
   * - respin, 851cc13, killed
     - 0:09:13
     - 43.9
     - 47.2
   * - respin, 8000b30
     - 0:27:40
     - 18.9
     - 22.3
   * - signoff-b1
     - 0:30:11
     - 22.9
     - 24.2
   * - handoff-b1
     - 0:08:52
     - 1.6
     - 5.0

A0
--

Rebuild-1's A0 is close-5's, not close-9's. Its layout picture equals
runs/layout_a0.png (close-4 and close-5) byte for byte, and its placement
and congestion pictures equal the committed ones. ``signoff run
signoff/aob.toml --record`` printed SIGNOFF PASS for aob-a0, 28 checks
passed, with close-5's figures: setup +11.6, +181.6 and +244.8 ps at SS,
TT and FF, +387.7 ps for shift at SS; hold +19.3, +19.2 and +7.8 ps;
IR drop 2.80% (19.6 mV); 57.87 mW; port-register skew 41.4 ps. Every own
check and the read-back passed. From the same inputs, this machine's flow
thus makes release 1.0's A0, as close-4 and close-5 did, and the machine
of close-7 to close-9 made another. The two differ from the clock tree on.

B1
--

The respin routed the touched nets in three rounds, 61, 12 and 1 nets,
with 13, 1 and 0 rule markers on touched nets. Each round's check ran on
12 boxes covering 66% of the die, the largest 4,279 um2, in about 4
minutes. A trial of the first round's check alone held 19.8 GB. The
changes touched 71 nets, as on close-5's A0, and ``nets_rerouted`` is 71.
``signoff run signoff/aob-b1.toml --record`` printed SIGNOFF PASS for
aob-b1, 29 checks passed, frozen included (no cell added, removed,
resized or moved). Setup read +11.9, +181.0 and +245.9 ps at SS, TT and
FF, +250.5 ps for shift at SS, hold +19.3, +19.2 and +7.8 ps, IR drop
2.80% and 57.87 mW. ``make b1-checks`` passed every item (credit reserve
18 gates, Completer Abort 18 gates and 2 flops, an empty XOR below M1, no
untouched net rerouted), and B1's views were read back.

Records
-------

``runs/signoff.csv`` was renewed by the two ``--record`` runs. A0's rows
are unchanged. Against the rows they replaced, B1's setup moved by 0.04 ps,
its power by 0.0001 mW and its wire length by 0.06%. ``runs/release_sums_rebuild1.txt`` holds the SHA-256 of rebuild-1's
65 released files (A0's and B1's stage databases, GDS less its dates and
views), written by ``make release-sums``, which ``make signoff`` now runs
last. ``make release-sums SUMS_COMPARE=runs/release_sums_rebuild1.txt``
on the same build printed PASS for all 65.

Not Done
========

* ``checks/eco_gates.py`` trusts the change scripts' record for a spare
  that neither drives nor reads another of the change's spares
  (``spare_1_1_mux2``); the netlist alone cannot place it.
* A0 does not repeat close-5. In the release builds close-6 and close-7
  the clock-tree stage did not repeat close-5's database, while nine other
  runs of it, from the command line and by make, did; close-8 and close-9
  gave close-7's figures, and close-9's databases are close-8's byte for
  byte. Why close-6 and close-7 differ from close-5 was not found.
* The ECO's retry on DRT-1231 (b332585) passed the stopping pin in test
  access-2, but that route was stopped after its second pass; close-7 to
  close-9 did not need it. The ECO's check that its route ends with no
  violation has not been seen to fail on a bad input.
* The bounded rule check finds its markers in boxes, and whether it finds
  exactly the whole die's markers on touched nets was not compared, since
  the whole-die check does not fit beside anything else. On close-9's A0
  it was not run, since close-9's databases are gone.
* Release 1.1's databases (close-9's) cannot be rebuilt on this machine,
  which makes close-5's A0 from the same inputs; the cause of the two
  outcomes was not found.
* Rebuild-1 ran ``--record``, not ``--release``, for both steppings.
