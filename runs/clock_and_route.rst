==========================================
Spare Cells, Clock Trees and Global Route
==========================================

.. sectnum::

Run
===

Runs cts-1 and groute-1 continued place-2 (RTL f596531) in a build of their
own. The spare stage added 1,120 spare cells in 40 clusters (1.9% of 58,069
cells): 35 on a 30 um grid, one beside each of the three B1 points (the credit
compare in ``u_issue``, the completion class in ``u_completion`` and the
ERROR bit 3 path in ``u_regs_core``), and two more at the south-west corner.
The clock stage built both trees with the SRAM clock pins hung on the register
tree after the macro tree was removed, then repaired setup and hold at SS and
FF. The global route stage routed on M2 to M7 and repaired again.

Clock Trees
===========

The trees were measured by ``checks/clock_tree.py`` on the clock-tree database
with estimated wires. Insertion and skew at the register clock pins are given
in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 10 15 15 15 15 10

   * - Clock
     - Corner
     - Sinks
     - Min
     - Max
     - Mean
     - Skew
   * - ``clk_core``
     - SS
     - 14,600 flops
     - 418.8
     - 508.8
     - 453.6
     - 90.0
   * - ``clk_core``
     - SS
     - 9 macros
     - 458.5
     - 516.6
     - 482.7
     - 58.1
   * - ``clk_fabric``
     - SS
     - 69 flops
     - 165.0
     - 180.4
     - 172.4
     - 15.4
   * - ``clk_core``
     - FF
     - 14,600 flops
     - 256.7
     - 328.7
     - 287.4
     - 72.0

Timing
======

Setup and hold of the flow's own timing, with both corners loaded, are given
in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Clock trees, before repair
     - -32.9
     - -63.5
     - +282.4
     - -64.7
   * - Clock trees, after repair (cts-1)
     - +5.2
     - +13.4
     - +262.9
     - +1.8
   * - Global route, before repair
     - -88.4
     - -20.4
     - +253.2
     - -35.1
   * - Global route, after repair (groute-1)
     - +4.8
     - +10.9
     - +248.4
     - +4.1

Congestion
==========

Global routing ended with 433 overflowed edges, at most 3 on one edge and
layer. The router's report names the DMA band's wires
(``u_passthrough.east_stage`` and ``dmaw_in``) and the tag table's row clocks
in nearly every overflowed edge, at both ends of the band (x near 10 um and
near 126 um, y from 64 to 83 um). The plan puts the band's wires on M4 and M6,
but the flow does not steer them there yet, and the floorplan packs all 608
registers of each stage into rows hard against the core edge, so the band's
wires and the registers' own pins crowd the same few gcells where the band
meets the pins. Spreading each stage's registers over a wider strip and
steering the band to M4 and M6 are the fixes for the next run. Padding the
registers in the global-route stage alone cost 9% more wire and was not kept.

The clock stage also restitches each scan chain so that flops on one clock
leaf stay together, keeping every chain's flops and clock. That cut the hold
violations at the clock stage from 8,579 to 3,746 endpoints, where repair had
stopped at its buffer cap (RSZ-0060) after 13,155 buffers. Repair then used
7,816 hold buffers, and utilization rose to 59%. The tree builder treats the
584 clock gates as a tree of their own and balances it with about 100 delay
buffers, which is where most of the 90 ps of skew comes from.

Not Checked
===========

These figures rest on estimated wires and the typical-only SRAM views, so
they are estimates. The floorplan leaves every signal pin straddling the die
edge by 0.12 um, which stopped the first detailed route (DRT-0255) and would
fail the routing check's inside rule, so the detailed-route stage moves the
pins inside and onto tracks until the floorplan places them so. The clock
slew limit of 60 ps at TT was not measured. Detailed routing, extraction and the sign-off timing at
each corner have not run on this database.

A second detailed route, with the pins moved, was still in its first pass
when this record was written: 12,674 violations at 50% of the first
iteration, after 8 minutes on 8 threads and 21 GB. It has no result here.
