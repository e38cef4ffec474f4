================
AOB Design Plan
================

.. sectnum::

Design
======

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. The host has
no coherent attach, so network fetch-add, swap and compare-swap requests are
turned into PCIe AtomicOp requests (FetchAdd, Swap and CAS with 64-bit
operands) instead of locked read-modify-writes. Requests from the two
transport pipes are written into a request store, checked against every
request in flight by a one-cycle address match, and chained behind any
same-address predecessor. They are issued to the PCIe controller with a tag
each, and their completions release them or promote the next waiter. A
timeout scanner replays failed attempts up to a programmed limit, and order
queues return the results to each stream in request order.

The block is one flat design in ASAP7 at 1.0 GHz, written in SystemVerilog.
It has about 50,000 cells, nine SRAM macros, a 608-bit pass-through bus, full
scan, clock gating and spare cells for the metal-only B1 respin. The top
module and the sign-off level are both named ``aob``. What is seen at the
ports and registers is specified in the AOB Interface Specification, which
this plan does not repeat.

Units and Pipelines
===================

Units
-----

The block is built from the units in the following table, one module per
file. All units run on ``clk_core`` except ``aob_regs_ahb``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``aob_ingress``
     - Port registers of both pipes, pick of the oldest request every two
       cycles, address hash, check for a free entry, slot and order-queue
       row, reservation of the row
   * - Address match
     - ``aob_match``
     - Entry array, one-cycle match against every valid entry, entry and slot
       allocation, chaining, release and promotion
   * - Request store
     - ``aob_request_store``
     - Address, operand and meta macros with their port schedule
   * - Issue
     - ``aob_issue``
     - Choice among new, promoted and replayed requests, tag allocation,
       credit check, TLP build, ``pcie_tx`` registers
   * - Tag table
     - ``aob_tag_table``
     - Tag macro, tag-state array, free list, quarantine, tag-to-entry
       register array
   * - Completion
     - ``aob_completion``
     - ``pcie_cpl`` registers, tag lookup, status class, result and release
   * - Timeout scanner
     - ``aob_timeout``
     - Scan of the tag table, retry decision, replay queue
   * - Order queues
     - ``aob_order``
     - Four queue banks, per-stream pointers and head registers, result
       store, response choice per pipe, ``tp_rsp`` registers
   * - Registers
     - ``aob_regs_ahb``, ``aob_regs_core``
     - AHB-Lite slave on ``clk_fabric``, register file, counters and error
       status on ``clk_core``
   * - Pass-through
     - ``aob_passthrough``
     - Two register stages of the 608-bit DMA write bus
   * - Wrappers
     - ``aob_sram_*``, ``aob_clock_gate``, ``aob_sync``,
       ``aob_reset_sync``
     - SRAM macros, ICG cells, two-flop synchronizers, reset synchronizers

The request side (ingress and match) and the host side (issue, tag table,
completion and timeout) meet at three interfaces. A new request with no
predecessor passes from match to issue in I3 with its address and operands,
so that it can be issued without a store read. A promotion passes the entry,
slot and opcode, and issue reads the address and operands from the request
store on an odd cycle. A release passes from the host side to match in C2, or
when a request ends by timeout, in the same cycle as the slot's result goes to
the order unit. The host side always accepts a new request or a
promotion, and queues it when it is busy.

Request Pipeline
----------------

A request accepted in I0 is on ``pcie_tx`` in I5 when nothing contends, as
shown in the following table. The two cycles left of the seven-cycle limit
absorb the alignment to the even-cycle store write.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - I0
     - Request beat captured in the port register of its pipe
   * - I1
     - Oldest accepted request picked (even cycles), hash formed, free entry,
       slot and stream row checked, order-queue row reserved
   * - I2
     - Match against every valid entry, entry and slot allocated, the old
       tail's successor link written at the end of the cycle
   * - I3
     - Hit registered, new entry written (a promotion in the same cycle takes
       the write first), request store and order queue written, a request
       with no predecessor passed to issue from the pipeline registers
   * - I4
     - Issue choice, tag allocation, credit check, TLP build
   * - I5
     - ``pcie_tx_valid`` from its register

Completion Pipeline
-------------------

A completion captured in C0 gives a response in C4 when its slot is the head
of its stream, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - C0
     - Completion beat captured in the port register
   * - C1
     - Tag to entry and slot from the register array, live check and tag
       freed, status class registered as one-hot bits, a copy of the entry
       index registered beside the entry array
   * - C2
     - Result store write (even cycles), slot marked done, entry released or
       its successor promoted
   * - C3
     - Response choice per pipe, with the result taken from the C2 register
       when the slot is the head of its stream
   * - C4
     - ``tp_rspN_valid`` from its register

Entries, Slots and Tags
=======================

Three index spaces are used because their lifetimes differ, as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 28 22

   * - Name
     - Count
     - Held from
     - Held until
     - Indexes
   * - Entry
     - ``ENTRIES``, 116 to 128
     - Match in I2
     - Completion in C2, or final error
     - Entry array
   * - Slot
     - 256
     - Match in I2
     - Response accepted
     - Request store, result store
   * - Tag
     - 128
     - Each issue attempt
     - Completion, or end of quarantine
     - Tag macro

An entry holds a valid bit, the 15-bit hash, a tail flag, a successor flag and
index, its state (waiting, ready or issued), its slot and its opcode. A hit is
a valid tail entry with an equal hash, so at most one entry hits and a new
request is chained behind the newest request to its hash. A hash collision
between two addresses only serializes them.

All changes of a tag's state (free, live, quarantined, and a sent flag that
is set when ``pcie_tx`` accepts the TLP) go through one register array in
the tag table. A completion frees its tag in C1, in the same cycle as its
live check. The scanner reads a row on an odd cycle and decides one cycle
later. It drops its decision when the tag has completed or been issued again
since the read, and a completion wins a tie in the same cycle. The timestamp
of a row is written when ``pcie_tx`` accepts its TLP, so a TLP held back by
the controller does not time out, and the scanner skips live tags that are not
yet sent.

A timed-out tag is quarantined for one more timeout interval and then freed,
and a completion on a free or quarantined tag is dropped. When a core reset
ends, every tag is quarantined for 256 ticks (65,536 cycles) by one counter.
The length is the longest programmable timeout rounded up, because the
controller may still owe completions for TLPs sent before the reset under any
setting of ``TIMEOUT``.

Memories
========

Port Schedule
-------------

The macros are single-port, so each has one writer on even cycles and one
reader on odd cycles, and any third user takes its data from registers. The
cycle parity is one flop (``phase``) in the top, reset to 0 (even). The
macros are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 33 16 15 16

   * - Macro
     - Instance
     - Kit cell
     - Even cycle
     - Odd cycle
   * - Address store
     - ``u_request_store.u_address_store.u_ram``
     - fakeram_256x64
     - Ingress write (I3)
     - Issue read
   * - Operand store
     - ``u_request_store.u_operand_store.u_ram``
     - fakeram_256x128
     - Ingress write (I3)
     - Issue read
   * - Meta store
     - ``u_request_store.u_meta_store.u_ram``
     - fakeram7_256x32
     - Ingress write (I3)
     - Response read
   * - Result store
     - ``u_order.u_result_store.u_ram``
     - fakeram_256x64
     - Completion write (C2)
     - Response read
   * - Tag table
     - ``u_tag_table.u_tag_store.u_ram``
     - fakeram7_128x64
     - Issue and accept write
     - Scanner or replay read
   * - Order queue 0 to 3
     - ``u_order.u_queue_bankK.u_ram``
     - fakeram7_256x32
     - Push
     - Head refill read

The address, operand, meta and result stores are indexed by slot, and the tag
table by tag. Bank K of the order queue holds the 16 streams whose
{pipe, stream[4]} equals K, with 16 rows for each. A row is reserved at the
pick in I1 by a per-stream count, raised there and lowered when the response
is accepted, so two picks of one stream two cycles apart both see the count.
When a stream's queue is empty, a push goes straight to its head register.
The successor link lives in the entry array and not in a macro, because a
promotion must not wait for a read.

The meta row holds the fields in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - Stream {pipe, stream}
   * - 21:6
     - Sequence number
   * - 23:22
     - Opcode
   * - 31:24
     - Predecessor slot

Macro Timing
------------

The macros' Liberty is typical only, so they are timed with a 10% derate at
all corners and their figures are estimates. Read data arrives 218 ps after
the clock (240 ps with the derate) and is registered or used through shallow
logic. Inputs need 50 ps of setup and 50 ps of hold. Each macro is reached
through a wrapper (``aob_sram_*``) whose read data is valid in the cycle after
an enabled read. The kit's simulation models OR a write into the old word, and
fakeram7_128x64 ships an empty stub, so the project supplies
simulation models of all four macros.

Ordering, Replay and Errors
===========================

Same-address order holds because a chained request issues only after its
predecessor has ended. Arrival order is the order of acceptance at the two
ports, with pipe 0 first when both accept in one cycle, and the pick in I1
takes the oldest accepted request. When that request waits for an entry, a
slot or an order-queue row, a later request of the other pipe may pass it only
if its hash differs.

The match of a request sees every entry allocated before it, including the
one allocated by the request picked two cycles earlier. An entry that is
released in the cycle in which a later request matches it is treated as
already released by that match, so no request is chained behind an entry that
cannot promote it.

Completion status is classified in C1 into one-hot class bits (Success,
Replay, Error, Unexpected) with Completer Abort on a separate bit. A Replay
completion or a timeout sends the request again with a new tag while its
retry count is below the programmed limit, and otherwise ends it as retry
exhausted. The host side merges the results of completions and of final
timeouts onto one result interface to the order unit and one release
interface to match, at most one of each per cycle. The classes and their
outcomes at the ports are specified in the AOB Interface Specification,
section 6.2.

The credit check is one registered compare whose input cone holds only the
credit count and the in-flight correction. The in-flight count covers each of
the bridge's TLPs from the cycle in which it passes the check until two
cycles after ``pcie_tx`` accepts it, and it includes the decision of the
current cycle, so two TLPs cannot pass on the same credit.

Clocks, Resets and Modes
========================

The clocks, resets and modes are fixed by name, because the sign-off limits
use these names. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Name
     - Kind
     - Value
   * - ``clk_core``
     - Clock
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``clk_fabric``
     - Clock
     - 2.5 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_fabric_n``
     - Reset
     - Active low, asserted asynchronously, released through a reset
       synchronizer in its domain
   * - ``func``
     - Mode
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``shift``
     - Mode
     - ``scan_en`` and ``test_mode`` held at 1, both clocks at 100 MHz

The core clock of 1.0 GHz is the Gen5 x16 raw rate over the controller's
512-bit interface. The fabric clock carries only register accesses.

Each reset synchronizer has two flops that the raw reset clears
asynchronously and the clock releases, followed by two plain flops. Only the
last output is used, as the synchronous reset of the functional registers and
as the force-open of the clock gates. The two plain flops keep the
asynchronous assertion from reaching the synchronous reset inputs at
different times, which could otherwise put a partly reset TLP on ``pcie_tx``.
ASAP7 scan flops have no asynchronous reset, so this is the only place with
one (DFFASRHQNx1), and those flops stay off the scan chains. In ``test_mode``
the raw reset pin drives the plain flops directly.

Each clock gate is forced open while its domain's synchronized reset is
asserted, and the reset lasts at least two clock edges after that, so
registers behind a closed gate are reset too. The test enable of each gate is
``scan_en`` ORed with that reset.

Configuration, counters and error status are held in the ``clk_core`` domain.
The AHB-Lite slave reaches them through one request and acknowledge
handshake, synchronized by two-flop synchronizers in each direction. The
address, write flag and write data are held in registers without reset, so a
fabric reset cannot corrupt a write that is crossing, and after either reset
the slave starts a new request only when the synchronized acknowledge is idle.
The core reset is synchronized into ``clk_fabric`` so that the slave can end
accesses with ERROR while the core is in reset.

Sizes and Margins
=================

Entry Count
-----------

The entry count is the sizing parameter. An entry is held for its three
cycles from I2 to I5, for the host round trip, for three cycles from C0 to the
end of C2, and for one cycle before the allocator can reuse it. At a
1,000-cycle round trip that is 1,007 cycles, and the even-cycle store write
rounds it up to 1,008. The TLP interval is the entry life divided by the
entry count, as the following table shows against the 9.0-cycle limit.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``ENTRIES``
     - Interval (cycles)
     - Note
   * - 112
     - 9.00
     - No margin, and one cycle of ``pcie_tx_ready`` low gives 9.02
   * - 116
     - 8.69
     - Starting value
   * - 128
     - 7.88
     - Upper end of the range, equal to the tag count

A stream holds at most 16 requests, so one stream alone gives at most 16 TLPs
per round trip. The workload therefore spreads its requests over at least 8
streams of each pipe. Peak throughput is one request picked and one TLP
issued every two cycles, both pipes together.

Cell Count
----------

The planned size is about 50,000 cells, including the pass-through flops.
The register groups in the following table are estimated from the structures
above.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Bits
     - Flops
   * - Pass-through, two stages of 608
     - 2 x 608
     - 1,216
   * - Entry array, 116 entries of 37 bits
     - 116 x 37
     - 4,292
   * - Tag-to-entry array and tag states
     - 128 x 18
     - 2,304
   * - Slot done and status bits
     - 256 x 3
     - 768
   * - Per-stream counts, pointers and heads
     - 64 x 21
     - 1,344
   * - Port, pipeline and register-file registers
     -
     - about 3,400
   * - Total
     -
     - about 13,300

As scan flops (SDFHx1, 0.36 um2) these take about 4,800 um2. About 37,000
other cells at an average of 0.07 um2 add about 2,500 um2, which gives the
estimate of about 7,300 um2 of cells used in section 8.1.

The first synthesis counts the cells at ``ENTRIES`` = 116, and ``ENTRIES`` is
then set, from 116 to 128, to come nearest to 50,000 cells. If 116 entries
already exceed 50,000 cells, the planned size is corrected, and neither
function nor entries are cut. The count and the chosen value are recorded in
the following table, which holds the plan's row until the first synthesis has
run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Source
     - ``ENTRIES``
     - Cells
     - Cell area (um2)
   * - Plan estimate
     - 116
     - about 50,000
     - about 7,300

Match Timing
------------

The same-address match must see every entry in one cycle, and its fan-in
spans the whole entry array. The estimates at SS (0.63 V, 100 C) in the
following table show why the match is split over I2 and I3.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - LVT
     - RVT
   * - Whole match in one cycle: clock to output, hash fan-out to every
       comparator, XNOR, 17-input AND, any-hit over the array, fan-out back
       to every entry's state
     - 884 ps
     - about 1,140 ps
   * - The same with 5% OCV and 30 ps uncertainty, before wires
     - 958 ps
     -
   * - I2 part: match and the old tail's successor write
     - about 620 ps
     -

With the hit registered and the new entry written in I3, the I2 path keeps
about 320 ps of the 1,000 ps period for wires across the entry array, after
5% OCV and the 30 ps uncertainty. For the same reason a copy of the C1 entry index is registered
beside the entry array, so release and promotion do not cross the block in
C2. Measured slack comes from the placed-timing run, whose worst match and
release paths are shown in its run record.

Port Budgets
------------

Outputs come straight from flops and inputs reach flops through shallow
logic, because the port budgets leave 0.5 to 0.6 ns of the cycle. The
pass-through has 450 ps from ``dmaw_in`` to its first stage beside the east
pins, a full cycle (970 ps after uncertainty) for about 115 um of buffered M4
and M6 wire to its second stage beside the west pins, and 550 ps from there to
``dmaw_out``.

Floorplan
=========

Core Size
---------

The core is a rectangle whose height is 1.6 times its width, at 52% starting
utilization. Its size is derived in the following table from the estimated
cell area and the nine macros.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Cells with scan flops (estimate, section 7.2)
     - about 7,300 um2
   * - fakeram_256x64, 2 at 16.72 x 42.0 um
     - 1,404 um2
   * - fakeram_256x128, 1 at 16.72 x 84.0 um
     - 1,404 um2
   * - fakeram7_256x32, 5 at 8.36 x 42.0 um
     - 1,756 um2
   * - fakeram7_128x64, 1 at 16.72 x 21.6 um
     - 361 um2
   * - Total at 52% utilization
     - 12,226 / 0.52 = 23,512 um2
   * - Width, sqrt(23,512 / 1.6)
     - 121 um
   * - Height, 1.6 x width
     - 194 um

The first synthesis replaces the cell estimate, and the floorplan derives the
core from the netlist's area. Utilization is measured as cells, taps and
macros over the core area, on the floorplan database after the scan flops are
in.

DMA Band
--------

The 608-bit DMA band runs from east to west and cuts the core into a north and
a south half. Its ``dmaw_in`` pins are on the east edge and its ``dmaw_out``
pins on the west edge at the same heights, in bit order, on M4 and M6 over
about 40 um of each edge. That is 304 pins a layer, one every 0.13 um, or
about every third M4 track (0.048 um pitch) and every second M6 track
(0.064 um pitch). The first stage sits beside the east pins and the second
beside the west pins.

The north half must hold the 84 um operand store with its halos, so it is at
least 90 um tall. The band therefore lies at about 0.30 to 0.50 of the height
(58 to 97 um), and the south half of about 58 um holds the 42 um macros.
Release and promotion signals from the completion unit cross the band once,
on vertical layers.

Macro Placement
---------------

The north half carries the request path from east to west and the south half
the completion path from west to east. Macros are placed flush with the core
edge as the following table shows. Each fakeram has all its pins on its west
edge on M4, and is mirrored where its pins must face east.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Macro
     - Place
     - Pins face
   * - Operand store
     - Against the north edge, west of center
     - West, toward issue
   * - Address store over meta store
     - A stack of two 42 um macros against the north edge, beside the
       operand store
     - West, toward issue
   * - Tag table
     - South-west, beside the completion unit
     - East, toward completion
   * - Result store
     - Against the south edge, south of center
     - Toward the order logic
   * - Order queue banks 0 and 1
     - Against the south edge in the east, as a pair for pipe 0
     - Toward the order logic
   * - Order queue banks 2 and 3
     - Against the south edge in the east, as a pair for pipe 1, at least
       one bump pitch (50 um) from the first pair
     - Toward the order logic

The operand store and the stack stand side by side, about 38 um wide with
their channels and halos (section 8.5). The pins of the inner macro face the back of the outer one
across a channel, and its wires leave over the outer macro on M5 to M7,
because the macros block M1 to M4. Ingress and match sit east of center with
the entry array next to the band, and issue is in the north-west. The
completion unit is in the south-west, and the order logic lies between the
bank pairs under the ``tp_rsp`` pins. The register block sits at the north
edge under the ``ahb_`` pins. Spare-cell clusters are placed next to the three
points that B1 changes (section 10).

Pins
----

Pins are placed by edge as the following table shows, each group near the
unit that registers it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``pcie_tx_*`` above the band (north-west), ``dmaw_out`` in the band,
       ``pcie_cpl_*`` and ``pcie_np_hdr_credit`` below it (south-west)
   * - East
     - ``tp_req0_*`` and ``tp_req1_*`` above the band, ``dmaw_in`` in the
       band, ``tp_rsp0_*`` and ``tp_rsp1_*`` below it over the order banks
   * - North
     - ``ahb_*``, ``clk_core``, ``clk_fabric``, ``rst_core_n``,
       ``rst_fabric_n``, ``scan_*``, ``test_mode``
   * - South
     - None

Halos and Channels
------------------

The fakeram inputs need 50 ps of hold at all corners, which takes about five
hold buffers on each input pin, and all the pins are on one edge. The pin
edge of each macro therefore gets a channel sized for five BUFx2 cells
(0.073 um2 each) per input pin at 70% fill, which is 0.52 um2 per pin. The
following table gives the width that this needs along each macro.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Input pins
     - Height
     - Channel width needed
   * - fakeram_256x128
     - 138
     - 84.0 um
     - 0.86 um
   * - fakeram_256x64
     - 74
     - 42.0 um
     - 0.92 um
   * - fakeram7_256x32
     - 42
     - 42.0 um
     - 0.52 um
   * - fakeram7_128x64
     - 73
     - 21.6 um
     - 1.76 um

Each pin edge gets a 2 um channel, which covers the tag table's 1.76 um, and
the other edges a 1 um halo. The placed database shows where the hold
buffers land.

Power Grid
----------

The grid has M1 and M2 rails, M5 and M6 straps over the logic and the macros,
and an M8 and M9 supply mesh. Macro grids reach the fakeram supply pins on M4.
Signals use M1 to M7, so the mesh stays above them. The grid is fed as the
chip's bump array, with the bumps of each rail 50 um apart. Each bump is
modelled by the feed points on the M9 straps under a 16 um pad. Over the
121 um by 194 um core that is 3 by 4 bumps, 12 for each rail.

Static drop must stay within 3% per rail. The block is flat and is fed
directly by the bump model, so it takes the whole limit. The budget is
derived in the following table at the typical corner (0.70 V), where the drop
is judged.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Limit, 3% of 0.70 V
     - 21 mV
   * - Macros, 9 at 1.5 mW
     - 13.5 mW, 19.3 mA
   * - Macro current per bump, spread over 12 bumps
     - 1.6 mA
   * - Largest macro load in one 50 um bump cell, one bank pair
     - 3.0 mW, 4.3 mA
   * - Resistance from a bump to those macro pins that uses the whole limit
     - 21 mV / 4.3 mA = 4.9 ohm

Four banks in one bump cell would carry 6 mW (2.4 W/mm2 from macros alone),
so the banks are split into two pairs one bump pitch apart, and no 50 um
bump cell carries more than 3 mW of macros. The logic current comes
from the workload's power run. The drop is estimated on the floorplan
database before placement and is judged by the sign-off drop check on the
routed database.

Spare Cells
-----------

Spare cells are about 2% of the instances, about 1,000 cells. They stand in
clusters of NAND2, NOR2, INV, AOI22, MUX2, XOR2 and scan flops, placed on a
grid whose pitch is at most 30 um in each direction. The farthest point from a
cluster is then the center of a grid cell, at most 30 um x sqrt(2) / 2 =
21.2 um away, which leaves 3.8 um of the 25 um limit for the size of a cluster
and the placement of its cells. On the 121 um by 194 um core the grid is 5 by
7 clusters (24.2 um by 27.7 um, 18.4 um to the farthest point), so each of the
35 clusters holds about 28 cells, four of each kind.

Clusters may stand in the band. A cluster that falls on a macro moves to the
macro's edge, which can break the grid bound, so the distance of each kind is
checked by script on the placed and routed databases. Spare inputs are tied
off, and the spare flops sit on the leaves of both clock trees and on the
scan chains.

Clocking
========

Clock Trees
-----------

Both clocks enter on the north edge. The ``clk_core`` tree drives about
13,000 flops, the clock gates and the nine macros. The macros' clock pins are
taken off the net before clock tree synthesis and joined to the register tree
afterwards, so each macro is clocked like the registers around it. A separate
macro tree, as the tree builder would make it, clocks the macros early against
their registers and multiplies the hold buffers at their pins. Clock wires are
estimated with M5 resistance during tree synthesis. The ``clk_fabric`` tree is
small and serves the AHB-Lite slave, its synchronizers and scan chain 15.
Insertion delay and skew are measured by the project's script on the routed
database, and the skew at port registers is judged by sign-off.

Clock Gates
-----------

Wide registers that load only on an enable, such as the port registers, are
gated through ``aob_clock_gate``, which instantiates ICGx1_ASAP7_75t_R. Each gate's test
enable is ``scan_en`` ORed with its domain's synchronized reset, so that scan
shift and reset reach the registers behind it.

Clock Crossing
--------------

The two clocks meet only in the register block's handshake and in the
synchronized core reset. All paths between them are bounded with a maximum
delay of 1.0 ns that ignores clock latency, and their hold checks are removed.
The bound keeps the payload ahead of the request or acknowledge, which takes
two edges of the receiving clock to pass its synchronizer. No clock groups and
no blanket false paths are used.

Scan
----

There are 16 scan chains. Chain 15 holds the ``clk_fabric`` flops and chains
0 to 14 the ``clk_core`` flops, so no chain mixes clocks and no lockup latch
is needed. With about 13,000 core flops the core chains are about 870 flops
long, about 8.7 us of shift at 100 MHz. Flops are swapped for scan flops on
the floorplan database and stitched by location after placement. The
asynchronous reset flops stay off the chains, and no chain ends on the first
stage of a synchronizer.

B1 Respin
=========

B1 is a metal-only respin of the routed A0 database with two changes. Each
uses at most 30 gates, built only from spare cells, and no instance is added,
removed, moved or resized. Both changes are planned into A0 so that they stay
this small, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - A0 structure
     - B1 edit
   * - Issue stalls when the non-posted header credits fall to two, which
       leaves two for the DMA engine's reads
     - The credit check is one registered compare whose input cone holds only
       the credit count and the in-flight correction.
     - The compare against 0 is rebuilt as a compare against 2 from spare
       gates beside the register. The in-flight correction is unchanged.
   * - A Completer Abort is returned as a remote access error without replay,
       and sets a sticky status bit
     - The completion class is registered as one-hot bits in C1 with CA on
       a separate bit. ERROR has a reserved bit 3 whose read path reads 0.
     - CA is moved from the replay term to the error term, and a spare flop
       holds ERROR bit 3 with its set and clear gates and its read path.

A spare cluster is placed beside each of the three points that B1 changes
(the credit compare, the C1 class bits and the ERROR register). The B1 RTL is
the A0 source with the define ``AOB_B1``, which is the only define in the
RTL. The frozen A0 RTL and scripts stay as they are so that make rebuilds the
A0 database, and the B1 edit is a script on that database. B1 is proved
equivalent to its RTL, meets the targets of A0, and its base layers are
compared with A0 by an XOR of the two GDS files, which must be empty.

Verification
============

Testbench Runs
--------------

The self-checking testbench drives the ports of ``aob`` only, and checks
every response against a reference model of the host memory, the ordering
rules and the registers. Each run checks same-address order at the host,
per-stream response order, the credit rule, that no port accepts a transfer
while the logic behind it is in reset, and the pass-through latency. The last
line of a passing run is ``BENCH PASS``. The bench is built once for A0 and
once with ``AOB_B1``, and its runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Coverage
   * - ``+test=workload``
     - Sustained traffic on both pipes over at least 8 streams each, with a
       1,000-cycle host round trip. Prints ``host_interval_cycles`` and gives
       the activity for the power and drop checks.
   * - ``+test=peak``
     - The same with a 20-cycle round trip. Prints ``peak_interval_cycles``.
   * - ``+test=latency``
     - Requests and completions without contention. Prints
       ``ingress_latency_cycles`` and ``response_latency_cycles``.
   * - ``+test=chains``
     - Same-address chains across both pipes with completions out of order,
       a request waiting for stream room with a same-address request on the
       other pipe one cycle later, and requests on both pipes at one edge
   * - ``+test=status``
     - Every completion status with and without EP, replay to retry
       exhaustion in the middle of a chain, and Completer Abort in each
       stepping
   * - ``+test=timeout``
     - Timeouts and late completions on quarantined and free tags,
       completions from two cycles before to two cycles after a timeout, and
       a TLP held on ``pcie_tx`` past its timeout
   * - ``+test=credits``
     - Credits at the stall threshold (1 in A0, 3 in B1) with
       ``pcie_tx_ready`` held low for several cycles
   * - ``+test=full``
     - One stream from 14 outstanding to full with responses held, then all
       entries, all slots and all tags in use
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic with completions still owed and
       ``TIMEOUT`` at 255, a request in the first cycle after the reset, a
       refill of all entries, and an AHB access during the reset
   * - ``+test=fabric_reset``
     - Fabric reset alone in mid-traffic with an AHB write in flight, and an
       AHB access in the first cycle after the reset
   * - ``+test=registers``
     - Register map, reset values, writes to RO registers, RW1C, ERROR
       responses, counters
   * - ``+test=random``
     - Random mix of the above on a seed (``+seed=N``)

The figures are held by the sign-off goals, with the limits of the AOB
Interface Specification, section 4.2. The core-reset run must cover the
65,536-cycle quarantine within the bench's time budget.

Other Checks
------------

The checks beyond the testbench runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Run by
   * - Gate-level simulation, coverage, mutants, equivalence, clock-domain
       crossings, timing in both modes at SS, TT and FF, layout, drop, DRC
       and LVS
     - The ``signoff`` command
   * - Scan shift through every chain
     - The project's scan simulation
   * - No control output unknown after reset, in a four-state simulation
     - The project's Icarus simulation
   * - Utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers
     - The project's floorplan check in CI
   * - SLVT share at most 32% of cells, spare-cell distance, clock skew and
       insertion delay
     - The project's scripts on the placed and routed databases
   * - Protocol ordering, ownership and deadlock
     - The protocol models (section 12)

Continuous integration runs the design and bench checks with mutants, the
flow through global placement, and the early sign-off check on each landing.
A full build from a clean checkout to GDS, B1 included, runs outside it.

Protocol Models
===============

The ordering and replay rules are the main function of the block, so they are
model-checked in Murphi at the smallest size at which requests collide: two
pipes, two addresses, three entries, three tags, two streams of two rows,
a retry limit of 1 and a timeout of a few steps. The message model covers
the messages (requests from each pipe, TLPs, completions of each status,
timeouts, late completions on quarantined or free tags, and a reset of each
domain alone), and a message that a state does not expect is an error. The
pipeline model steps the pipelines cycle by cycle with the entry array, the
tag-state array and the order queues, and with only the stalls and bypasses
of sections 2 to 5.

Both models check the properties in the following table. They are run by
``make model``, outside continuous integration, which prints their state
counts. A counterexample becomes a directed test case that the testbench
replays.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A tag or entry has one owner, and a completion is applied to the
       request that owns its tag.
   * - Data
     - Each response carries the value that the host returned for that
       request's accepted TLP, or its error class.
   * - Order
     - Same-address requests reach the host in arrival order, and each stream
       gets its responses in request order.
   * - Deadlock
     - Every accepted request is answered, given a host that completes its
       TLPs.

The models leave out the data widths and full sizes, the credit check, the
AHB-Lite slave, the pass-through, scan and clock gating.

Sign-Off
========

The sign-off configuration ``signoff/aob.toml`` includes the locked limits
``signoff/aob.limits.toml`` and has a variable ``rev`` set to ``a0`` or
``b1``. The modes are ``func`` and ``shift``, and the corners are the kit's
SS, TT and FF. B1 is judged with ``rev`` set to ``b1`` under the same limits,
and its configuration adds a table of what must stay frozen from A0. The figures that the limits leave out
(utilization, SLVT share, spare-cell distance, clock skew and insertion delay)
are measured by the project's scripts.
