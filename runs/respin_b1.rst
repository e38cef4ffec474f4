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
checks, and takes only spares whose pins those wires leave clear. A0 is not
changed: its source, scripts and database are close-5's.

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

Not Done
========

* No clean ``make signoff`` reached sign-off at f9d9b5d. The cause of the
  difference in close-6's clock-tree database, and so of its A0 ECO's
  DRT-1231, was not found.
* The rule check of the held route holds about 40 GB at eight threads. A
  check limited to the touched nets' region or to fewer threads was not
  tried.
* ``make port-slack REV=b1`` was not run on close-6's B1.
* ``make signoff``'s new step order and memory record were run only as far
  as the layout step.
