==========
AOB Runs
==========

.. sectnum::

Run Table
=========

Every flow run that decided something is listed in the following table, with
the commit of the RTL it was built from. The flow scripts of place-1 and place-2 were
working copies that were committed later; from place-3 on, each run is built
from committed scripts, named in its record. Timing is setup at the SS corner with 5% OCV
and the clock uncertainties, in ps. Placement runs use ideal clocks. Area is
standard-cell area without macros, in um2.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 10 10 10 10 8 14

   * - Run
     - RTL
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - place-1
     - f7402f7
     - Placement
     - -172.9
     - -36,394
     - not timed
     - not routed
     - not routed
     - 8,170 (58,254 cells)
   * - place-2
     - f596531
     - Placement
     - +11.4
     - 0
     - not timed
     - not routed
     - not routed
     - 8,191 (56,909 cells)

   * - cts-1
     - f596531
     - Clock trees
     - +5.2
     - 0
     - +13.4 SS, +1.8 FF
     - not routed
     - not routed
     - 1,120 spare cells added
   * - groute-1
     - f596531
     - Global route
     - +4.8
     - 0
     - +10.9 SS, +4.1 FF
     - 433
     - not routed
     - 902,140 um of wire
   * - place-3
     - f596531
     - Placement
     - +16.2
     - 0
     - not timed
     - not routed
     - not routed
     - 14,739 with macros (56,956 cells)
   * - cts-2
     - f596531
     - Clock trees
     - +5.8
     - 0
     - +17.4 SS, +3.2 FF
     - not routed
     - not routed
     - 7,001 hold buffers
   * - groute-2
     - f596531
     - Global route
     - +5.3
     - 0
     - +9.4 SS, +3.7 FF
     - 401
     - not routed
     - 866,809 um of wire
   * - cts-3
     - f596531
     - Clock trees
     - +5.8
     - 0
     - +17.4 SS, +5.0 FF
     - not routed
     - not routed
     - 3,557 hold buffers
   * - groute-3
     - f596531
     - Global route
     - +5.3
     - 0
     - +9.5 SS, +3.1 FF
     - 58
     - not routed
     - 867,826 um of wire
   * - cts-4
     - f596531
     - Clock trees
     - +5.1
     - 0
     - +18.7 SS, +5.0 FF
     - not routed
     - not routed
     - 3,518 hold buffers
   * - groute-4
     - f596531
     - Global route
     - +4.1
     - 0
     - +10.9 SS, +2.5 FF
     - 85
     - not routed
     - 867,665 um of wire
   * - droute-1
     - f596531
     - Detailed route
     - -64.1 (extracted)
     - -977.3
     - -8.2 SS, -4.5 FF
     - routed
     - 0
     - 64,566 cells
   * - eco-1
     - f596531
     - Timing ECO
     - +6.3 (extracted)
     - 0
     - +20.4 SS, -0.8 FF
     - routed
     - 0
     - 10,965 (64,605 cells)
   * - signoff-1
     - f596531
     - Whole sign-off of eco-1
     - +6.3
     - 0
     - +20.4 SS, -0.8 FF
     - routed
     - 0 (drc, routing)
     - 10,965, 58.8% utilization
   * - signoff-2
     - f596531
     - Whole sign-off of eco-1, tie nets renamed
     - +6.3
     - 0
     - +20.4 SS, -0.8 FF
     - routed
     - 0 (drc, routing)
     - 10,965, 58.8% utilization
   * - close-6
     - f596531
     - B1 held route on close-5's A0, release sign-off of both
     - +11.8 (B1)
     - 0
     - +19.3 SS, +7.8 FF
     - routed
     - 0 (drc, routing)
     - 11,442 (B1), 71 nets rerouted
   * - close-7
     - f596531
     - Release ``make signoff`` from a clean clone of b332585
     - +16.2 (A0)
     - 0
     - +18.1 SS, +8.6 FF (A0)
     - routed (A0); B1 respin failed
     - 0 (drc, routing, A0)
     - 11,442, 60.5% utilization (A0)
   * - close-8
     - f596531
     - ``make signoff`` of f5d8e3e in a fresh clone (A0), then ``make signoff-respin`` of 9c56ee6 in the same build (B1)
     - +16.2 (A0), +16.2 (B1)
     - 0
     - +18.1 SS, +8.6 FF (A0 and B1)
     - routed; B1 moved no untouched net (``nets_rerouted`` 72)
     - 0 (drc, routing, A0 and B1)
     - 11,442, 60.5% utilization (A0 and B1)
   * - close-9
     - f596531
     - Release ``make signoff SIGNOFF_FLAGS=--release`` of 8dd0978 in a fresh clone, both steppings in one invocation
     - +16.2 (A0), +16.2 (B1)
     - 0
     - +18.1 SS, +8.6 FF (A0 and B1)
     - routed; SIGNOFF PASS for both; B1 moved no untouched net (``nets_rerouted`` 72)
     - 0 (drc, routing, A0 and B1)
     - 11,442, 60.5% utilization (A0 and B1)

   * - rebuild-1
     - f596531
     - Release 1.1's sources rebuilt in a fresh clone: ``make layout`` of f015583, ``make signoff SIGNOFF_FLAGS=--record`` and, after the respin was killed for memory, ``make signoff-respin`` of 8000b30
     - +11.6 (A0), +11.9 (B1)
     - 0
     - +19.3 SS, +7.8 FF (A0 and B1)
     - routed; SIGNOFF PASS for both; A0 is close-5's, not close-9's; respin peak 18.9 GB
     - 0 (drc, routing, A0 and B1)
     - 11,442, 60.5% utilization (A0 and B1)
   * - close-10
     - 6208fde
     - The abandoned-write mend: ``make signoff SIGNOFF_FLAGS=--release`` of db4ca80 in a fresh clone (moved to c46ef8b before sign-off), then ``--record`` and ``--release`` runs of aob-a0 at 09ee214; B1's respin diverged with adbcda9's scripts and ended in two rounds at cdc58ec, then ``--record`` at cdc58ec and ``--release`` at 3bf42df of aob-b1
     - +1.1 (A0), +1.1 (B1)
     - 0
     - +23.5 SS, +8.7 FF (A0); +23.6 SS, +8.7 FF (B1)
     - routed; SIGNOFF PASS with ``--release`` for both; global route 80 overflowed edges; B1 moved no untouched net (``nets_rerouted`` 72)
     - 0 (drc, routing, A0 and B1)
     - 11,479, 60.8% utilization (A0 and B1)
   * - rebuild-2
     - 6208fde
     - ``make signoff SIGNOFF_FLAGS=--release`` of 46ccf28 in a clean clone, on a machine without an X server, stopped at its C0 step; ``make signoff-c0`` of 46ccf28 in a second clean clone
     - +1.1 (A0), +1.1 (B1), +14.3 (C0 at 0.909 ns)
     - 0
     - +23.5 SS, +8.7 FF (A0); +23.6 SS, +8.7 FF (B1); +18.4 SS, +7.5 FF (C0)
     - routed; SIGNOFF PASS with ``--release`` for aob-a0, aob-b1 and aob-c0; A0 and B1 as close-10's; C0's detailed route not c0-6's
     - 0 (drc, routing, A0, B1 and C0)
     - 11,479, 60.8% utilization (A0 and B1); 11,498, 60.8% (C0)
   * - c0-1
     - f596531 with B1's patches
     - C0 at 0.909 ns with A0's tree, M5 straps at half pitch
     - -2.9 (global route)
     - -2.9
     - +31.1 SS, +11.5 FF
     - global route, 296 overflowed edges
     - not routed
     - 16,649 with the macros, 61% utilization
   * - c0-2
     - f596531 with B1's patches
     - As c0-1, with the seven largest clock gates split
     - -5.7 (global route)
     - -8.5
     - +32.3 SS, +11.8 FF
     - global route, 393 overflowed edges; tree 45 ps shorter
     - not routed
     - 16,700 with the macros, 61% utilization
   * - c0-3
     - f596531 with B1's patches
     - As c0-2, with the extra straps on M6
     - -7.9 (global route)
     - -15.3
     - +31.5 SS, +8.6 FF
     - global route, 273 overflowed edges
     - not routed
     - 16,738 with the macros, 61% utilization

   * - c0-4
     - f596531 with B1's patches
     - As c0-3, with wider, sparser keep-outs at the DMA band's ends (reverted)
     - -27.3 (global route)
     - -151.4
     - +16.9 SS, -0.4 FF
     - global route, 546 overflowed edges
     - not routed
     - not read
   * - c0-5
     - 6208fde with B1's patches
     - C0 at 0.909 ns, c0-3's settings, on close-10's A0 floorplan
     - +1.4 (global route)
     - 0
     - +31.3 SS, -3.5 FF
     - global route, 347 overflowed edges
     - not routed
     - not read
   * - c0-6
     - 6208fde with B1's patches
     - As c0-5, the extra M6 straps south and north of the DMA band only
     - -0.2 (global route), +13.6 (sign-off)
     - 0 (sign-off)
     - +17.0 SS, +9.2 FF (sign-off)
     - global route, 303 overflowed edges; routed to no violation; SIGNOFF PASS for aob-c0 with ``--release`` on its build folder (not a fresh clone)
     - 0 (drc, routing)
     - 11,498, 60.8% utilization

Records
=======

Each run that changed the design has a short record.

- Placed timing and the RTL fixes that followed: place_timing.rst
- Spare cells, clock trees and global routing: clock_and_route.rst
- The DMA band ends, hold delay cells and clock slew, to the routed A0: route_a0.rst
- Repair margins, clock leaves, the ECO's reroute and the closing run of A0: closure_a0.rst
- The B1 held route, the release runs close-6 to close-9 and rebuild-1: respin_b1.rst
- The analysis of A0 at C0's period and the C0 runs: c0_analysis.rst
- The abandoned-write mend laid out, A0 and B1, and rebuild-2 of all three steppings: close10.rst

The sign-off command's size, structure, crossings, equiv and gatesim checks
were also run with ``--only`` on the database of place-2 standing in for the
final one. All five passed: 49,837 logic cells of 100,000 planned, the listed
constant outputs and unread inputs, seven crossing items, six equivalence
items and 24 gate-level runs.
