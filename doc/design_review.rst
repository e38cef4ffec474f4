=================
AOB Design Review
=================

.. sectnum::

Findings
========

The plan was reviewed in two rounds, from the requirements and the plan
alone. A finding is a concrete case that was worked through the plan and
failed. Each one was fixed in the plan, and none was answered by relaxing a
requirement. The first round gave findings R1 to R11 and the second round
findings S1 to S5. The protocol models later found two faults in the register
handshake, listed as M1 and M2. All are given in the following table. Bench
runs are named by their ``+test=`` argument, flow runs by their make target,
and sign-off checks by their name in the ``signoff`` command. A run that does
not yet cover its case fully says so, and the gap is an open item of the AOB
Design Plan, section 11.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone with 60 TLPs outstanding restarts the tag free
       list. The first new request takes tag 0, the host's late completion
       for the old tag 0 is taken as its result, and its same-address
       successor is promoted before the new FetchAdd has executed.
     - High
     - After a core reset every tag is quarantined, timed by one counter
       (length settled by S4).
     - ``+test=core_reset``, with owed completions counted as unexpected and
       no response carrying an old value
   * - R2
     - With one credit left in A0, TLP A passes the credit check and waits on
       ``pcie_tx`` while ready is low. TLP B sees the same credit and passes
       too, so two TLPs go out on one credit. In B1 the same sequence at
       three credits leaves one for the DMA engine instead of two.
     - High
     - Each TLP is counted from the cycle it passes the check until two
       cycles after acceptance, and the count includes the decision of the
       current cycle.
     - ``+test=credits`` in ``make bench`` (1 credit) and ``make bench-b1``
       (3 credits), with ``pcie_tx_ready`` held low for 40 cycles
   * - R3
     - A stream has 15 requests outstanding. Two picks of it two cycles apart
       both see room, because the first pushes only in I3, and the 17th
       request overwrites the oldest row, so a response is lost.
     - High
     - The row is reserved at the pick in I1 by a per-stream count that is
       lowered when the response is accepted.
     - ``+test=full``, one stream from 14 outstanding to full with responses
       held, the 17th request held at its port
   * - R4
     - Pipe 0 accepts P to address X in cycle 100, and P waits because its
       stream is full. Pipe 1 accepts Q to X in cycle 101, Q is picked first,
       becomes the tail and reaches the host before P.
     - High
     - Arrival order is acceptance order with pipe 0 first on a tie, the
       pick takes the oldest, and a request of the other pipe may pass a
       waiting one only if their hashes differ.
     - ``+test=chains``, case ``model_same_address_pass``, ``make model``
   * - R5
     - The scanner reads an expired row while the completion for that tag is
       in C1. In the next cycle the completion releases the entry and the
       scanner queues a replay, so the atomic executes again and its
       completion releases the entry's next owner.
     - High
     - All tag state changes go through one tag-state array, a completion
       wins a tie in the same cycle, and the scanner drops a decision on a
       tag that has completed or been reissued since its read.
     - ``+test=timeout``, completions swept over a whole scan round and over
       the timeout window, case ``model_completion_beats_timeout``,
       ``make model``
   * - R6
     - A core reset in mid-traffic closes a clock gate whose enable comes
       from allocation or release. The valid and state bits behind it keep
       their values, leaving entries that never complete and a later request
       with the same hash that hangs.
     - High
     - Each clock gate is forced open while its domain's synchronized reset
       is asserted, and the reset lasts at least two edges after that.
     - ``+test=core_reset``, with requests offered from the first cycle
       after the reset and a refill of all entries, and the ``gatesim`` check
       of ``signoff``
   * - R7
     - The three request-store macros side by side need 41.8 um, more than
       the middle third of a 121 um core (40.3 um). A band ending at 0.55 of
       the 194 um height leaves 87.3 um for the 84 um operand store and its
       halos.
     - High
     - The address store is stacked over the meta store beside the operand
       store, the north half is at least 90 um tall, and the band lies at
       about 0.30 to 0.50 of the height.
     - ``make floorplan``, with macro places, channels and band heights in
       its report
   * - R8
     - The four order-queue banks together put 6 mW into 33 um by 42 um,
       about 2.4 W/mm2 from macros alone in one bump cell, and with one feed
       point for each bump the drop was estimated at about 4%.
     - High
     - The banks form two pairs at least one bump pitch apart, each bump is
       modelled by the feed points under a 16 um pad, and the drop is
       estimated on the floorplan.
     - The ``ir`` check of ``signoff`` on the routed database. The drop
       estimate on the floorplan is not scripted yet.
   * - R9
     - At 112 entries each entry lives 1,008 cycles, which gives exactly 9.0
       cycles per TLP with no margin. One cycle of ``pcie_tx_ready`` low
       gives 9.02, and one stream alone is limited to 16 requests per round
       trip.
     - Medium
     - ``ENTRIES`` is 116 to 128 (8.69 cycles at 116), and the workload
       spreads its requests over at least 8 streams of each pipe.
     - ``+test=workload``, figure ``host_interval_cycles`` (8.62)
   * - R10
     - On a 35 um spare grid with clusters kept out of the band, a point on
       the band's center line midway between clusters is 26.1 um from both.
       Clusters that fall on the operand store move 8 to 17 um.
     - Medium
     - The grid pitch is at most 30 um (21.2 um to the farthest point),
       clusters may stand in the band, and one that falls on a macro moves
       to its edge. The distance of each kind is checked by script.
     - ``make place`` gives the placed database. The spare cells and the
       distance script are not in the flow yet.
   * - R11
     - The whole match in one cycle takes about 884 ps at SS with LVT cells,
       958 ps with OCV and uncertainty before any wire, and about 1,140 ps
       with RVT cells.
     - Medium
     - The hit is registered and the new entry written in I3, the old tail's
       successor link stays in I2 (about 620 ps), and a copy of the C1 entry
       index is registered beside the entry array.
     - ``make place``, whose report lists the worst paths into and out of
       the match unit, and ``make model`` for the next match seeing the
       allocated entry
   * - S1
     - The asynchronously asserted reset reaches the synchronous reset inputs
       at different clock edges, so part of the issue pipeline is reset a
       cycle before the rest and a corrupted TLP can appear on ``pcie_tx``.
     - High
     - The synchronizer output passes two more plain flops, and only their
       output drives the functional resets and the clock gates' force-open.
     - ``+test=core_reset`` on the RTL, the ``gatesim`` and ``crossings``
       checks of ``signoff``
   * - S2
     - A TLP waits on ``pcie_tx`` with ready low for longer than the
       timeout. Its tag times out and is given to another request while the
       first TLP is still unsent, so two TLPs carry one tag.
     - High
     - The timeout starts when ``pcie_tx`` accepts the TLP, and the scanner
       skips live tags that have not been sent.
     - ``+test=timeout``, which holds one TLP on ``pcie_tx`` for three
       timeout intervals and checks that it is sent once with its tag and
       answered, and ``make model`` (pipeline).
   * - S3
     - A timeout decided while the completion for the same tag is between C1
       and C2 replays a request whose entry the completion is releasing.
     - High
     - The completion frees its tag in C1, in the cycle of its live check,
       and later timeout decisions on that tag are dropped.
     - ``+test=timeout``, ``make model``
   * - S4
     - The quarantine after a core reset used the reset value of
       ``TIMEOUT`` (16 ticks). With 255 ticks programmed before the reset,
       completions owed for earlier TLPs arrive after the quarantine and are
       taken for new requests.
     - High
     - The reset quarantine is a fixed 256 ticks (65,536 cycles), the longest
       programmable timeout rounded up, independent of ``TIMEOUT``.
     - ``+test=core_reset``, with ``TIMEOUT`` at 40 before the reset, no
       TLP until the 65,536 cycles end and owed completions arriving around
       that end
   * - S5
     - A fabric reset during a register write can make the core side apply
       a value that was never written: one whose payload the reset cleared,
       or one passed on with the data that the reset master drives after
       the fall of ``rst_fabric_n``.
     - Medium
     - The address, write flag and write data registers of the handshake
       have no reset and change only while the request is low. From the
       fall of ``rst_fabric_n`` the slave takes no address phase and raises
       no request, through the asynchronously set stage of the
       ``clk_fabric`` reset synchronizer.
     - ``+test=fabric_reset``, with an AHB write in flight, one-cycle fabric
       resets at nine offsets in a write, and writes abandoned in data
       cycles 1 to 6, after a quiet bus and straight after a read, with
       other data on ``ahb_hwdata`` from the fall, and an address phase
       held across the fall
   * - M1
     - A register write raises its request, and a core reset shorter than
       the slave's view of it comes and goes. The slave ends the write with
       ERROR, and the core, out of reset, then applies it.
     - High
     - The slave has its own asynchronously set synchronizer of
       ``rst_core_n`` and refuses an access without raising the request. The
       core-side request synchronizer has no reset, and the core answers a
       request only after seeing it low once since its reset. A core reset
       must last at least 4 ``clk_core`` cycles, because shorter pulses
       still fail.
     - ``+test=registers``, with four-cycle core resets at nine offsets in a
       write. Case ``model_register_core_reset_short`` with one-cycle pulses
       is not in a bench run.
   * - M2
     - A fabric reset clears the acknowledge synchronizer while the core still
       holds the acknowledge of a cut-off write. The next write starts at
       once, takes the old acknowledge, and ends with OKAY without being
       applied.
     - High
     - After a fabric reset the slave raises a new request only after three
       ``clk_fabric`` cycles without an acknowledge.
     - ``+test=fabric_reset``, case ``model_register_fabric_reset_short``
