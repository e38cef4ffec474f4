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
     - Port registers of both pipes, pick of the oldest request on even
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
     - Queue of promoted and waiting requests, choice among new, queued and
       replayed requests on even cycles, credit check, TLP build, ``pcie_tx``
       registers
   * - Tag table
     - ``aob_tag_table``
     - Tag macro, tag-state array, free list, tick counter, reset
       quarantine, tag-to-entry register array
   * - Completion
     - ``aob_completion``
     - ``pcie_cpl`` registers, tag lookup, status class, result and release,
       merge of final timeout results
   * - Timeout scanner
     - ``aob_timeout``
     - Scan of the tag table, timeout and retry decision, replay queue of
       four, final timeout result register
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
slot and opcode two cycles after the release that causes it, and issue reads
the address and operands from the request store on an odd cycle. A release
passes from the host side to match in C2, in the same cycle as the slot's
result goes to the order unit, and a final timeout result uses the same C2
slot. The host side always accepts a new request or a promotion, and queues
it when it is busy.

Request Pipeline
----------------

A request transferred in I0 is on ``pcie_tx`` in I4 when nothing contends, as
shown in the following table. The pick is made on even cycles only, so a
request whose I1 would fall on an odd cycle waits one cycle, and the latency
by the definition of the AOB Interface Specification, section 4.2, is 4 or 5
cycles. The latency run measures the longest as 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - I0
     - Request beat transferred and captured in the port register of its pipe
   * - I1
     - Oldest held request picked (even cycles), hash formed, free entry and
       slot flags and the stream's room checked
   * - I2
     - Match against every valid tail entry, entry and slot allocated, the
       new entry and the old tail's successor link written at the end of the
       cycle, hit registered, order-queue row reserved from the pick
       registers
   * - I3
     - Request store write and order-queue push (even cycles). A request with
       no predecessor is passed to issue, which decides in the same cycle,
       allocates its tag and loads the TLP register.
   * - I4
     - ``pcie_tx_valid`` from its register

The new entry does not depend on the hit, because an entry holds no issue
state. A chained entry is simply never passed to issue until its predecessor
promotes it, so only the successor link and the new-or-chained flag wait for
the match result.

Completion Pipeline
-------------------

A completion transferred in C0 gives a response valid in C5 when its slot is
the head of its stream, as shown in the following table. ``pcie_cpl_ready`` is
high on even cycles only, so C0 and C2 are even. The latency run measures the
longest response latency as 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - C0
     - Completion beat transferred and captured in the port register
   * - C1
     - Tag to entry and slot from the register array, live check and tag
       state change, status class registered as one-hot bits
   * - C2
     - Result store write and slot marked done, entry released or its
       successor marked for promotion, tag freed for a Success or Error
       completion, response choice per pipe
   * - C3
     - Meta store and result store read for the chosen slot (odd cycles)
   * - C4
     - Response beat built and loaded into the output register of its pipe
   * - C5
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
     - Each issue decision
     - Completion, replay decision, or end of quarantine
     - Tag macro

An entry holds a valid bit, the 15-bit hash, its slot, its opcode (3 mapped
to CAS), a successor flag and the successor's entry index. An entry without a
successor is the tail of its chain. A hit is a valid tail entry with an equal
hash, so at most one entry hits and a new request is chained behind the
newest request to its hash. A hash collision between two addresses only
serializes them.

Every tag is free, live, held or quarantined, and a separate sent flag is set
when the TLP's row is written after ``pcie_tx`` accepts it. All changes go
through one register array in the tag table. A completion moves its live tag
to held in C1, in the same cycle as its live check. A Success or Error
completion frees the tag in C2. A Replay completion leaves it held, so the
retry count in its row stays valid, until the scanner reads the row and
queues the replay or the final result. The free tag is chosen one cycle
ahead, so a tag freed in C1 or C2 is never given out in the same cycle.

The scanner reads one row on every odd cycle, so it visits each tag once per
tick of 256 cycles. The state flags are sampled when the row arrives, the row
is judged in the next cycle, and the decision is applied on the following even
cycle. A decision is dropped when the tag has left the state in which it was
read, so a completion wins over a timeout of the same tag. The timestamp of a
row is written just after ``pcie_tx`` accepts its TLP, so a TLP held back by
the controller does not time out, and the scanner skips live tags that are not
yet sent. A TLP times out when more than ``TIMEOUT`` ticks have passed since
its timestamp.

A timed-out tag is quarantined and then freed when more than
2 x ``TIMEOUT`` + 2 ticks have passed since its timestamp. The two extra ticks
cover the scan's own lateness in the timeout decision. A completion on a tag
that is free, held or quarantined is dropped as unexpected. When a core reset
ends, every tag is quarantined for 256 ticks (65,536 cycles) by one counter.
The length is the longest programmable timeout rounded up, because the
controller may still owe completions for TLPs sent before the reset under any
setting of ``TIMEOUT``. A write to ``CONTROL`` ends this quarantine at once.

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
     - Row write after acceptance
     - Scanner read
   * - Order queue 0 to 3
     - ``u_order.u_queue_bankK.u_ram``
     - fakeram7_256x32
     - Push
     - Head refill read

The address, operand, meta and result stores are indexed by slot, and the tag
table by tag. Bank K of the order queue holds the 16 streams whose
{pipe, stream[4]} equals K, with 16 rows for each. A row is reserved by a
per-stream count, raised from the pick registers in I2 and lowered in the
cycle after the response is accepted. The next pick comes two cycles after the last one, so it
already sees the raised count, and reserving from registers keeps the room
multiplexer off the count update path. When a stream's queue is empty, a push
goes straight to its head register, unless a refill of that stream is still
in flight, when it goes to the bank to keep the stream in order. A refill is
picked on an even cycle, reads its bank on the odd cycle, and lands in the
head register on the following odd cycle. Each pipe chooses its next
response among the heads of its 32 streams in round-robin order, heads
already marked done first, so a stream with a ready head waits for at most
one response of each other stream of its pipe, besides the two already on
their way to the port. Tag rows are written one cycle
after the tag is allocated. The successor link lives in the entry
array and not in a macro, because a promotion must not wait for a read. The
result of a response is read from the result store in C3, after its C2 write,
so the result store has no bypass.

The meta row holds the fields in the following table. The predecessor field
holds the request's own slot when it has no predecessor, and the opcode is
kept as requested, so a reserved opcode 3 is sent as CAS but returned as 3.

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

The tag row holds the slot [7:0], entry [14:8], retry count [18:15], opcode
[20:19] and the 16-bit tick of acceptance [36:21]. Bits 63:37 are written as
zero.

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
takes the oldest held request. When that request waits for an order-queue
row, a later request of the other pipe may pass it only if its hash differs.
When it waits for an entry or a slot, nothing passes it.

The match of a request sees every entry allocated before it, including the
one allocated by the request picked two cycles earlier. Releases come only on
even cycles and matches only on odd ones, so a release never meets a match in
one cycle. The case that does occur is a release in the I3 cycle of its
successor. The successor link was written at the end of I2, so the release
reads it and promotes the successor. The match still ignores an entry that is
being released, so no request can be chained behind an entry that will not
promote it.

Completion status is classified in C1 into one-hot bits (Success, Poisoned,
Abort, Error, Unexpected, and Exhausted for a final timeout result). In A0 an
Abort is replayed and raises ``ERROR`` bit 2. In B1 it is answered as a
remote access error and raises bit 3. A Replay completion does not go to the
replay queue directly. Its tag stays held until the scanner reads its row,
which takes up to 256 cycles, and the scanner then queues the replay or the
final result. A replay that waits behind this scan is up to about 260 cycles
later than it would be from C2, and this costs only error handling. A
timeout or Replay completion with no retry left gives a final result that
waits in one register until an odd cycle without a C1 lookup, and ``pcie_cpl_ready`` is held low while it
waits, so it reaches C2 without a second result port. The scanner passes over
a tag whose result finds the replay queue (four requests) or that register
full, and judges it again on its next visit. The classes and their outcomes at
the ports are specified in the AOB Interface Specification, section 6.2.

The credit check is one registered compare whose input cone holds only the
registered credit count and the in-flight correction. The in-flight count
covers each of the bridge's TLPs from the cycle in which it passes the check
until two cycles after ``pcie_tx`` accepts it. A decision in the cycle of the
compare is counted by raising the threshold by one, so two TLPs cannot pass on
the same credit. Issue decisions are made on even cycles only.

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

Each reset synchronizer has two flops that the raw reset sets
asynchronously and the clock releases, followed by two plain flops. Only the
last output is used, as the synchronous reset of the functional registers and
as the force-open of the clock gates. The synchronized reset is asserted after
edge 2 following the fall of the raw reset and released after edge 4
following its rise, so the registers take their reset values from edge 3 and
hold them through edge 4. The two plain flops keep the asynchronous assertion
from reaching the synchronous reset inputs at different times, which could
otherwise put a partly reset TLP on ``pcie_tx``. ASAP7 scan flops have no
asynchronous reset, so this is the only place with one (DFFASRHQNx1), and
those flops stay off the scan chains. In ``test_mode`` the raw reset pin
drives the first plain flop directly, and the registers are reset from the
second.

Each clock gate is forced open while its domain's synchronized reset is
asserted, and the reset lasts at least two clock edges after that, so
registers behind a closed gate are reset too. The test enable of each gate is
``scan_en`` ORed with that reset.

Configuration, counters and error status are held in the ``clk_core`` domain.
The AHB-Lite slave reaches them through one four-phase request and acknowledge
handshake, with a two-flop synchronizer in each direction. The address, write
flag and write data are held in registers without reset and change only while
the request is low, so a fabric reset cannot corrupt a write that is
crossing. From the fall of ``rst_fabric_n`` the slave takes no address phase
and raises no request, because it reads the asynchronously set second stage of
the ``clk_fabric`` reset synchronizer, so a write abandoned in its data phase
never passes data driven after the fall. Three further rules close the cases that the register model found
(section 12.5):

* The slave has its own reset synchronizer of ``rst_core_n`` on
  ``clk_fabric``, set asynchronously, so it sees every core reset. An access
  that finds the core in reset ends with ERROR without raising the request,
  and an access waiting for its acknowledge drops the request and ends with
  ERROR.
* The core-side request synchronizer has no reset, and the register file
  answers a request only after it has seen the request low once since its own
  reset (the armed flag). A request left over from before a core reset is
  therefore never applied after it.
* The acknowledge synchronizer is reset with the slave, so after a fabric
  reset the slave waits for three ``clk_fabric`` cycles with no acknowledge
  before it raises a new request. A late acknowledge of an abandoned access
  cannot end the next one.

These rules hold only when the core reset lasts long enough for a request
raised just before the slave saw the reset to reach the core while it is
still in reset. The AOB Interface Specification therefore asks for a core
reset of at least 4 ``clk_core`` cycles (sections 11.3 and 12.5).

Sizes and Margins
=================

Entry Count
-----------

The entry count is the sizing parameter. An entry is allocated at the end of
I2 and is held for I3 and I4 before its TLP can be accepted, for the host
round trip, for three cycles from C0 to the end of C2, and for one cycle while
the free-entry encoder catches up. At a 1,000-cycle round trip that is 1,006
cycles, and the odd-cycle allocation keeps it there. The TLP interval is the
entry life divided by the entry count, as the following table shows against
the 9.0-cycle limit.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``ENTRIES``
     - Interval (cycles)
     - Note
   * - 112
     - 8.98
     - A margin of 0.02 cycles, which three cycles of ``pcie_tx_ready`` low
       per entry life use up
   * - 116
     - 8.67
     - Value in the RTL
   * - 128
     - 7.86
     - Upper end of the range, equal to the tag count

The workload run measures 8.62 cycles. Its 4,000-cycle window holds four
whole rounds of 116 TLPs, because the entries refill in bursts, so it reads
slightly below the steady-state 8.67.

A stream holds at most 16 requests, so one stream alone gives at most 16 TLPs
per round trip. The workload therefore spreads its requests over at least 8
streams of each pipe. Peak throughput is one request picked and one TLP
issued every two cycles, both pipes together, and the peak run measures 2.00
cycles per TLP.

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
   * - First synthesis (``make synth``)
     - 116
     - 52,966
     - 8,078

The first synthesis already exceeds 50,000 cells at 116 entries, so
``ENTRIES`` stays at 116 and the planned size is corrected to about 53,000
cells.

Match Timing
------------

The same-address match must see every entry in one cycle, and its fan-in
spans the whole entry array. The estimates at SS (0.63 V, 100 C) in the
following table show why the match result is registered between I2 and I3.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - LVT
     - RVT
   * - Whole match in one cycle, from clock to output through the hash
       fan-out to every comparator, XNOR, 17-input AND, any-hit over the
       array and fan-out back to every entry's state
     - 884 ps
     - about 1,140 ps
   * - The same with 5% OCV and 30 ps uncertainty, before wires
     - 958 ps
     -
   * - I2 part, the match and the old tail's successor write
     - about 620 ps
     -

With the hit registered for I3 and the new entry written at the end of I2
without depending on it, the I2 path keeps about 320 ps of the 1,000 ps period
for wires across the entry array, after 5% OCV and the 30 ps uncertainty. For
the same reason the C1 entry index is registered before it reaches the array,
and the successor's slot and opcode are read one cycle after the successor
index, so release and promotion each read the array once in a cycle. This is
why a promotion follows its release by two cycles. The slack is measured by
the placement run (``make place``), whose report lists the worst paths into
and out of the match unit.

Port Budgets
------------

Outputs come straight from flops and inputs reach flops through shallow
logic, because the port budgets leave 0.5 to 0.6 ns of the cycle. The
pass-through has 450 ps from ``dmaw_in`` to its first stage beside the east
pins, a full cycle (970 ps after uncertainty) for about 115 um of buffered
wire to its second stage beside the west pins, and 550 ps from there to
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
in. With the synthesized netlist of RTL f596531 (9,248 um2 of cells with scan
flops, 154 um2 of taps and 4,926 um2 of macros) the floorplan run gives a
core of 130.57 by 208.98 um at 52.5%, which moves the DMA band to 63.7 to
105.6 um.

DMA Band
--------

The 608-bit DMA band runs from east to west and cuts the core into a north and
a south half. Its ``dmaw_in`` pins are on the east edge and its ``dmaw_out``
pins on the west edge at the same heights, in bit order, on M4 and M6 over
about 40 um of each edge. That is 304 pins a layer, one every 0.13 um, or
about every third M4 track (0.048 um pitch) and every second M6 track
(0.064 um pitch). The first stage sits beside the east pins and the second
beside the west pins.

Each ``dmaw_in`` bit needs about 45 ps of hold delay at FF, because its
register is clocked about 30 ps after the mean arrival that the input budget
counts from. Hold repair therefore uses the kit's delay cells (HB1xp67 to
HB4xp67), one cell where four BUFx2 were needed, and the 16 um at each end of
the band is kept at 40% density for other logic, so that the band's
registers, their port and hold cells and its wires have the room there
(AOB Runs, Routing the Full-Size A0, section The Ends of the DMA Band).

The band's wires are not steered to M4 and M6. The router takes one layer
range for all signals and none for a single net, and the band does not call
for it: global route of groute-6 left 46 overflowed edges at the west end
of the band and 8 at the east end, each one track deep, and detailed routing
clears such edges (droute-1 ended with no violation).

All signal pins lie wholly inside the die, with their outer end on the die
edge and their centre line on a track of their layer.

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
their channels and halos (section 8.5). The pins of the inner macro face the
back of the outer one across a channel, and its wires leave over the outer
macro on M5 to M7, because the macros block M1 to M4. Ingress and match sit
east of center with the entry array next to the band, and issue is in the
north-west. The completion unit is in the south-west, and the order logic
lies between the bank pairs under the ``tp_rsp`` pins. The register block sits at the north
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

Spare cells are about 2% of the routed instances. They stand in clusters
placed on a grid whose pitch is at most 30 um in each direction. Each grid
cluster stands at the center of its grid cell. No core point is then farther
from a cluster than half the cell's diagonal, at most 30 um x sqrt(2) / 2 =
21.2 um, which leaves 3.8 um of the 25 um limit for the size of a cluster
and the placement of its cells. On the 130.57 um by 208.98 um core the grid
holds 35 clusters, and three more stand beside the points that B1 changes.
Bit 3 of ERROR has no register in A0, and its cluster stands beside the
register of bit 2. A core point that is left more than 22 um from every
cluster gets a cluster of its own at the nearest free place, and two such
clusters cover a core corner that a macro left out of reach of the grid.

Each cluster holds five cells of each kind in the following table, 35 cells
in all, laid out in five rows with the kinds side by side and the flop in
the middle of its row. Every kind is an LVT cell, as the flops are, which
keeps the gates of the respin fast.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Kind
     - Name part
     - Kit cell
   * - NAND2
     - ``nand``
     - NAND2x1_ASAP7_75t_L
   * - NOR2
     - ``nor``
     - NOR2x1_ASAP7_75t_L
   * - AOI22
     - ``aoi``
     - AOI22x1_ASAP7_75t_L
   * - Scan flop
     - ``flop``
     - SDFHx1_ASAP7_75t_L
   * - Mux (AO22)
     - ``mux``
     - AO22x1_ASAP7_75t_L
   * - XOR2
     - ``xor``
     - XOR2x1_ASAP7_75t_L
   * - INV
     - ``inv``
     - INVx1_ASAP7_75t_L

The kit has no two-input mux cell, and the mux spare is therefore an AO22.
With the select on one input of its first AND, the select inverted by an
INV spare on one input of its second AND, and a data input on each remaining
pin, it serves as a two-input mux. With its inputs paired it also serves as
a two-input AND or OR.

Each spare is named ``spare_<cluster>_<kind><copy>``, with the copy numbered
0 to 4. The mux kind keeps its name although the cell is an AO22
(``spare_1_1_mux2`` is the third AO22 of grid cluster ``1_1``). A grid
cluster is named by its column and row (``1_1``), a cluster beside a B1
point by that point (``credit``, ``class`` and ``error``), and a corner
cluster by ``extra`` and a number. One tie cell in each cluster
(TIELOx1_ASAP7_75t_L, ``tielo_spare_<cluster>``) holds every spare input
low, the data input of each spare flop included.

The share is counted against the routed instances, taps aside, because the
clock trees and hold cells are added after the spares. Four cells of each
kind (1,120 cells) were 1.9% of the 58,116 cells at the spare stage but only
1.7% of the 64,605 routed instances of eco-1, so each cluster holds five of
each kind, and the 40 clusters hold 1,400.

Clusters may stand in the band. A cluster that falls on a macro or its halo
moves out across the nearest edge until the whole cluster is clear. This can
break the grid bound, so the distance of each kind is checked by script on
the placed and routed databases. The flops of the cluster nearest the
``clk_fabric`` registers are clocked by ``clk_fabric`` and every other spare
flop by ``clk_core``. Each spare flop is linked into the scan chain right
after the nearest scan flop of its clock whose clock is not gated, and
takes that flop's clock net and scan enable. Every spare except the flops
is marked dont_touch, and the flops stay free because the clock tree
builder stops at a dont_touch flop.

Clocking
========

Clock Trees
-----------

Both clocks enter on the north edge. The ``clk_core`` tree drives about
13,000 flops, the clock gates and the nine macros. The macros' clock pins are
taken off the net before clock tree synthesis and joined to the register tree
afterwards, each through a BUFx8 of its own beside its clock pin that is fed
from the input of a neighbouring register's leaf buffer, so each macro is
clocked like the registers around it and its pin sees a short wire. A separate
macro tree, as the tree builder would make it, clocks the macros early against
their registers and multiplies the hold buffers at their pins. Clock wires are
estimated with M5 resistance during tree synthesis, and each leaf drives at
most 16 sinks within 20 um, which is chosen for the clock-slew limit of 60 ps
at TT (AOB Runs, Routing the Full-Size A0, section Clock Slew). The ``clk_fabric`` tree is
small and serves the AHB-Lite slave, its synchronizers and scan chain 15.
Insertion delay and skew are measured by the project's script on the routed
database, and the skew at port registers is judged by sign-off.

C0 Clock Target
---------------

At C0's period of 0.909 ns, A0's tree loses most of the margin. On A0's
routed database timed at that period, every one of the 100 worst paths
captures before it launches, by 53.8 ps on average with the 5% derates
(C0 Analysis at 1.1 GHz, section Timing at 0.909 ns). About 38 ps of that
is the derate on an insertion of some 380 ps at SS, and the rest is the
spread of the gated branch, whose seven largest gates each get a tree of
two or three levels. C0's tree must bring the mean skew of the 100 worst
paths to -30 ps or better at SS with the derates, measured on each C0
clock-tree run with ``make clock-branches`` and the period analysis.

Clock Gates
-----------

Wide registers that load only on an enable, such as the port registers, are
gated through ``aob_clock_gate``, which instantiates ICGx1_ASAP7_75t_R. Each
gate's test enable is ``scan_en`` ORed with its domain's synchronized reset,
so that scan shift and reset reach the registers behind it.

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
     - CA is moved from the replay term to the error term and from the set
       term of ERROR bit 2 to that of bit 3, and a spare flop holds bit 3
       with its set and clear gates and its read path.

A spare cluster is placed beside each of the three points that B1 changes
(the credit compare, the C1 class bits and the ERROR register). The RTL
holds A0 alone. The B1 RTL and testbench are the A0 source with the patches
of eco/ applied to a copy under build/ (``make b1-source``), so the frozen A0
source and scripts stay as they are and make rebuilds the A0 database, and
the B1 edit is a script on that database. B1 is proved
equivalent to its RTL, meets the targets of A0, and its base layers are
compared with A0 by an XOR of the two GDS files, which must be empty.

Verification
============

Testbench Runs
--------------

The self-checking testbench drives the ports of ``aob`` only and checks them
against a reference model of the host memory, the ordering rules and the
registers. Every run checks the following at every cycle:

* same-address order at the host and the content of every TLP
* per-stream response order, values and status
* the credit floor (0 in A0, 2 in B1) and that no TLP is valid during the
  reset quarantine
* that ``tp_rspN`` and ``pcie_tx`` never withdraw or change a beat except in
  a core reset
* that no port transfers a beat while the logic behind it is in reset, and
  that the core-side readies and valids are low then
* that ``ahb_hreadyout`` is high with OKAY during a fabric reset, and that no
  access takes more than 16 wait states (32 for the first after a fabric
  reset)
* that no response carries a value the host returned before a core reset
* the two-cycle latency of the pass-through

Every run except the register run first writes ``CONTROL`` to end the
power-up quarantine. At its end every run except the register run drains the
traffic, compares every counter and ``ERROR`` with the model, and waits for
``STATUS`` to read 0. The last line of a passing run is ``BENCH PASS``. The
bench is built once for A0 (``make bench``) and once from the patched B1
copy (``make bench-b1``), and its runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Coverage
   * - ``+test=workload``
     - Sustained traffic on both pipes over 16 streams each, with a
       1,000-cycle host round trip. Prints ``host_interval_cycles`` and gives
       the activity for the power and drop checks.
   * - ``+test=peak``
     - The same with a 20-cycle round trip. Prints ``peak_interval_cycles``.
   * - ``+test=latency``
     - 24 requests without contention at changing cycle parity. Prints
       ``ingress_latency_cycles`` and ``response_latency_cycles``.
   * - ``+test=chains``
     - Same-address chains across both pipes with completions out of order
       and random readies, a hash collision, same-address requests placed
       from ten cycles before to ten cycles after their predecessor's
       completion, a request waiting for stream room with a same-address
       request on the other pipe one cycle later, and the same pair accepted
       at one edge
   * - ``+test=status``
     - Every completion status with and without EP in one chain, reserved
       status codes, retry limits 0 and 15, random statuses, completions on
       free tags and the clearing of ``ERROR``
   * - ``+test=timeout``
     - Timeouts to retry exhaustion in a chain, a late completion inside the
       quarantine, ``TIMEOUT`` 0, a lowered ``TIMEOUT`` reaching live TLPs,
       completions swept over 525 delays with ``TIMEOUT`` 1 and over the whole
       timeout window with ``TIMEOUT`` 4, and a late completion after its
       replay
   * - ``+test=credits``
     - Credits one above the floor with ``pcie_tx_ready`` low for 40 cycles,
       credits at the floor for 300 cycles, and fast returns with a random
       ready
   * - ``+test=full``
     - One stream from 14 outstanding to full with responses held, then every
       entry, every slot and every tag in use, with ``STATUS`` checked at each
   * - ``+test=core_reset``
     - A four-cycle core reset in mid-traffic with ``TIMEOUT`` at 40 and
       completions still owed, requests offered from the first cycle after
       it that fill every entry, reset values, ``STATUS`` during the
       quarantine, and owed completions arriving from 6 cycles before to 6
       cycles after the quarantine ends
   * - ``+test=fabric_reset``
     - A fabric reset in mid-traffic with a write in flight, a read cut off,
       one-cycle fabric resets at nine offsets in a write, each followed by a
       write in the first access after the reset, and writes abandoned in
       data cycles 1 to 6, after a quiet bus and straight after a read, with
       other data on ``ahb_hwdata`` from the fall, and a write's address
       phase held across the fall, which the slave must not take
   * - ``+test=registers``
     - Register map, reset values, ``CONTROL``, writes to RO registers,
       unused bits, ERROR responses, IDLE, BUSY and SEQ transfers, counters,
       accesses during an 80-cycle core reset, and four-cycle core resets at
       nine offsets in a write
   * - ``+test=random +seed=1``
     - Random mix of addresses, statuses, readies and retry limits

All 12 runs pass on the RTL in both steppings. The figures in the following
table were printed by those runs, and the sign-off goals hold them against the
limits of the AOB Interface Specification, section 4.2. They are the same in
A0 and B1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run
     - Measured
     - Limit
   * - ``host_interval_cycles``
     - workload
     - 8.62
     - at most 9.0
   * - ``peak_interval_cycles``
     - peak
     - 2.00
     - at most 2.0
   * - ``ingress_latency_cycles``
     - latency
     - 5
     - at most 7
   * - ``response_latency_cycles``
     - latency
     - 5
     - at most 7

Other Checks
------------

The checks beyond the testbench runs are listed in the following table.
Their figures are in the README's table of targets, with the run that
made each.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Run by
   * - Gate-level simulation, coverage, mutants, equivalence, clock-domain
       crossings, timing in both modes at SS, TT and FF, layout, drop, DRC
       and LVS
     - The ``signoff`` command
   * - Match and release timing on the placed design
     - ``make place``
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
     - ``make model`` (section 12)

Continuous integration runs the design and bench checks with coverage and
mutants, the flow through global placement, and the early sign-off check on
each landing. A full build from a clean checkout to GDS, B1 included, runs
outside it.

Open Items
----------

The delivered layout is the A0 of run close-10 and the B1 that the respin
made from it. Its margins against every limit are in the README's table of
targets. The paths below were read in the sign-off reports of run
rebuild-2, which rebuilt that layout and gave the same figures.

The worst setup path of ``func`` is the same in both steppings. It lies at
SS and runs from ``u_completion.lookup_tag[5]`` to
``u_completion.release_entry[4]``, with +1.1 ps of slack. The clock reaches
the launch register at 414.4 ps, through the gated leaf behind
``u_completion.u_beat_gate``, and the capture register at 312.2 ps, through
the four delay buffers at the root of the register tree
(``delaybuf_34_clk_core`` to ``delaybuf_37_clk_core``). The path therefore
gives up 102.2 ps to skew.

In ``shift`` the worst setup path is the bounded crossing of section 9.4
from ``u_regs_ahb.access_address[1]`` on ``clk_fabric`` into the register
file's read data. It ends at ``u_regs_core.access_read_data[30]`` in A0
(+349.6 ps) and at ``u_regs_core.access_read_data[3]`` in B1 (+300.9 ps),
where it passes the spares ``spare_error_aoi1`` and ``spare_3_6_inv4``.
The worst hold path of both steppings and both modes lies at FF and runs
from ``u_ingress.pick_operands[119]`` to the write data of the operand
store's macro (``u_request_store.u_operand_store.u_ram``), with +8.7 ps of
slack.

The following items are known gaps between the design, its checks and this
plan. The open items of the layout and its checks are listed in the
README.

* A core reset shorter than about 3 ``clk_core`` cycles can let a register
  write that ended with ERROR take effect. The slave can still raise its
  request at ``clk_fabric`` edge 2 after the fall, before its own view of the
  reset is asserted. A short reset has already ended at the core when that
  request arrives, so the armed flag is set and the write is applied. A
  directed simulation of ``tests/cases/model_register_core_reset_short.txt`` at 0.2 ns
  steps gave such writes for pulses of 1 to 2.5 ns and none for 3 ns and
  longer. The AOB Interface Specification asks for at least 4 cycles. The
  testbench applies only core resets of 4 cycles or longer, so this case is
  not in a bench run. Holding the core reset at the register file until the
  request synchronizer reads low would remove the rule.
* A fall of ``rst_fabric_n`` less than the reset path's delay, which the
  constraints bound at 1 ns, before a ``clk_fabric`` edge can still let
  that edge take the bus. The AOB Interface Specification asks the master
  to keep ``ahb_hwdata`` for 1 ns after the fall, and no bench case falls
  within that window.
* The pipeline model follows the plan as it stood before the RTL. The RTL
  decides issue in I3 on even cycles where the model issues in I4 on odd
  cycles, chooses responses in C2 rather than C3, and keeps the tag of a
  Replay completion held until the scanner reads it where the model frees it
  in C1. These timings are checked by the testbench only.
* The testbench has no reader for ``tests/cases``. Each case is covered by a
  directed part of a run, as listed in section 12.5.
* Two mutants survive the bench, and the mutants check of run close-10
  caught 29 of 30 and 19 of 20. The survivors are
  ``u_request_store.meta_enable`` stuck at 1 and ``u_completion.scan_enable``
  stuck at 0 in the issue row gates' test enable. Neither is visible at the
  ports (Closing the A0 Layout, section Tests).

Protocol Models
===============

Models
------

The ordering and replay rules are the main function of the block, so they are
model-checked in Murphi at the smallest size at which requests collide. The
three models are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Contents
   * - ``aob_messages``
     - Message level, with requests on both pipes, match and chaining, tags,
       completions of every status, timeouts and quarantine, late
       completions on quarantined or free tags, and a core reset. A message
       that a state does not expect is an error.
   * - ``aob_pipeline``
     - The pipelines cycle by cycle from I1 to I4 and C0 to C3, the scanner's
       read and decision, the entry array, the tag-state array, the order
       queues with row reservation, a core reset and the reset quarantine,
       with only the stalls and bypasses of sections 2 to 5
   * - ``aob_registers``
     - The AHB-Lite slave and the register file handshake under a core reset
       alone and a fabric reset alone

Both traffic models use 2 pipes, 2 addresses (the hash equals the address),
2 entries, 2 slots, 2 tags and one stream per pipe. The stream of pipe 0 has 1
row and that of pipe 1 has 2, so one stream is full while the other pipe
still has room. The retry limit is 1 and each trace has one core reset. The
register model allows one reset of each domain per trace.

The sizes were cut to keep each run under five minutes. With 3 tags the
message model passed 2.2 million states in 130 s without finishing. With 3
slots it reached 9.27 million states and finished safety in 234 s but not
liveness in 300 s. The register handshake inside the message model passed 33
million states in 10 minutes, and it depends on traffic only through the core
reset, so it is a model of its own. With response backpressure the pipeline
model reached 852,732 states without finishing liveness in 300 s, so its
transport is always ready for responses and backpressure is checked in the
message model only.

The models leave out the following:

* non-posted credits (finding R2), which the credit run covers
* real timer values, because expiry and the end of a quarantine are free
  events
* data values and opcodes. The value of a response is the identity of the
  request whose TLP the host executed.
* CRS, which is in the same class as UR
* hash collisions of different addresses, which only serialize them
* more than one stream per pipe, and the one slot return per cycle of the
  order unit
* the odd-cycle store reads of queued issues
* the register handshake in the traffic models, and traffic in the register
  model

Properties
----------

The models check the properties in the following table. Each property was
shown to fail on a seeded fault, and each of nine seeded faults was caught in
under 3 s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A live tag belongs to one issued request and every issued request owns
       a live tag or a result in flight. At most one tail exists per address,
       and a waiting entry has a predecessor. No TLP is accepted on a tag for
       which the host still owes a completion, and a completion on a live tag
       carries the slot and reset epoch of its owner.
   * - Data
     - A response with status OK carries the value the host returned for its
       own request, and a slot is done once.
   * - Order
     - A same-address request is executed by the host (messages) or accepted
       on ``pcie_tx`` (pipeline) only when every older same-address request
       is done and none is still waiting at a port or in I1. Each stream gets
       its responses in request order on its own pipe.
   * - Quarantine and rows
     - No TLP is issued during the reset quarantine. Reserved rows cover the
       pushed rows and never exceed the stream depth.
   * - Progress
     - From every reachable state all accepted requests can be answered. A
       state before the core reset has a twin after the quarantine with no
       reset left, so the reset does not hide a deadlock.
   * - Registers
     - An access that ends with OKAY was applied by the core during the
       access, an access that ends with ERROR is never applied later, and
       every access ends.

Results
-------

``make model`` compiles each model with ``-O2 -mcx16``, runs it on 2 threads
with a limit of 300 s, and fails on an error, a time-out or a missing
verdict. It runs outside continuous integration. The results are listed in
the following table, and the whole run took 1 min 59 s.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Time
     - Result
   * - ``aob_messages``
     - 505,628
     - 18 s
     - No error found
   * - ``aob_pipeline``
     - 447,938
     - 88 s
     - No error found
   * - ``aob_registers``
     - 155
     - under 1 s
     - No error found

Both traffic models were also run with the B1 handling of Completer Abort
(``STEPPING_B1``), with the same state counts and no error.

Decisions
---------

Where the plan left a choice open, the models forced the decisions below. Each
item says how the RTL answers it.

* Phases. I1, I3, C0, C2, the scanner's decision and the tag row write are on
  even cycles. I2, C1, the scanner's read, the issue store read and the
  response read are on odd cycles. ``pcie_cpl_ready`` is high on even cycles
  only, so every release is on an even cycle.
* Promotion wins at I3. A release in the I3 cycle of its successor must
  promote it, or the successor waits forever. The RTL writes the new entry
  and the old tail's link at the end of I2, so the release reads the link.
* No bypasses. I1 checks entries, slots and rows as they were at the start of
  the cycle, C1 judges the tag state as it was at the start of the cycle, and
  issue never gives out a tag freed in the same cycle.
* The retry count stays valid while the tag is held. The model kept it with
  the entry. The RTL keeps it in the tag row and keeps the tag out of the free
  pool until the scanner has read the row.
* A final timeout result waits behind C2 in one register, and C2 has
  priority. The RTL holds ``pcie_cpl_ready`` low while it waits.
* The scanner reads only live tags whose TLP was accepted, held tags and
  quarantined tags, and drops a decision on a tag whose state changed after
  the read.
* Which ready request issues first is free. The RTL sends replays first, then
  its queue in order, and a new request takes the direct path only when
  nothing waits.
* A core reset drops the TLP waiting on ``pcie_tx``, so its valid falls
  without a transfer.
* The host must execute or drop a TLP before it times out, return a
  completion for a timed-out tag before its quarantine ends, and owe nothing
  when the reset quarantine ends. These are integration rules in the AOB
  Interface Specification.

Counterexamples
---------------

The models found the counterexamples in the following table. Each one is kept
as a case file in ``tests/cases``, and each case is covered by the bench run
named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Trace
     - RTL answer
     - Case and run
   * - F1
     - Registers. A write raises its request, a short core reset comes and
       goes, the slave sees it and ends the write with ERROR, and the core
       then applies the write.
     - The slave's own asynchronously set view of the core reset, refusal
       without raising the request, and the unreset request synchronizer
       with the armed flag. A core reset of at least 4 cycles is required
       (section 11.3).
     - ``model_register_core_reset_short``, ``+test=registers`` with
       four-cycle resets only
   * - F2
     - Registers. A fabric reset clears the acknowledge synchronizer while
       the core still holds the acknowledge of the cut-off write. The next
       write starts at once, sees the old acknowledge, and ends with OKAY
       without being applied.
     - The slave raises a new request only after three ``clk_fabric`` cycles
       without an acknowledge.
     - ``model_register_fabric_reset_short``, ``+test=fabric_reset``
   * - F3
     - Messages, with the quarantine ending while the host still owes a
       completion. A replay on the same tag is accepted and the old
       completion is applied to it.
     - An integration rule. The controller's completion timeout must be
       below the ``TIMEOUT`` interval, and it must owe nothing 65,536 cycles
       after a core reset.
     - ``model_late_completion_quarantine``, ``+test=timeout``, and
       ``model_core_reset_owed_completions``, ``+test=core_reset``
   * - F4
     - Pipeline. A late completion captured as the reset quarantine ends is
       looked up after an issue in the same cycle made its tag live again.
       The fault was in the model's order of evaluation.
     - C1 judges the registered tag state. A guard against completions for a
       TLP not yet accepted was not added.
     - ``model_reset_quarantine_end``, ``+test=core_reset``

Three more cases pin timings that the seeded faults showed the plan depends
on. ``model_same_address_pass`` (finding R4) is covered by
``+test=chains``, ``model_promotion_at_i3`` by the release sweep of
``+test=chains``, and ``model_completion_beats_timeout`` (finding R5) by the
``TIMEOUT`` 1 sweep of ``+test=timeout``.

Sign-Off
========

The sign-off configuration ``signoff/aob.toml`` includes the locked limits
``signoff/aob.limits.toml`` and has a variable ``rev`` set to ``a0`` or
``b1``. The modes are ``func`` and ``shift``, and the corners are the kit's
SS, TT and FF. B1 is judged with ``rev`` set to ``b1`` under the same limits,
and its configuration adds a table of what must stay frozen from A0. The
figures that the limits leave out (utilization, SLVT share, spare-cell
distance, clock skew and insertion delay) are measured by the project's
scripts.
