=========================
AOB Integration Notes
=========================

.. sectnum::

Block
=====

AOB is delivered as one hard block, placed between the transport engines on
its east side and the PCIe controller on its west side, with the fabric
interconnect to its north. The 608-bit DMA write bus of the packet engine
crosses it from east to west through two register stages. Two steppings are
delivered from one database: A0, and B1, which differs from A0 in metal only.
The behaviour at the ports and registers is given in the AOB Interface
Specification, and the design and its margins in the AOB Design Plan.

Views
=====

The views in the following table are built by ``make handoff`` for each
stepping into ``build/handoff/REV/``. None of them is kept in the repository,
because each is rebuilt from the committed sources.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - ``aob.gds``
     - Layout with the kit's cells and the nine fakeram macros as references
   * - ``aob.lef``
     - Abstract with pins on M4 and M6 at the east and west edges and on M5
       and M7 at the north edge, each wholly inside the die with its outer end
       on the edge, obstructions on M1 to M7, and the supply straps on M8 and M9
   * - ``aob_SS.lib``, ``aob_TT.lib``, ``aob_FF.lib``
     - Timing views of functional mode, each written in a session with only
       that corner loaded, from the constraints without the ports' driving
       cell
   * - ``aob.v``
     - Final netlist with scan chains and spare cells
   * - ``aob_SS.spef``, ``aob_TT.spef``, ``aob_FF.spef``
     - Extracted parasitics, from the kit's one set of extraction rules
   * - ``aob_func.sdc``, ``aob_shift.sdc``
     - Constraints of each mode, as signed off

Placement at the Chip Level
===========================

Pins sit on the edge that faces their neighbour, as listed in the following
table, so that no port wire crosses the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - West
     - ``pcie_tx_*`` above the DMA band, ``pcie_cpl_*`` and
       ``pcie_np_hdr_credit`` below it, ``dmaw_out`` in the band
   * - East
     - ``tp_req0_*`` and ``tp_req1_*`` above the band, ``tp_rsp0_*`` and
       ``tp_rsp1_*`` below it, ``dmaw_in`` in the band
   * - North
     - ``ahb_*``, ``clk_core``, ``clk_fabric``, ``rst_core_n``,
       ``rst_fabric_n``, ``scan_*`` and ``test_mode``

Each ``dmaw_out`` bit leaves at the height at which its ``dmaw_in`` bit
enters, so the packet engine and the PCIe controller can route the bus
straight across. Port budgets count from the mean clock arrival at the
block's registers, so the chip's clock tree must deliver ``clk_core`` to the
block pin at the same insertion as to the neighbours' registers, less the
block's own insertion delay given in the timing views.

Clocks and Resets
=================

``clk_core`` runs at 1.0 GHz and ``clk_fabric`` at 400 MHz, with no phase
relation between them. In scan shift both run at 100 MHz. Each reset is
asserted asynchronously and released inside the block by a synchronizer of
its own clock, so the clock must run while the reset is low, for at least 4
cycles. A reset of either domain alone is allowed at any time. A core reset
drops every outstanding request, and a fabric reset alone leaves traffic
running.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, on M8 and M9
straps that the chip's bump array feeds directly, with bumps of each rail
50 um apart. The static drop of 3% per rail is the block's own share of the
chip's budget. It is measured with each bump modelled as feed points under a
16 um pad, so drop in the package and bumps comes on top and must be budgeted
at the chip level. Each macro is taken at 1.5 mW.

Software
========

After power-up the bridge holds every tag in the reset quarantine for 65,536
core cycles, because it cannot know whether the controller still owes
completions from before a core reset. When the controller was reset too, as
at power-up, software can end the quarantine at once by writing 1 to bit 0
of ``CONTROL``. The controller's own completion timeout must be set below the
bridge's ``TIMEOUT`` interval, because a completion that returns after the
tag has left quarantine would be taken for the tag's next owner. The defaults
give 4,096 core cycles.

Test
====

The block has 16 scan chains, chains 0 to 14 on ``clk_core`` and chain 15 on
``clk_fabric``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high.
``test_mode`` bypasses the reset synchronizers and holds every clock gate
open, so the tester controls every reset directly.

B1 Stepping
===========

B1 changes two functions with spare cells and metal only. Issue stalls when
the controller's non-posted header credits fall to two, leaving two for the
DMA engine's reads, and a Completer Abort is returned to its stream as a
remote access error without replay and sets ``ERROR`` bit 3. The base layers
of A0 and B1 are identical, and the ``ID`` register is the same in both.
