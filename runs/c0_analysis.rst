=========================
C0 Analysis at 1.1 GHz
=========================

C0 is the revised function (A0's RTL with B1's two changes) at a
``clk_core`` period of 0.909 ns, in A0's outline with A0's pins. Before
the first C0 run, A0's layout was timed at the new period and its clock
tree and power grid were measured, to decide which levers come first. The
A0 layout read here is run rebuild-1 (section 1), a rebuild of release
1.1's A0 from unchanged inputs.

1. Database
===========

Run rebuild-1 is ``make layout`` of release 1.1's A0 sources and scripts in
a fresh clone, with an empty build folder, followed by ``make signoff`` in
the same build (AOB Runs, section Run Table). Its stage hashes equal release
1.1's, since no A0 input changed. Its layout picture is close-5's byte for
byte, not close-9's, and its sign-off reads close-5's +11.6 ps at SS.

2. Timing at 0.909 ns
=====================

``make period-analysis`` (``flow/period_analysis.tcl`` and
``flow/period_analysis.py``) times a database in mode ``func`` at SS with
C0's constraints (``clk_core`` at 909 ps, A0's uncertainties, port budgets
and 5% derates), with propagated clocks, and groups the failing
``clk_core`` endpoints by the units of their launching and capturing
registers. On rebuild-1's final A0 database with the sign-off's SS
parasitics it gave the following. With A0's own constraints the same
script read +11.6 ps, the sign-off's figure for this database.

.. code-block:: text

   failing endpoints  1170
   WNS                -79.4 ps
   TNS                -30381.5 ps

The groups with the most failing endpoints are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - ``u_timeout``
     - ``u_tag_table``
     - 298
     - -78.2
     - -8784.2
   * - ``u_ingress``
     - ``u_order``
     - 285
     - -59.1
     - -7640.3
   * - ``u_ingress``
     - ``u_ingress``
     - 186
     - -48.4
     - -3862.5
   * - ``u_timeout``
     - ``u_timeout``
     - 104
     - -42.7
     - -3060.8
   * - ``u_order``
     - ``u_order``
     - 88
     - -51.7
     - -1943.8
   * - ``u_issue``
     - ``u_issue``
     - 59
     - -51.2
     - -2009.6
   * - ``u_completion``
     - ``u_match``
     - 34
     - -79.4
     - -1126.4
   * - ``u_completion``
     - ``u_completion``
     - 19
     - -72.1
     - -716.9

Of the 1,170 failing endpoints, 221 miss by less than 10 ps, 360 by 10 to
25 ps, 502 by 25 to 50 ps, 84 by 50 to 75 ps and 3 by more. The worst 100
paths, one an endpoint, all run between registers. Their composition is
given in the following table, where skew is the capture clock's arrival
at its register less the launch clock's, both with the derates and without
the common path credit (0.0 ps on the worst path).

.. list-table::
   :header-rows: 1

   * - Figure
     - Mean
     - Min
     - Max
   * - Skew (ps)
     - -53.8
     - -134.4
     - -35.1
   * - Logic stages
     - 16.1
     - 9
     - 22
   * - Cell delay (ps)
     - 825.8
     - 697.2
     - 872.0
   * - Wire delay (ps)
     - 51.7
     - 22.9
     - 120.7

Their 1,606 cells are 26.9% LVT, 29.5% RVT and 43.6% SLVT, so the repair
has already spent SLVT on these cones, against 6.5% over the whole block.
On every one of the 100 paths the capture clock arrives before the launch
clock. The worst path launches on the free branch at 370 ps and captures
behind the clock gate of ``u_match.u_stage_gate`` at 306 ps.

The same script on rebuild-1's earlier databases is given in the following
table. Placement has ideal clocks, and the tree and global-route readings
use placement estimates of the wires.

.. list-table::
   :header-rows: 1

   * - Database
     - Failing endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``place.odb``
     - 467
     - -74.8
     - -8865
   * - ``cts.odb``
     - 999
     - -64.0
     - -25242
   * - ``global_route.odb``
     - 439
     - -53.5
     - -5964
   * - ``detail_route.odb``, its extraction
     - 1202
     - -110.6
     - -35829
   * - ``final.odb``, sign-off SS parasitics
     - 1170
     - -79.4
     - -30382

On the detail-route reading, whose 100 worst paths lose 71.4 ps to skew on
average, the branches of their registers (section 3) split them into 39
between free registers with a mean skew of -50.8 ps, 42 from a free to a
gated register with -77.2 ps, and 19 from a gated to a free register with
-101.2 ps. None runs between two gated registers.

The skew is the largest single share. About 38 ps of it is the 5% derate
on an insertion of some 380 ps, which the late launch and early capture
clocks both take, since the two paths part near the root and the common
path credit is small. The rest is the spread of arrivals, which is twice
as wide in the gated branch as in the free one. The tree has 8 to 12
stages from the port to a register. Four BUFx16f delay buffers stand at
the root of the free branch, and more stand inside the gated one, because
the seven largest clock gates, with 75 to 228 registers each spread over
up to 165 um, get trees of two or three levels of their own below the
gate.

Order of Levers
---------------

1. Clock: a shorter insertion and a longer common path reduce the derate's
   share, and a narrower gated branch reduces the spread. Each C0 clock
   tree run is measured with ``make clock-branches`` and with the skew of
   the worst paths. The plan's target is a mean skew of the worst 100 paths
   no worse than -30 ps at SS with the derates on the final database,
   about half of A0's -53.8 ps. The first step is to split the seven
   largest clock gates, so that no gated branch needs a tree of its own.
2. Repair at the new period: A0's flow repaired toward 1.0 ns. At 0.909 ns
   the repair itself will spend more SLVT and size up, so the first C0 run
   keeps A0's tree and shows what repair alone reaches.
3. Vt: SLVT is 6.5% of A0's cells against a 32% limit, but 43.6% of the
   worst paths' cells already, so Vt alone can't close the worst cones.
4. RTL: the timeout scanner into the tag table and ingress into the order
   queues hold half of the failing endpoints, and the Completer's lookup
   into its release logic the worst. A change there waits for a timing
   report of a C0 run that shows the paths after repair.

3. Clock Branches
=================

``make clock-branches`` gives the latest ``clk_core`` arrival at each
register at the slow corner without derates, split by whether a clock gate
lies between the register and the port. On rebuild-1's A0 the two branches
are balanced on average after the tree and after global routing, but the
gated branch spreads twice as wide.

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - Branch
     - Registers
     - Min (ps)
     - p10 (ps)
     - Mean (ps)
     - p90 (ps)
     - Max (ps)
   * - ``cts``, placement estimate
     - free
     - 4,390
     - 329.7
     - 360.7
     - 366.5
     - 372.8
     - 397.1
   * - ``cts``, placement estimate
     - gated
     - 10,249
     - 334.8
     - 347.0
     - 370.9
     - 393.4
     - 410.3
   * - ``global_route``, global-route estimate
     - free
     - 4,390
     - 335.4
     - 370.3
     - 376.7
     - 383.1
     - 412.1
   * - ``global_route``, global-route estimate
     - gated
     - 10,249
     - 341.5
     - 357.9
     - 387.8
     - 418.4
     - 431.9

4. Power Grid
=============

``checks/ir_estimate.py`` gives the static drop on a floorplan's grid, with
the logic power spread over the taps by cell area and each rail fed from
its bumps at a 50 um pitch. On A0's floorplan at 4.0 W/mm2 it reads 1.44%
on VSS, where sign-off of the routed A0 read 2.80% (run close-9), so the
floorplan estimate is about half the sign-off figure. C0's logic power was
taken as 4.4 W/mm2, A0's scaled by the clock. The worst node lies in the
south-east corner beside order-queue bank 3, in every variant.

The following table gives the estimate on C0's floorplan for A0's grid and
for five variants, each changing one group of straps. M8 and M9 carry no
signal and could be widened, but the platform caps M8 at 2.0 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD at cells (%)
     - VSS at cells (%)
   * - A0's grid, A0's floorplan at 4.0 W/mm2
     - 1.07
     - 1.44
   * - A0's grid
     - 1.15
     - 1.53
   * - M7 at 5.4 um instead of 10.8 um
     - 1.02
     - 1.43
   * - M6 at 2.7 um instead of 5.4 um
     - 0.92
     - 1.24
   * - M5 at 2.7 um instead of 5.4 um
     - 0.82
     - 1.26
   * - M5 and M6 at 2.7 um
     - 0.67
     - 1.04

The drop lies mostly below M7, in the rails between the M5 straps and in
the straps themselves. C0 takes the M5 variant, since a pair of M5 straps
takes 0.31 um of a 2.7 um pitch where a pair on M6 takes 0.67 um. Scaled
by the ratio of sign-off to estimate, it gives about 2.4% at 4.4 W/mm2,
which leaves room for C0's logic power to come out a fifth above the 4.4
W/mm2 assumed before the 3% limit.

5. First C0 Runs
================

Both runs are C0 from synthesis to global route, in the working build
folder, after the analysis above was recorded. Their settings are those of
the commits named, and each figure is from the flow's own reports at the
slow corner with 5% derates (``reports/cts_timing.txt``,
``reports/global_route_timing.txt``) or from ``make clock-branches``.

C0's function was checked first with ``signoff run signoff/aob-c0.toml
--only design,bench`` on the revised source that ``make c0-source``
writes, with ``clk_core`` at 0.909 ns in its design file. Both passed:
the locked testbench's twelve runs of the revised function (16 items),
with 8.62 cycles of host interval, a peak interval of 2 cycles and
ingress and response latencies of 5 cycles, as for B1.

Run c0-1
--------

Run c0-1 (commit b1eedb9) keeps A0's clock tree settings, so it shows what
synthesis and repair at 0.909 ns reach alone, on the halved M5 pitch of
section 4. Synthesis at 909 ps gave 53,752 cells, 180 fewer than A0's at
1,000 ps. After the tree's repair, setup at SS read +3.5 ps against A0's
+27.0 ps at 1.0 ns, and after global route -2.9 ps on one endpoint (TNS
-2.9 ps) against A0's +43.5 ps. Hold read +31.1 ps at SS and +11.5 ps at
FF. Design area was 16,649 um2 (61% utilization) against A0's 16,518 um2
at the same stage, and SLVT 7.0% of 70,267 cells against A0's 6.5%. So
repair at the new period closes most of what the analysis of A0 showed,
and the rest is a matter of the 30 to 40 ps that A0 lost from global
route to sign-off.

The clock branches after global route are given in the following table.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Min (ps)
     - p10 (ps)
     - Mean (ps)
     - p90 (ps)
     - Max (ps)
   * - free
     - 4,392
     - 364.5
     - 373.4
     - 390.7
     - 405.0
     - 431.2
   * - gated
     - 10,249
     - 314.0
     - 366.2
     - 387.8
     - 412.9
     - 427.6

``make period-analysis`` on c0-1's ``global_route.odb`` with placement
estimates of the wires found no failing endpoint (WNS +18.3 ps). Of its
100 worst paths only 31 run between registers, and those lose 54.8 ps to
skew on average. The rest start or end at ports, whose budgets stay in
picoseconds while the period shrinks.

Run c0-2
--------

Run c0-2 (commit 97a093b) splits the seven clock gates that drive more
than 32 registers into copies of at most 16 registers each, grouped by
position before the tree is built (81 copies). It started from c0-1's
``spares.odb`` in a build folder of its own. The tree came out 45 ps
shorter on average and a third narrower in each branch, as the following
table of the branches after global route shows.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Min (ps)
     - p10 (ps)
     - Mean (ps)
     - p90 (ps)
     - Max (ps)
   * - free
     - 4,392
     - 319.6
     - 333.6
     - 344.4
     - 352.3
     - 379.1
   * - gated
     - 10,249
     - 303.6
     - 324.4
     - 341.9
     - 355.3
     - 371.3

Setup at SS read -32.6 ps after the tree's repair (TNS -279.1 ps), and
-5.7 ps after global route (TNS -8.5 ps), against c0-1's -2.9 ps. Hold
read +32.3 ps at SS and +11.8 ps at FF, and design area 16,700 um2 (61%).
The shorter tree takes about 4.5 ps less of the derate on each side of a
path, and the narrower branches less spread, which global-route estimates
do not show fully, since A0 lost 30 to 40 ps from global route to sign-off
mostly in the clock.

Global Route Overflow
---------------------

Global route of both runs ends with more overflow than A0's, whose
detailed route cleared 126 overflowed edges. The totals after the repair
session's route are given in the following table. M3 and M5 lost 4.5% and
6.8% of their resources to the halved M5 pitch, since each added M5 strap
brings via stacks from M2 through M3 and M4, and the overflow rose on M2
and M4.

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total
   * - A0 (rebuild-1)
     - 36
     - 0
     - 53
     - 5
     - 30
     - 126
   * - c0-1
     - 101
     - 6
     - 135
     - 17
     - 35
     - 296
   * - c0-2
     - 165
     - 1
     - 143
     - 15
     - 67
     - 393

Run c0-3
--------

Run c0-3 (commit cb5a134) keeps c0-2's gate split and halves the M6 pitch
instead of M5's. Its floorplan estimate of the drop is 0.92% on VDD and
1.24% on VSS. Placement and the tree came out as c0-2's (setup -32.6 ps,
TNS -279.1 ps after the tree's repair), since neither reads the grid's
straps. Global route overflowed 273 edges (M2 101, M3 4, M4 106, M5 7, M6
49, M7 6), and setup read -7.9 ps (TNS -15.3 ps) after its repair, with
hold +31.5 ps at SS and +8.6 ps at FF and design area 16,738 um2. So the
M5 via stacks took about 120 edges of c0-2's overflow, and the rest over
A0's comes from C0's netlist and repair, which c0-1 shows with A0's tree
and the M5 grid as well.

Run c0-4
--------

Run c0-4 (commit 5747ca9, reverted in 5d8402e) kept c0-3's settings and
widened the keep-outs at the DMA band's ends from 16 to 24 um, at 30%
density instead of 40%. The congestion reports of c0-3 put 150 of its
273 overflowed edges in the band's west end and 53 in its east end, where
A0 had 43 and 11, on the same kinds of nets (the ``dmaw_out`` wires, the
band's first-stage registers, repair buffers and logic), each about 2.5
times as often as in A0. In c0-4 the ends overflowed as much as before
(161 and 60 edges at the first route), and the band and the north half,
where the displaced cells went, added 100 more. The repair session's
route overflowed 546 edges (M2 139, M4 247, M6 142), and setup read
-18.0 ps after the tree's repair and -27.3 ps (TNS -151.4 ps) after
global route, with hold at FF 0.4 ps short. The ends' overflow is therefore not a
matter of cell density, and the change was taken back.

Run c0-5
--------

Run c0-5 (commit 09ee214's C0 source, which holds the register slave's
mend, and c0-3's settings) was built from A0's floorplan of
the same commit to global route in the working checkout. Global route
overflowed 347 edges (M2 122, M3 3, M4 109, M5 40, M6 36, M7 37), and
setup read +1.4 ps (TNS 0) after its repair, with hold +31.3 ps at SS and
-3.5 ps at FF. The congestion report put 196 overflowed edges in the
band's west end (x below 15 um) and 63 in its east end. A0 of run
close-10, at global route, had 80 (M2 30, M4 33, M6 13), 45 and 15 of
them in the two ends.

A count of the cells in the band's ends (x below 17 um and above
115.5 um) found the same kinds in C0 and A0 in nearly the same numbers:
608 first-stage registers, about 495 port buffers and 1,120 to 1,220
hold and repair buffers in the east end (A0 702 and 518, C0 557 and 566), and about 1,650 logic cells
(the 608 output registers among them), 495 port buffers and 350 hold
buffers in the west end. C0 has 356 clock cells in the west end against
A0's 298. So the ends hold no more cells in C0; the overflow comes from
the tracks. The band's 608 wires run east to west on M2, M4 and M6, and
C0's extra M6 straps (section Run c0-3) cross the band: M6 has 441,690
units of resource in C0 against A0's 516,410.

Run c0-6
--------

Run c0-6 (commit 201e01c) is c0-5 with the extra M6 straps stopping short
of the DMA band: 11 extra straps south of it and 19 north, while the band
keeps A0's M6 straps (16 segments in the band against c0-5's 31). The
floorplan estimate of the drop is unchanged at 1.26% on VSS and 0.94% on
VDD, since its worst nodes lie outside the band. Global route overflowed
303 edges (M2 121, M4 89, M5 56, M6 25, M7 12), 128 of them in the west
end and 39 in the east end, and setup read -0.2 ps (TNS -0.2 ps) with
hold +32.8 ps at SS and +6.1 ps at FF after its repair. Timing at global
route is as close to met as any C0 run, but the overflow is still almost
four times A0's.

Its detailed route (``make detail_route REV=c0``, 12 threads) ended with
no violation in 40 minutes, peak 30.6 GB: 28,844 violations after the
first pass and 30,630 after the second, then 5,865, 349, 25, 14, 12, 9
and 0. A0 of close-10 went from 8,615 to 0 in 43 minutes. So C0's ends
route, and c0-6 is the first routed C0.

ECO, finish and sign-off of c0-6
--------------------------------

``make layout REV=c0`` then ran on from the routed database, in the same
build folder (layout inputs of 201e01c):

- ECO: on the extracted wires setup read -6.2 ps (TNS -8.0 ps) at SS,
  11 endpoints, and hold +2.2 ps at FF. Its repair resized 52 cells (46 of
  them to another Vt) and added 18 hold buffers. Its detailed route
  stopped twice on DRT-1231 (``u_match.g_entry[98].hash[13]`` SE, net
  net9886; ``u_issue.g_queue[51].row[13]`` D, net net6270), each about
  ten minutes in; the third run, with those nets' wires destroyed too,
  went from 7,979 violations after its first pass to 0 after its eighth,
  at a peak of 34.6 GB.
- Finish: setup +13.6 ps at SS and +193.4 ps at FF, hold +15.6 ps at SS
  and +9.2 ps at FF.

``make signoff-c0 C0_SIGNOFF_FLAGS=--record`` on that build folder (its
layout step found every stage done) gave SIGNOFF PASS for aob-c0 (29
passed) and wrote C0's rows into ``runs/signoff.csv`` (ae6bf88); C0's own
checks, views, read-back and checksums passed in the same target (views
10 minutes, sign-off 33 minutes at 22.6 GB, checks 5 minutes). ``signoff
run signoff/aob-c0.toml --release`` at ae6bf88 on the same databases then
gave SIGNOFF PASS for aob-c0, 30 passed, record included. Its figures, at
``clk_core`` 0.909 ns:

- Setup +13.6 ps at SS, +141.4 ps at TT, +190.8 ps at FF (func); +248.5
  ps at SS in shift. Hold +17.0 ps at SS, +16.1 ps at TT, +9.2 ps at FF.
- Clock, as the sign-off reads it: ``clk_core`` mean arrival 319.6 ps
  at SS, skew 102.7 ps; port skew 41.9 ps (limit 50); clock slew 51.2 ps.
- IR drop 2.37% (16.6 mV); 62.47 mW at TT on the workload (A0: 57.75).
- 49,406 logic cells (53,759 synthesized); SLVT share 7.5% on the final
  database; utilization 60.8% routed in A0's outline (``frozen`` passed:
  ports, pins, pin order and outline as A0's floorplan).
- Equivalence against the revised source, the bench (24 gate-level runs),
  coverage (99.7% lines, 99.4% branches) and mutants (29 of 30, 19 of 20)
  passed; DRC clean on the deck's windows, no router violation.

This is not a release run: the layout was made step by step in the C0
runs' build folder, not by one ``make signoff-c0`` from a fresh clone,
and release 1.2 is not tagged. C0's release was deferred while the
abandoned-write mend was open.

Next
----

C0 meets 0.909 ns in run c0-6 and its sign-off passes with ``--release``
on that build folder. What remains for release 1.2 is one ``make
signoff-c0`` from a fresh clone, C0's section of doc/integration.rst, its
column in the README's table and the tag.
