===========================
AOB Interface Specification
===========================

.. sectnum::

Design
======

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC. It takes
fetch-add, swap and compare-swap requests from the two transport engines on
its east edge, issues them to the PCIe controller on its west edge as
FetchAdd, Swap and CAS AtomicOp requests with 64-bit operands, and returns
each result on the pipe that sent the request. Requests to one address reach
the host in arrival order, and each stream gets its responses in request
order. A 608-bit DMA write bus of the packet engine crosses the block through
two register stages. Configuration, counters and error status are reached
over AHB-Lite.

All ports except those of the AHB-Lite slave are synchronous to
``clk_core``
(1.0 GHz). The AHB-Lite slave runs on ``clk_fabric`` (400 MHz), which is
asynchronous to ``clk_core``. The block is built in two steppings. A0 is the
first, and B1 differs from it only where this document says so (the B1
RTL is the A0 source with the patches of eco/ applied).

The sizes that verification needs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Name
     - Value
     - Meaning
   * - ``ENTRIES``
     - 116 to 128
     - Requests held between acceptance into the match unit and their final
       completion. The value is set in the RTL package ``aob_pkg``.
   * - ``SLOTS``
     - 256
     - Requests held between acceptance into the match unit and the
       acceptance of their response
   * - ``TAGS``
     - 128
     - AtomicOp tags, 0 to 127
   * - ``STREAMS``
     - 64
     - 32 streams on each pipe
   * - Stream depth
     - 16
     - Requests of one stream outstanding at once
   * - Tick
     - 256 cycles
     - Unit of ``TIMEOUT``, counted on ``clk_core``
   * - Reset quarantine
     - 65,536 cycles
     - Time after a core reset in which no TLP is issued, unless ``CONTROL``
       ends it

Ports
=====

Outputs are driven directly from flip-flops, and inputs reach flip-flops
through shallow logic. The ports are listed in the following table,
where N is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 27 7 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 400 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the ``clk_core`` domain, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Reset of the ``clk_fabric`` domain, active low
   * - ``tp_reqN_valid``
     - in
     - 1
     - core
     - Request beat valid on pipe N
   * - ``tp_reqN_ready``
     - out
     - 1
     - core
     - Request beat accepted on pipe N when valid is also high
   * - ``tp_reqN_data``
     - in
     - 256
     - core
     - Request beat (section 3.1)
   * - ``tp_rspN_valid``
     - out
     - 1
     - core
     - Response beat valid on pipe N
   * - ``tp_rspN_ready``
     - in
     - 1
     - core
     - Response beat accepted on pipe N when valid is also high
   * - ``tp_rspN_data``
     - out
     - 128
     - core
     - Response beat (section 3.5)
   * - ``pcie_tx_valid``
     - out
     - 1
     - core
     - AtomicOp TLP valid
   * - ``pcie_tx_ready``
     - in
     - 1
     - core
     - TLP accepted by the controller when valid is also high
   * - ``pcie_tx_data``
     - out
     - 256
     - core
     - AtomicOp TLP (section 3.3)
   * - ``pcie_cpl_valid``
     - in
     - 1
     - core
     - Completion valid
   * - ``pcie_cpl_ready``
     - out
     - 1
     - core
     - Completion accepted when valid is also high
   * - ``pcie_cpl_data``
     - in
     - 256
     - core
     - Completion beat (section 3.4)
   * - ``pcie_np_hdr_credit``
     - in
     - 8
     - core
     - Non-posted header credits available at the controller (section 4.3)
   * - ``dmaw_in``
     - in
     - 608
     - core
     - DMA write bus from the packet engine
   * - ``dmaw_out``
     - out
     - 608
     - core
     - DMA write bus to the PCIe controller, ``dmaw_in`` two cycles later
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - Byte address of the register
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size, word (010) only
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Bus ready, the end of the previous data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Slave ready, low for wait states
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - Response, high for ERROR
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chain 15 on ``clk_fabric`` and chains 0 to 14 on
       ``clk_core``. Unused in the RTL.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied low in the RTL, and undefined in ``func``
       in the netlist.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of the clock gates. Held at
       0 in ``func`` and 1 in ``shift``.
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers. Held at 0 in ``func`` and 1 in
       ``shift``.

Formats
=======

Bits marked reserved are ignored on input, and bits marked zero are driven
low on output.

Request Beat
------------

The transport sends one request per beat on ``tp_reqN_data``, in the format
of the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - Address, the byte address of the 8-byte operand. Bits 2:0 are ignored
       and sent to the host as zero.
   * - 127:64
     - Operand 0, the add value (FetchAdd), swap value (Swap) or compare value
       (CAS)
   * - 191:128
     - Operand 1, the swap value of a CAS. Ignored for FetchAdd and Swap.
   * - 193:192
     - Opcode: 0 FetchAdd, 1 Swap, 2 CAS, 3 reserved and handled as CAS
   * - 198:194
     - Stream within the pipe
   * - 214:199
     - Sequence number, returned unchanged in the response
   * - 255:215
     - Reserved

The stream of a request is {pipe, stream[4:0]}, so the 64 streams are split
32 to each pipe and a response always returns on the pipe of its request. Two
requests are to the same address when address bits 63:3 are equal.

Address Hash
------------

Same-address requests are found by a 15-bit hash of the address, computed as
follows.

.. code-block:: text

   hash = addr[17:3] ^ addr[32:18] ^ addr[47:33] ^ addr[62:48] ^ {14'b0, addr[63]}

Requests with equal hashes are handled as same-address requests even when
their addresses differ. This only serializes them, and it decides which
requests may pass one another at the ingress (section 6.1).

AtomicOp TLP
------------

Each attempt of a request is sent on ``pcie_tx_data`` in the format of the
following table. A replay carries a new tag and the same address, opcode and
operands.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - Address, bits 2:0 zero
   * - 127:64
     - Operand 0
   * - 191:128
     - Operand 1 for CAS (opcodes 2 and 3), zero for FetchAdd and Swap
   * - 199:192
     - Tag, 0 to 127 (bit 199 zero)
   * - 201:200
     - Opcode: 0 FetchAdd, 1 Swap, 2 CAS (request opcodes 2 and 3)
   * - 255:202
     - Zero

Completion Beat
---------------

The controller returns one completion for each accepted TLP on
``pcie_cpl_data``, in the format of the following table. The status codes are
those of the PCI Express Base Specification, Completion Status field.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - Returned value, the original value at the address
   * - 70:64
     - Tag
   * - 71
     - Reserved
   * - 74:72
     - Completion status: 000 SC (successful), 001 UR (unsupported request),
       010 CRS, 100 CA (completer abort). Other codes are reserved.
   * - 75
     - EP (poisoned)
   * - 255:76
     - Reserved

Each completion on a live tag is put in one of the classes of the following
table. The first row that matches decides. A completion on a tag that is
free, quarantined, or already completed is in the Unexpected class, whatever
its status.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Completion
     - Class
     - Action
   * - EP = 1, any status
     - Replay
     - Replayed with a new tag while retries remain (section 6.2)
   * - SC
     - Success
     - Value returned with status OK
   * - CA, stepping A0
     - Replay
     - Replayed with a new tag while retries remain, ERROR bit 2 set
   * - CA, stepping B1
     - Error
     - Remote access error without replay, ERROR bit 3 set
   * - UR, CRS or reserved code
     - Error
     - Remote access error without replay, ERROR bit 2 set

A completion timeout is handled like a Replay completion (section 6.2).

Response Beat
-------------

Every request accepted on ``tp_reqN`` gets exactly one response on
``tp_rspN_data``, unless a core reset drops it. The format is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - Value returned by the host when the status is OK, zero otherwise
   * - 79:64
     - Sequence number of the request
   * - 84:80
     - Stream within the pipe
   * - 86:85
     - Opcode as requested (0 to 3)
   * - 87
     - Zero
   * - 89:88
     - Status: 0 OK, 1 remote access error, 2 retry exhausted (3 is not used)
   * - 127:90
     - Zero

Handshakes and Rates
====================

Valid and Ready
---------------

The ``tp_req``, ``tp_rsp``, ``pcie_tx`` and ``pcie_cpl`` ports use
valid/ready handshakes. A beat is transferred at a rising edge of
``clk_core`` at which both valid and ready are high. The sender holds valid
and data stable until the beat is transferred, and valid does not wait for
ready. The bridge keeps this rule on ``tp_rspN`` and ``pcie_tx`` except in a
core reset, which withdraws a beat that has not been transferred
(section 8.1). The readies and valids that the bridge drives come from
registers, and a ready can be low for a cycle without a visible cause.
Verification must not depend on the cycle in which ready rises, only on the
limits of section 4.2.

Each pipe holds at most one accepted request that has not yet been picked, so
``tp_reqN_ready`` is low in at least the cycle after each acceptance on pipe
N. Both pipes may accept a request at the same edge.

The bridge takes at most one completion every two cycles, so
``pcie_cpl_ready`` is high in every other cycle at most. It also stays low
while a retry-exhausted result from the timeout scanner waits for the
completion path. Which cycles carry ready is fixed by the core reset
(section 8.1).

Rates and Latency
-----------------

The rates and latencies that the bridge must reach are given in the following
table, with the limit for each. A latency is the number of cycles from the
cycle in which the first port has both valid and ready high for the beat to
the first cycle in which the second port's valid is high with the resulting
beat. "Without contention" means that the other ports are idle,
``pcie_tx_ready`` and ``tp_rspN_ready`` are high, credits are available, the
request has no same-address predecessor, and its response is the oldest of
its stream.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Quantity
     - Condition
     - Limit
   * - Requests accepted, on one pipe or both together
     - Sustained, nothing else limiting
     - 1 every 2 cycles
   * - Ingress latency, ``tp_reqN`` transfer to ``pcie_tx_valid``
     - Without contention
     - at most 7 cycles
   * - Response latency, ``pcie_cpl`` transfer to ``tp_rspN_valid``
     - Without contention
     - at most 7 cycles
   * - Mean cycles per TLP accepted on ``pcie_tx`` (peak interval)
     - Steady state, every TLP completed 20 cycles after its acceptance
     - at most 2.0
   * - Mean cycles per TLP accepted on ``pcie_tx`` (host interval)
     - Steady state, every TLP completed 1,000 cycles after its acceptance,
       requests spread over both pipes and at least 8 streams of each,
       distinct addresses
     - at most 9.0
   * - Responses, both pipes together
     - Sustained, every response ready
     - at least 1 every 2 cycles

Non-Posted Credits
------------------

The controller drives on ``pcie_np_hdr_credit`` the number of non-posted
header credits it has available. The value in the cycle that ends at edge t
must already be lowered for every TLP accepted on ``pcie_tx`` at edge t-2
or earlier. TLPs accepted at edges t-1 and t need not be counted yet.
Credits may be returned, and the value raised, at any time.

The bridge counts each of its TLPs from the cycle in which it passes the
credit check until two cycles after ``pcie_tx`` accepts it, and subtracts this
in-flight count from ``pcie_np_hdr_credit`` before the check. A new TLP
passes the check only while the difference is above a threshold, which is 0
in A0 and 2 in B1. A TLP that has passed the check stays valid until it is
accepted, whatever the credit value does meanwhile.

For verification, the controller's available credits, lowered at the edge at
which it accepts each TLP, do not fall below 0 in A0 or below 2 in B1 as long
as no other user takes credits. While the difference stays at or below the
threshold, no new TLP becomes valid on ``pcie_tx``.

DMA Pass-Through
----------------

The value that ``dmaw_in`` holds in the cycle that ends at edge t is on
``dmaw_out`` in the cycle that ends at edge t+2, with no handshake. The
pass-through has no reset and is not affected by either reset, and its output
is undefined for the first two cycles after power-up.

Port Timing
===========

Each input and output delay counts from the mean arrival of its clock at the
port registers. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF. The budgets are listed in the following table, and the minimum input
and output delay is 0 in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Ports
     - Edge
     - Clock
     - ``func`` input, output
     - ``shift`` input, output
   * - ``tp_req*``, ``tp_rsp*``
     - East
     - core
     - 500, 500 ps
     - 2.0, 2.0 ns
   * - ``dmaw_in``
     - East
     - core
     - 550 ps
     - 2.0 ns
   * - ``pcie_tx_*``, ``pcie_cpl_*``, ``pcie_np_hdr_credit``
     - West
     - core
     - 400, 400 ps
     - 2.0, 2.0 ns
   * - ``dmaw_out``
     - West
     - core
     - 450 ps
     - 2.0 ns
   * - ``ahb_*``
     - North
     - fabric
     - 1.1, 1.1 ns
     - 2.0, 2.0 ns
   * - ``scan_in``, ``scan_out``
     - North
     - both
     -
     - 2.0, 2.0 ns

The clock periods are 1.0 ns (``clk_core``) and 2.5 ns (``clk_fabric``) in
``func``, and 10 ns for both in ``shift``. Setup uncertainty is 30 ps on
``clk_core`` and 75 ps on ``clk_fabric``, and hold uncertainty is 10 ps on
both. ``rst_core_n`` and ``rst_fabric_n`` are asynchronous inputs.
``scan_en`` and ``test_mode`` are constant in each mode.

Ordering and Outcomes
=====================

This section gives, for each point at which requests meet on one address or
one resource, the outcome that verification checks or the statement that the
order is free. A request is accepted when it is transferred on ``tp_reqN``.
Arrival order is the order of acceptance, with pipe 0 first when both pipes
accept at the same edge. A request ends with its final completion (Success or
Error class), with retry exhaustion, or with a core reset.

Order
-----

The rules of order are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Rule
   * - Same address or equal hash (section 3.2), any pipes and streams
     - The first TLP of the later request is accepted on ``pcie_tx`` only
       after the earlier request has ended, so the host applies them in
       arrival order. This holds for chains of any length and through
       replays and errors of the earlier request.
   * - Both pipes accept at the same edge, same address
     - Pipe 0's request is the earlier one.
   * - Same stream
     - Responses are given in arrival order, whatever the order of their
       completions.
   * - Same pipe, any address
     - Requests are picked in arrival order, so a request that waits for
       room (section 6.3) holds back the later requests of its pipe.
   * - Different pipes, one of them waiting for room
     - A later request of the other pipe passes the waiting one when their
       hashes differ, and waits behind it when they are equal.
   * - Different hashes
     - The order of their TLPs on ``pcie_tx`` is free, and so is the choice
       of tags.
   * - Different streams
     - The order of their responses is free, on one pipe and across pipes.

For example, when a request P on pipe 0 to address X waits because its
stream is full and a request Q on pipe 1 to address X is accepted one cycle
later, Q's first TLP is accepted only after P has ended.

Replay, Timeout and Errors
--------------------------

Let T be the completion timeout in cycles, 256 times ``TIMEOUT`` (a
``TIMEOUT`` of 0 counts as 1). The timeout of a TLP starts when ``pcie_tx``
accepts it, in cycle a. A TLP that ``pcie_tx_ready`` holds back does not
time out. If no completion has been taken for the TLP, it is declared timed
out in a cycle d with a + T - 255 <= d <= a + T + 515. The upper bound grows
by 256 cycles for each pass of the timeout scanner that finds four replays
already waiting to be sent, or a final timeout result still waiting for the
completion path. The tag is then quarantined for one more timeout interval,
and it is not given out again before d + T - 255. A new ``TIMEOUT`` applies to
all live TLPs from the cycle in which the write takes effect, and a new
``RETRY`` to the retry decisions made after it.

A request that gets a Replay completion or a timeout is sent again with a new
tag while its retry count is below ``RETRY``. The first TLP has a retry count
of 0, so a request is sent at most 1 + ``RETRY`` times. When the count has
reached ``RETRY``, the request ends with status 2 (retry exhausted). Note that
a replayed FetchAdd or CAS is applied twice at the host if the first attempt
reached memory, and this is the defined behaviour of replay.

A Replay completion does not start the replay at once. Its tag is held until
the timeout scanner next reads it, which takes up to 256 cycles, so the replay
TLP becomes valid on ``pcie_tx`` up to about 260 cycles after the completion,
later when other replays are waiting. A retry-exhausted response after a
Replay completion takes the same path.

The outcome of each completion and timeout is given in the following table,
with the registers that change (section 7).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Event
     - Outcome
     - Registers
   * - Success completion
     - Response with status OK and the returned value, request ends
     - COMPLETIONS
   * - Replay completion (EP), retries left
     - Replay TLP with a new tag
     - COMPLETIONS, REPLAYS, ERROR[4]
   * - Replay completion (CA, A0), retries left
     - Replay TLP with a new tag
     - COMPLETIONS, REPLAYS, ERROR[2]
   * - Timeout, retries left
     - Tag quarantined, replay TLP with a new tag
     - TIMEOUTS, REPLAYS, ERROR[5]
   * - Replay completion, no retries left
     - Response with status 2 and value 0, request ends
     - COMPLETIONS, ERRORS, ERROR[1], with ERROR[4] for EP or ERROR[2] for
       CA in A0
   * - Timeout, no retries left
     - Tag quarantined, response with status 2 and value 0, request ends
     - TIMEOUTS, ERRORS, ERROR[1], ERROR[5]
   * - Error completion (UR, CRS, reserved)
     - Response with status 1 and value 0, request ends
     - COMPLETIONS, ERRORS, ERROR[2]
   * - Error completion (CA, B1)
     - Response with status 1 and value 0, request ends
     - COMPLETIONS, ERRORS, ERROR[3]
   * - Completion on a free, quarantined or already completed tag
     - Dropped, no request is affected
     - COMPLETIONS, UNEXPECTED, ERROR[0]

A completion and a timeout of one TLP never both take effect. A completion
accepted at or before a + T - 256 is always taken. Near d the completion is
either taken (the request proceeds as for that completion, and no timeout is
counted) or dropped as unexpected (the timeout is counted and the request is
replayed or ends), and which one happens is free. A completion and a timeout
decision that meet in the same cycle inside the bridge are resolved in favour
of the completion. In every case the request is answered exactly once.

The bridge can tell a late completion from the completion of the tag's next
TLP only during the quarantine. The controller must therefore return each
completion within 2T - 510 cycles of its TLP's acceptance. Note that a
``TIMEOUT`` of 1 can time a TLP out in the cycle after its acceptance,
because the timeout is exact only to one tick, so tests that need a
completion to be taken use a ``TIMEOUT`` of 2 or more.

Resource Limits
---------------

When a resource is used up the bridge waits, and no request, completion or
response is lost or overwritten. The limits are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Held by a request
     - Outcome when used up
   * - Stream room, 16 per stream
     - From its pick until the cycle after its response is accepted
     - At most 16 requests of one stream have been sent. A further request of
       that stream is accepted and held at its pipe's port, that pipe accepts
       nothing more, and the request is sent only after a response of the
       stream has been accepted.
   * - Entries, ``ENTRIES``
     - From its pick until it ends
     - At most ``ENTRIES`` requests are between pick and end. Later requests
       wait at the ports until a request ends.
   * - Slots, 256
     - From its pick until its response is accepted
     - At most 256 requests are between pick and response. Later requests
       wait at the ports until a response is accepted.
   * - Tags, 128
     - From each TLP until its completion is taken or its quarantine ends
     - No TLP is issued until a tag is free. A tag appears on ``pcie_tx``
       again only after its completion has been taken or its quarantine
       has ended.
   * - Credits
     - Section 4.3
     - No new TLP is issued until credits return.

The value of STATUS[24:17] while STATUS[25] is set is free.

Registers
=========

The registers are reached through the AHB-Lite slave, which follows the AMBA
3 AHB-Lite Protocol Specification with the rules below:

* Registers are 32 bits wide, and only word accesses (``ahb_hsize`` 010)
  are served. NONSEQ and SEQ transfers are both served as single transfers.
* IDLE and BUSY transfers get a zero-wait OKAY response.
* ``ahb_hreadyout`` is high, with OKAY, whenever no access to this slave is
  in its data phase.
* A non-word access, an address with ``ahb_haddr[1:0]`` not zero, or an
  access to an unmapped offset (0x038 and above) gets a two-cycle ERROR
  response and has no effect.
* A write to a RO register is ignored with an OKAY response.
* A mapped access crosses to ``clk_core``, so ``ahb_hreadyout`` is low for up
  to 16 ``clk_fabric`` cycles while it does, and up to 32 for the first
  access after a fabric reset (section 8.2). A write takes effect in
  ``clk_core`` before the response, and a read returns the ``clk_core`` value
  as of one cycle within the access.
* An access made while the core logic is in reset ends with an ERROR response
  (section 8.1).

Register Map
------------

The register map is given in the following table. Unused bits read as 0 and
are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x414F4201
     - Constant
   * - 0x004
     - TIMEOUT
     - RW
     - 0x00000010
     - [7:0] completion timeout in ticks of 256 cycles (16 is 4,096 cycles)
   * - 0x008
     - RETRY
     - RW
     - 0x00000003
     - [3:0] retry limit
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - Occupancy, table below
   * - 0x010
     - ERROR
     - RW1C
     - 0x00000000
     - Sticky error flags, table below
   * - 0x014
     - REQUESTS
     - RO
     - 0x00000000
     - Requests accepted on both pipes
   * - 0x018
     - TLPS
     - RO
     - 0x00000000
     - TLPs accepted on ``pcie_tx``, replays included
   * - 0x01C
     - COMPLETIONS
     - RO
     - 0x00000000
     - Completions accepted on ``pcie_cpl``
   * - 0x020
     - RESPONSES
     - RO
     - 0x00000000
     - Responses accepted on both pipes
   * - 0x024
     - REPLAYS
     - RO
     - 0x00000000
     - Replays issued
   * - 0x028
     - TIMEOUTS
     - RO
     - 0x00000000
     - Timeouts detected
   * - 0x02C
     - UNEXPECTED
     - RO
     - 0x00000000
     - Completions dropped as unexpected
   * - 0x030
     - ERRORS
     - RO
     - 0x00000000
     - Error responses (status 1 and 2)
   * - 0x034
     - CONTROL
     - WO
     - 0x00000000
     - [0] write 1 to end the reset quarantine. Reads 0.

The counters are 32 bits wide and wrap. Because a read samples a moving
counter at one cycle of the access, tests compare counters while the ports
are idle.

A write of 1 to ``CONTROL`` bit 0 ends a running reset quarantine at once, and
``STATUS[25]`` reads 0 after it. Software may do this only when it knows that
the controller owes no completion, as after power-up when the controller was
reset too. The write has no effect when no quarantine is running, and it does
not shorten the quarantine of a later core reset. The other bits of
``CONTROL`` are ignored.

The fields of STATUS are listed in the following table. When all responses
have been accepted, no quarantine is running and the ports have been idle for
64 cycles, STATUS reads 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - Entries in use
   * - 16:8
     - Slots in use
   * - 24:17
     - Tags not free (live, completed and waiting for the replay decision, or
       quarantined after a timeout)
   * - 25
     - Reset quarantine running

The fields of ERROR are listed in the following table. A bit is set by its
event and cleared by writing 1 to it. An event in the same cycle as the clear
leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0
     - A completion on a free, quarantined or already completed tag
   * - 1
     - A request ending with retry exhausted
   * - 2
     - A completion with status UR, CRS or a reserved code, and in A0 also
       CA (in each case not EP)
   * - 3
     - A completion with status CA (and not EP), in B1 only. Reads 0 in A0.
   * - 4
     - A poisoned completion (EP = 1)
   * - 5
     - A timeout

Resets
======

Each reset input is asserted asynchronously and released through a reset
synchronizer of its own clock. Edges are counted as the rising edges of the
domain's clock after the reset input changes, the first one being edge 1. The
domain's registers take their reset values at edge 3 after the input falls
and hold them through edge 4 after it rises, and the domain works normally
from edge 5. A pulse shorter than three edges still reaches the registers at
edge 3, because the first two flops of the synchronizer are set
asynchronously.

Both resets are asserted at power-up. ``rst_core_n`` must be held low for at
least 4 ``clk_core`` cycles and ``rst_fabric_n`` for at least 1
``clk_fabric`` cycle. The longer core pulse is needed by the register
handshake (section 8.1).

Core Reset Alone
----------------

A core reset alone drops all outstanding requests and returns the
``clk_core`` domain to its reset state, while the AHB-Lite slave and the
pass-through keep running. Port behaviour during and after it is given in the
following table, with edges counted on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During the reset
     - After the reset
   * - ``tp_reqN``
     - Ready low after edge 3. A request transferred at edge 3 or earlier
       that has not been answered is dropped without a response.
     - Ready can be high after edge 5, so the first request can be
       transferred at edge 6. Requests are accepted and held while the
       reset quarantine runs.
   * - ``tp_rspN``
     - Valid low after edge 3. A response not yet transferred is withdrawn
       and not given later.
     - Responses only to requests accepted after the reset
   * - ``pcie_tx``
     - Valid low after edge 3. A TLP not yet transferred is withdrawn.
     - No TLP is valid until 65,536 cycles after edge 4 (the reset
       quarantine, shown in STATUS[25]), unless ``CONTROL`` ends the
       quarantine earlier.
   * - ``pcie_cpl``
     - Ready low after edge 3
     - Ready can be high only in the cycles after edges 6, 8, 10 and so on,
       so the first completion can be transferred at edge 7. A completion for
       a TLP sent before the reset is dropped as unexpected and changes no
       response.
   * - ``pcie_np_hdr_credit``
     - Ignored
     - Read again, with the in-flight count at 0
   * - ``ahb_*``
     - Accesses end with an ERROR response, as below
     - Registers hold their reset values, and counters and ERROR count from
       0.
   * - ``dmaw_*``
     - Not affected
     - Not affected

The controller must return the completions that it owes for TLPs sent
before the reset within the reset quarantine. The reset quarantine equals the
longest programmable timeout (255 ticks) rounded up to 256 ticks, whatever
``TIMEOUT`` held.

The AHB-Lite slave has its own synchronizer of ``rst_core_n`` on
``clk_fabric``, also set asynchronously, so it sees every core reset. Counted
on ``clk_fabric``, its view of the core reset is asserted from edge 3 after
``rst_core_n`` falls through edge 4 after it rises. The outcome of an access
depends on where its address phase falls, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Address phase taken at
     - Outcome
   * - Before ``clk_fabric`` edge 2 after ``rst_core_n`` falls, for an
       access still in progress
     - OKAY when the core answers before the slave's view of the reset is
       asserted, else ERROR. Which one happens is free.
   * - ``clk_fabric`` edge 2 after the fall through edge 4 after the rise
     - ERROR
   * - ``clk_fabric`` edge 5 after the rise, or later
     - Served normally

A write that ends with OKAY has taken effect, and the core reset may then
return the register to its reset value. A write that ends with ERROR never
takes effect. The core side ignores a request that it finds already raised
when its reset ends, until it has seen the request fall, so a write refused
with ERROR cannot be applied late.

Fabric Reset Alone
------------------

A fabric reset alone resets the control state of the AHB-Lite slave and
nothing else. Port behaviour is given in the following table, with edges
counted on ``clk_fabric``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During the reset
     - After the reset
   * - ``tp_*``, ``pcie_*``, ``dmaw_*``
     - Not affected, and traffic keeps running
     - Not affected
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - High and OKAY after edge 3. The slave takes no address phase while
       ``rst_fabric_n`` is low or before edge 5 after it rises, so the
       master must keep it deselected then.
     - An address phase can be taken from edge 5 on.
   * - Registers
     - Configuration and ERROR keep their values, and counters keep
       counting.
     - Unchanged

An AHB-Lite access in progress when ``rst_fabric_n`` falls is abandoned. If it
is a write, the register either takes the whole written value or keeps its
old one. From the fall, before the reset reaches the logic, the slave takes
no address phase and passes no access to ``clk_core``, so data driven after
the fall are never written. An access already passed on is applied whole,
because the address, write flag and write data that cross to ``clk_core``
are held in registers without reset. A ``clk_fabric`` edge less than 1 ns
after the fall can still take the bus, so the master keeps ``ahb_hwdata``
for 1 ns after the fall.

The core side can still acknowledge an abandoned access after the fabric
reset ends. To keep that acknowledge from ending the next access, the slave
passes a new access to ``clk_core`` only after three ``clk_fabric`` cycles in
which it has seen no acknowledge. The first access after a fabric reset
therefore can take up to 32 wait states, and it is applied before it ends
with OKAY.
