======================================
Run close-10: the Abandoned-Write Mend
======================================

Run close-10 lays out the register slave's mend: from the fall
of ``rst_fabric_n`` the slave takes no address phase and raises no
request, since it reads the asynchronously set second stage of the
``clk_fabric`` reset synchronizer (commit 6208fde). The same run carries
the constraints that time paths through set and clear pins (d41bc6f) and
the A0 checks on the final database (db4ca80).

The Bug
=======

A write whose data phase was in progress when ``rst_fabric_n`` fell could
be passed to ``clk_core`` at one of the two ``clk_fabric`` edges before the
synchronized fabric reset acted, with the data that the reset master drove
on ``ahb_hwdata`` after the fall. The payload registers, which have no
reset, then took a value that was never written.

The new sweep of ``+test=fabric_reset`` (a write of ``TIMEOUT`` after a
quiet bus and straight after a read, the fall in data cycle 1 to 6, other
data on ``ahb_hwdata`` from the fall) failed three cases on the RTL before
the mend, in A0 and in B1: data cycle 1 after a quiet bus (``TIMEOUT`` read
0x41, the reset master's data) and data cycles 4 and 5 after a read (0x4C
and 0x4D). With the mend, both benches pass 12 of 12. A second case keeps a
write's address phase on the bus for two edges after the fall; with the
gate on the address phase removed it fails, and with the mend it passes.

On the synthesized netlist of this run, the new path from
``rst_fabric_n`` through the set pin of
``u_fabric_reset_sync.reset_asserted`` to the slave's
``access_write_data`` registers reads 280 ps at SS against its 1,000 ps
bound (OpenSTA with the SDC's ``sta_preset_clear_arcs_enabled``).

Invocation
==========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of db4ca80
with its build link on an empty folder. Before A0's sign-off run began,
the clone moved to c46ef8b, whose later commits change only the bench,
documents and the crossing names in ``signoff/aob.common.toml``; the
layout's inputs are db4ca80's. The steps' wall time and peak memory are
given in the following table (``build/flow/step_memory.txt``).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Process tree (GB)
     - Machine (GB)
     - Exit
   * - layout
     - 1:48:49
     - 32.2
     - 35.5
     - 0
   * - handoff
     - 0:06:26
     - 1.6
     - 4.8
     - 0
   * - signoff-run (A0)
     - 0:24:16
     - 20.4
     - 20.9
     - 1
   * - checks (A0)
     - 0:03:18
     - 4.0
     - 4.5
     - 2
   * - readback
     - 0:00:07
     - 0.1
     - 0.9
     - 0
   * - readback-test
     - 0:00:13
     - 0.1
     - 1.0
     - 0
   * - respin
     - 0:00:32
     - 0.6
     - 1.3
     - 2

Three steps failed, each on something that the change of names or
figures left behind, not on the layout:

- A0's sign-off run: SIGNOFF FAIL on the record alone.
  ``excepted_endpoints`` read 522 against the recorded 412, since the
  one-period bound from the raw resets now reaches the slave's registers
  through the set pin. Every other check passed.
- A0's checks: ``floorplan_targets`` found three flops off the chains
  that were not the asynchronous pairs. Synthesis names each
  synchronizer's second set flop after its new ``reset_asserted`` output,
  and the check still looked for ``assert_stage2``. The other seven checks
  passed. The check was mended in 49cc5d7 and passes on this database.
- The respin stopped in its first step: in this A0, ``class_error``
  reaches the ``error_event[2]`` term only through a repair buffer
  (``place8469``) that also drives the order slots, and
  ``eco/completer_abort.tcl`` found no status load. The script was mended
  in 09ee214 (section B1).

A0
==

Layout
------

- Global route: setup -13.3 ps at SS after its repair (TNS -22.6 ps),
  hold +38.0 ps at SS and +9.3 ps at FF, 80 overflowed edges (M2 30, M3 2,
  M4 33, M5 2, M6 13). The worst paths were ``dmaw_in`` to
  ``u_passthrough.east_stage``: ``dmaw_in[398]`` passed two delay cells
  (HB4xp67, 293 ps at SS) and its capture flop's clock came 46 ps before
  the mean arrival that the input budget counts from. On the global-route
  database the same path had +99.7 ps of hold at FF, so those delay cells
  were more than hold needs by then; the tree's hold repair had inserted
  3,236.
- Detailed route: 43 minutes at 12 threads, peak 30.5 GB, no violation.
- ECO: setup -41.7 ps (TNS -180.9 ps) at SS on the extracted wires, hold
  -1.2 ps at FF. The repair resized 59 cells (9 up, 50 Vt) and added 32
  hold buffers. Its first route stopped on DRT-1231 at
  ``u_issue.g_queue[36].row[3]/D``; the retry removed the wires of that
  pin's net (``net5400``) and routed to no violation. This is the first run
  in which the retry ran to its end.
- Finish: setup +1.1 ps at SS, hold +8.7 ps at FF, design area
  16,559 um2 (61%).

Sign-off
--------

On the same databases:

1. ``signoff run signoff/aob.toml -D rev=a0 --record``: SIGNOFF PASS, 28
   passed; ``runs/signoff.csv`` renewed for aob-a0 (09ee214).
2. ``signoff run signoff/aob.toml -D rev=a0 --release`` at 09ee214:
   SIGNOFF PASS, 29 passed (lock and record included; frozen, antenna,
   rebuilt, levels and faults with nothing to judge).

Figures of the release run:

- Setup +1.1 ps at SS (``u_completion.lookup_tag[5]`` to
  ``u_completion.release_entry[4]``), +147.1 ps at TT, +221.1 ps at FF
  (func); +349.6 ps at SS (shift).
- Hold +23.5 ps at SS, +21.3 ps at TT, +8.7 ps at FF.
- Clock-pin slew 46.2 ps; data slew 286 ps worst at SS (limit 320).
- Port registers within 36.8 ps of the mean ``clk_core`` arrival at SS.
- IR drop 2.79% (19.5 mV, VSS), 2.30% on VDD.
- Power 57.75 mW at TT on the workload.
- 49,828 logic cells (53,914 synthesized), 14,509 registers; die
  132.57 x 211.14 um (27,991 um2), 60.8% utilization routed.
- Coverage 99.7% of lines and 99.4% of branches; mutants 29 of 30 and 19
  of 20, with the two survivors of earlier runs.
- DRC on 62 of 308 windows clean; routing and LVS clean.

A0's own checks on the final database (close-10's checks step, with
``floorplan_targets`` run again after its mend): four-state, utilization
52.5%, SLVT share 5.3% of 69,660 cells (the final database now), floorplan
targets, IR estimate, spare distance (at most 21.9 um), clock tree
(``clk_core`` flops 327.0 to 448.1 ps at SS, skew 121.1 ps; 242.1 to
341.3 ps at TT) and scan flush (16 chains) pass; the read-back and its
test pass.

Weaknesses found in this run
----------------------------

- The setup margin is 1.1 ps at SS. The flow's outcome still moves by
  tens of ps from small changes: close-5's A0 had +11.6 ps and close-9's
  +16.2 ps.
- The tree's hold repair leaves delay cells on ``dmaw_in`` paths that
  later need none (+99.7 ps of hold at FF on ``dmaw_in[398]``), and
  global route then reads those paths as the worst. Nothing removes them
  after the tree.
- A fall of ``rst_fabric_n`` less than the reset path's delay before a
  ``clk_fabric`` edge can still let that edge take the bus. The interface
  asks the master to keep ``ahb_hwdata`` for 1 ns after the fall, the
  bound of that path; no bench case falls within it.

B1
==

The respin on close-10's A0 database needed two changes of its scripts:

- ``eco/completer_abort.tcl`` (09ee214): the status term behind a repair
  buffer, above. The changes then took 18 and 20 spares and touched 72
  nets.
- ``eco/splice.tcl`` and ``eco/rewire.tcl`` (adbcda9): the first held
  route ended with one short of the new net ``completer_abort_event`` on a
  held M2 wire, 8 um from its driver ``spare_1_3_inv3``, and the splice
  stopped. The router's own markers now go back to the held route as the
  rule check's do, with an obstruction over the marker. In three rounds
  the short moved about the same spot (M2 and M3, x 49.7 to 50.2 um,
  y 105.2 to 106.4 um), and that respin was stopped. The spares of cluster
  1_3 are now refused, and the first split inverter came from
  ``spare_2_2_inv1``.

The respin with adbcda9's scripts ran in a second clone whose build
folder held close-10's A0 (hard links to the first). Its changes took the
same numbers of spares (18 and 20) and touched 72 nets, and its first
held route ended with no router violation. The make process was then
stopped by mistake during the first splice, and rounds 2 and 3 were run
by hand with the recipe's own commands:

.. list-table::
   :header-rows: 1

   * - Round
     - Held route
     - Splice
   * - 1
     - no violation
     - rule check on 26 boxes: 30 markers on touched nets (24 corner
       spacing, 5 end-of-line keep-out, 1 metal spacing), 20 nets sent back
   * - 2
     - 5 violations, shorts of two touched nets with the round's
       obstructions and with a held wire (``net6240``, ``_16109_``)
     - 5 router markers, 2 nets sent back
   * - 3
     - 17 violations
     - stopped

The obstructions that send a marker's net back are 9 nm wider than the
marker, and where the marker lies at a pin they leave the router no
access. Rebuild-1's respin on close-5's A0 ended in three rounds with 13,
1 and 0 markers; this one diverged.

What the first round's markers were
-----------------------------------

The bounded rule check of round 1 found 352 markers, 30 of them naming
touched nets. Read against the A0 start database:

- The router's checker finds markers in A0 itself when its box is large:
  ``check_drc`` on A0 in a box of 41 by 13 um (x 19 to 60 um, y 35 to
  48 um) gave 29 markers, among them single-net end-of-line keep-outs of ``_38310_``,
  ``net5920`` and ``net5031`` along one M2 track, and a box of 1.5 by
  1.5 um about (21.7, 39.9) um gave none. In the splice's own 26 boxes A0
  has 328 markers. Six of round 1's 30 were of this kind, on the pruned
  tie nets ``tielo_spare_credit_net``, ``tielo_spare_1_5_net`` and
  ``tielo_spare_error_net``, and sent those tie nets back to be rerouted
  whole.
- The other 24 were corner spacings between the end of a new wire and
  the end of a held wire on the next track, most at a pin's access via.
  At ``_85622_``'s pin C, A0's router had run ``net6240``'s M2 on past
  ``_47599_``'s via pad on the track above (35.388 to 36.738 um against
  36.085 to 36.131 um); the held route ended it 3 nm short of that pad's
  corner.

The respin's scripts now (810508e, 6384e46, cdc58ec):

- check the A0 start database in the splice's boxes, in a session of its
  own (``eco/box_check.tcl``), and leave out every marker that A0 has
  alike in type, sources, layer and box;
- mend a corner spacing between a routed and a held net in place: the
  routed shape runs on along its track beside the held one for a wire
  width (``corner_extension`` in ``eco/wires.tcl``, added by
  ``copy_wire`` as a path of its own), and the database so extended is
  checked again in a session of its own, because the checker of the
  splice's session went on checking the replaced wires (the 24 markers
  came back unchanged there, and a fresh session on the saved database
  found none about ``net6240``); a marker that remains sends its net back
  to the held route as before.

tests/corner_extension_test.tcl checks the extension on 12 shape cases
and on a small wire (14 cases); a mutant that covers the whole held shape
fails 4 of them.

Respin at cdc58ec
-----------------

``make b1 REV=a0`` at cdc58ec in the second clone, on close-10's A0 (the
same changes: 18 and 20 spares, 72 touched nets, 63 nets losing their
wires), ran from 01:45 to 02:44, beside C0's sign-off runs:

.. list-table::
   :header-rows: 1

   * - Round
     - Held route
     - Splice
   * - 1
     - no violation
     - 352 markers in 26 boxes, 328 of them A0's; the 24 others corner
       spacings, each given an extension (24 on 17 nets); the extended
       database then had 332, 328 of them A0's: the four others
       end-of-line rules between ``credit_minus_two_n4``'s extension and
       ``_05567_`` on M3, so that one net went back
   * - 2
     - no violation (one net)
     - 330 markers, 328 of them A0's; two corner spacings of
       ``credit_minus_two_n4`` extended, and the extended database had
       only A0's 328: ``eco.odb`` written
   * - finish
     - setup +1.1 ps at SS, hold +8.7 ps at FF
     -

The goal on ``nets_rerouted`` that the respin wrote is 72, the touched
nets, as in close-7 to close-9.

Sign-off of B1
--------------

In the same clone, ``make signoff-b1 REV=a0 SIGNOFF_FLAGS=--record`` at
cdc58ec synthesized the B1 source for the equivalence proof and gave
SIGNOFF PASS for aob-b1, 29 passed (lock, frozen and goals included;
``nets_rerouted`` 72 against the respin's goal of 72; no cell added,
removed, resized or moved). Its rows replaced B1's in
``runs/signoff.csv`` (3bf42df), which were rebuild-1's:
``excepted_endpoints`` rose from 416 to 526, as A0's did, and setup at
SS fell from +11.9 ps to +1.1 ps with close-10's A0. Every B1 check of the same target passed: gate count of
each change, base-layer XOR (18 layers, no shape), rerouted nets,
floorplan targets, four-state, SLVT share 5.3%, spare distance, clock
tree and the scan flush of 16 chains. ``make handoff REV=b1``, ``make
readback REV=b1`` and ``make readback-test REV=b1`` passed.

Figures of that run: setup +1.1 ps at SS, +147.8 ps at TT, +222.1 ps at
FF (func), +300.9 ps at SS (shift); hold +23.6 ps at SS, +21.3 ps at TT,
+8.7 ps at FF; worst slew 296 ps at SS; clock slew 46.2 ps; port
registers within 43.7 ps of the mean clock arrival; IR drop 2.79%
(19.5 mV); 57.75 mW; coverage 99.7% and 99.4%; mutants 29 of 30 and
19 of 20.

``signoff run signoff/aob-b1.toml --release`` at 3bf42df, whose
``runs/signoff.csv`` holds those rows, then gave SIGNOFF PASS for aob-b1
on the same databases: 30 passed, lock, frozen, goals (``nets_rerouted``
at most 72) and record included; not applicable: antenna, rebuilt,
levels, faults. runs/layout_b1_close10.png is B1's final database drawn by
``flow/pictures.tcl``; runs/eco_changes_b1_close10.txt is the respin's
change report.

Rebuild-2: ``make signoff`` from Clean Clones
=============================================

Run rebuild-2 rebuilt every stepping from clean clones of 46ccf28 on a
machine without an X server: the package xvfb was not installed,
and the finish stage drew its pictures on Qt's offscreen platform. Each
clone had its build link on an empty folder under /var/cache. A 16 GB
swap file was added for the run.

- First clone: ``make signoff SIGNOFF_FLAGS=--release``, from 19:50.
  Its A0 and B1 steps ran to their end. When it reached its last step,
  ``make signoff-c0``, it was stopped (00:33), since the second clone ran
  that target.
- Second clone: ``make signoff-c0`` (``--release``, its default), from
  21:08. Its detailed route was held (SIGSTOP) for 36 s until A0's ECO
  in the first clone had ended, so that the two routes did not share the
  machine's memory.
- ``.ci/run`` from a third clean clone of 46ccf28, with an empty HOME,
  ran beside the first clone's synthesis and placement: 12 passed, 0
  failed, in 14.9 minutes, the tool check and its test among them.

At 46ccf28, ``make stage-hashes`` gives A0 the same 13 stage hashes as at
db4ca80 (close-10), and C0 the same as at ae6bf88 (c0-6).

The steps' wall time and peak memory (``build/flow/step_memory.txt`` of
the first clone, ``build/flow/c0/step_memory.txt`` of the second; the
machine's figure includes the other clone's run):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Process tree (GB)
     - Machine (GB)
     - Exit
   * - layout (A0)
     - 2:17:25
     - 32.2
     - 35.6
     - 0
   * - handoff (A0)
     - 0:11:00
     - 1.6
     - 29.5
     - 0
   * - signoff-run (A0)
     - 0:36:24
     - 19.4
     - 47.2
     - 0
   * - checks (A0)
     - 0:04:10
     - 3.9
     - 31.4
     - 0
   * - readback, readback-test (A0)
     - 0:00:08, 0:00:15
     - 0.2
     - 27.5
     - 0
   * - respin
     - 0:47:17
     - 20.7
     - 47.2
     - 0
   * - signoff-b1 (sign-off and B1 checks)
     - 0:34:49
     - 21.2
     - 47.2
     - 0
   * - handoff-b1
     - 0:09:33
     - 1.6
     - 23.0
     - 0
   * - readback-b1, readback-test-b1
     - 0:00:10, 0:00:18
     - 0.2
     - 13.1
     - 0
   * - a0-floorplan (C0 clone)
     - 0:02:44
     - 0.7
     - 30.5
     - 0
   * - layout (C0)
     - 2:55:55
     - 31.4
     - 47.2
     - 0
   * - handoff (C0)
     - 0:08:47
     - 1.6
     - 13.2
     - 0
   * - signoff-run (C0)
     - 0:26:42
     - 21.6
     - 28.7
     - 0
   * - checks (C0)
     - 0:04:23
     - 3.9
     - 4.4
     - 0
   * - readback, readback-test (C0)
     - 0:00:07, 0:00:14
     - 0.2
     - 1.2
     - 0

The first clone's A0 and B1 steps took 4 h 43 min, and the second
clone's ``make signoff-c0`` 3 h 39 min.

A0 and B1
---------

A0 came out as close-10's: global route read -13.3 ps of setup (TNS
-22.6 ps) and +9.3 ps of hold at FF after its repair, the detailed route
had 30,630 violations after its first pass, 8,615 after its second and
none at its end, and the ECO
stopped once on DRT-1231 at ``u_issue.g_queue[36].row[3]/D`` (net
``net5400``) and routed to no violation in its second run. Finish: setup
+1.1 ps at SS, hold +8.7 ps at FF.

``signoff run signoff/aob.toml -D rev=a0 --release`` gave SIGNOFF PASS
for aob-a0, 29 passed (not applicable: frozen, antenna, rebuilt, levels,
faults), against close-10's rows of ``runs/signoff.csv``. Its figures
equal close-10's to the last digit reported: setup +1.1 ps at SS,
+147.1 ps at TT, +221.1 ps at FF, +349.6 ps at SS in shift mode; hold
+23.5, +21.3 and +8.7 ps; IR drop 2.79% (19.5 mV); 57.75 mW; 49,828
logic cells. A0's own checks (four-state, utilization, SLVT share,
floorplan targets, IR estimate, spare distance, clock tree, scan flush),
views, read-back and read-back test passed.

The respin found the same 18 and 20 spares and 72 touched nets, and
ended as close-10's did: in round 1, 352 markers in the 26 boxes, 328 of
them A0's, then after the extensions 4 on ``credit_minus_two_n4``, which
went back; in round 2, only A0's 328 after the extensions. Finish: setup
+1.1 ps at SS, hold +8.7 ps at FF.

``signoff run signoff/aob-b1.toml --release`` gave SIGNOFF PASS for
aob-b1, 30 passed (not applicable: antenna, rebuilt, levels, faults),
``nets_rerouted`` 72 against the respin's goal of 72. Its figures equal
close-10's B1: setup +1.1 ps at SS, +147.8 ps at TT, +222.1 ps at FF,
+300.9 ps at SS in shift mode; hold +23.6, +21.3 and +8.7 ps. The B1
checks (gate count, base-layer XOR with no shape on any layer, rerouted
nets, and the own checks), B1's views, read-back and read-back test
passed.

``make release-sums`` wrote the SHA-256 of A0's and B1's released files;
``runs/release_sums_rebuild2.txt`` holds that list with C0's, for ``make
release-sums SUMS_COMPARE=...`` in a later rebuild. The finish stage's
pictures are not byte for byte close-10's, which were drawn under an X
server; runs/layout_a0_rebuild2.png is A0's, drawn offscreen.

C0
--

C0 came out close to c0-6 but not the same. Global route read as
c0-6's (setup -0.2 ps at SS, hold +32.8 ps at SS and +6.1 ps at FF), but
the detailed route went another way: 28,993 violations after its first
pass (c0-6: 28,844) and 7,313 after its second (c0-6: 30,630), then none
after its ninth. The ECO read -9.9 ps of setup at SS and +1.3 ps of hold
at FF on the extracted wires, resized 40 cells (34 to another Vt) and
added 18 hold buffers. Its route stopped twice on DRT-1231
(``u_issue.g_queue[35].row[4]/SE``, net ``net10128``;
``u_issue.g_queue[10].row[6]/SE``, net ``net10156``), and its third run,
which the make recipe starts itself, went from 8,159 violations to none.
Finish: setup +14.3 ps at SS, hold +7.5 ps at FF. The cause of the
different detailed route was not looked into.

``signoff run signoff/aob-c0.toml --release`` gave SIGNOFF PASS for
aob-c0, 30 passed (not applicable: antenna, rebuilt, levels, faults).
Its record check compared the figures with c0-6's rows and found each
within its bound: setup 0.014299 ns against 0.013625, hold 0.007527 ns
against 0.009218, power 62.468 against 62.467 mW. Figures at ``clk_core``
0.909 ns: setup +14.3 ps at SS, +146.9 ps at TT, +187.7 ps at FF, +251.7
ps at SS in shift mode; hold +18.4 ps at SS, +15.9 ps at TT, +7.5 ps at
FF; IR drop 2.37% (16.6 mV); 62.47 mW; 60.8% utilization; no router or
DRC violation. C0's own checks (four-state, utilization, SLVT share,
floorplan targets, IR estimate, spare distance, clock tree, scan flush),
views, read-back, read-back test and checksums passed.
