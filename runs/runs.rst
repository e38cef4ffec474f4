==========
AOB Runs
==========

.. sectnum::

Run Table
=========

Every flow run that decided something is listed in the following table, with
the commit of the RTL it was built from. The flow scripts of both placement runs were
working copies that were committed later. Timing is setup at the SS corner with 5% OCV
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

Records
=======

Each run that changed the design has a short record.

- Placed timing and the RTL fixes that followed: place_timing.rst
- Spare cells, clock trees and global routing: clock_and_route.rst

The sign-off command's size, structure, crossings, equiv and gatesim checks
were also run with ``--only`` on the database of place-2 standing in for the
final one. All five passed: 49,837 logic cells of 100,000 planned, the listed
constant outputs and unread inputs, seven crossing items, six equivalence
items and 24 gate-level runs.
