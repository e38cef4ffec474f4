=====================
AOB Integration Notes
=====================

.. sectnum::

Block
=====

AOB is the PCIe AtomicOp bridge of a dual-port 400GbE RDMA NIC, delivered as
one flat hard block in ASAP7 at 1.0 GHz. It is placed between the transport
engines on its east side and the PCIe controller on its west side, with the
fabric interconnect to its north. The 608-bit DMA write bus of the packet
engine crosses it from east to west through two register stages. The die is
132.570 um wide and 211.140 um tall, its 2,640 signal pins are on the
planned edges, signals use M1 to M7, and the supply straps are on M8 and M9.

Two steppings are delivered, A0 and B1. B1 differs from A0 in metal only,
and each has its own views. The behaviour at the ports and registers is given in
the AOB Interface Specification, and the floorplan, clocking and margins in
the AOB Design Plan.

The delivered layout is the A0 of run close-10 and the B1 that the respin
made from it (Run close-10: the Abandoned-Write Mend). It carries
the register slave's mend: from the fall of ``rst_fabric_n`` the slave takes
no address phase and raises no request, and the master keeps
``ahb_hwdata`` for 1 ns after the fall (AOB Interface Specification,
section 8.2). Both steppings gave SIGNOFF PASS with ``--release``: setup
+1.1 ps at SS, hold +8.7 ps at FF, IR drop 2.79% and 57.75 mW for each,
+349.6 ps (A0) and +300.9 ps (B1) of setup in ``shift``, and port
registers within 36.8 ps (A0) and 43.7 ps (B1) of the mean clock arrival.
B1's respin touched 72 nets and rerouted no other. Run rebuild-2 built
both again from a clean clone by ``make signoff`` with the same figures.

The tables of sections 3 to 9 and 11 come from run rebuild-1, the layout of
release 1.1.1, which predates the mend (The B1 Held Route and Release 1.1,
section Release 1.1.1, Run rebuild-1), and have not been
retaken on the delivered layout. A0's tables were taken after ``make
layout`` of release 1.1's commit f015583 in a fresh clone and, at commit
a4c345a with the same stage hashes, one ``make signoff
SIGNOFF_FLAGS=--record`` and ``make port-slack`` on A0's sign-off
parasitics. B1's were taken on the B1 that ``make signoff-respin
SIGNOFF_FLAGS=--record`` of commit 8000b30 made from that A0 in the same
build folder, whose changes touched 71 nets and took 38 spare cells, the
spare flops ``spare_class_flop1`` and ``spare_error_flop1`` among them.
Where those tables give a slack, it is rebuild-1's: the worst setup slack
at SS is +11.6 ps (A0) and +11.9 ps (B1) there against +1.1 ps in the
delivered layout, the worst hold slack at FF +7.8 ps against +8.7 ps, and
B1's worst setup slack in ``shift`` +250.5 ps against +300.9 ps. The
figures below are of A0 unless B1 is named.

Views
=====

``make handoff`` writes the views of one stepping into
``build/handoff/REV/`` from that stepping's final database in
``build/flow/REV/``, after emptying the folder. The views are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``aob.gds``
     - The final GDS, with the kit's cells merged in and the nine fakeram
       macros as empty references
   * - ``aob.lef``
     - Abstract with the pins of section 3, ``VDD`` and ``VSS`` as pins on
       their M9 straps, and M1 to M9 each obstructed over the whole die, so
       that nothing of the chip is routed over the block
   * - ``aob_SS.lib``, ``aob_TT.lib``, ``aob_FF.lib``
     - Timing views of mode ``func`` (section 5)
   * - ``aob.v``
     - Final netlist with the scan chains and spare cells, without taps,
       fill and decap
   * - ``aob_SS.spef``, ``aob_TT.spef``, ``aob_FF.spef``
     - Parasitics extracted in each corner's session with the kit's rules
   * - ``aob_func.sdc``, ``aob_shift.sdc``
     - The block's constraints with the mode and the built clock tree set
       in their first two lines
   * - ``eco/``
     - The B1 respin scripts and RTL patches, copied for every stepping
   * - ``logs/``
     - The log of each session, the constraints that each timing view was
       written from, and the nominal port figures for the read-back

Each timing view is written in an OpenROAD session that loads only its own
corner, from the constraints without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc.
The kit has one set of extraction rules, so the three SPEF files hold the same
values, and they equal the sign-off's own extraction in every line but the
date. The mode constraints source the sign-off helper that places each port
budget at the mean clock arrival, so a flat timing run of the block needs
that helper too.

Pins
====

Signal pins lie on the edge that faces their neighbour, each wholly inside
the die with its outer end on the edge and 0.24 um deep. East and west pins
alternate between M4 and M6, and north pins between M5 and M7. The south
edge has no pin. The groups are listed in the following table, from the
south-west corner along each edge, as read back from the abstract of A0 in
rebuild-1 (section 11). The abstract of B1 in rebuild-1 lists the same
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 16 12

   * - Edge
     - Ports
     - From (um)
     - To (um)
     - Pins
   * - West
     - ``pcie_cpl_valid``, ``pcie_cpl_ready``
     - 1.200
     - 1.440
     - 2
   * - West
     - ``pcie_cpl_data``
     - 1.680
     - 61.728
     - 256
   * - West
     - ``pcie_np_hdr_credit``
     - 61.920
     - 63.648
     - 8
   * - West
     - ``dmaw_out``
     - 63.744
     - 105.568
     - 608
   * - West
     - ``pcie_tx_valid``, ``pcie_tx_ready``
     - 105.744
     - 106.208
     - 2
   * - West
     - ``pcie_tx_data``
     - 106.560
     - 209.888
     - 256
   * - East
     - ``tp_rsp1_valid``, ``tp_rsp1_ready``
     - 1.200
     - 1.440
     - 2
   * - East
     - ``tp_rsp1_data``
     - 1.680
     - 32.288
     - 128
   * - East
     - ``tp_rsp0_valid``, ``tp_rsp0_ready``
     - 32.496
     - 32.800
     - 2
   * - East
     - ``tp_rsp0_data``
     - 32.976
     - 63.584
     - 128
   * - East
     - ``dmaw_in``
     - 63.744
     - 105.568
     - 608
   * - East
     - ``tp_req1_valid``, ``tp_req1_ready``
     - 105.648
     - 105.888
     - 2
   * - East
     - ``tp_req1_data``
     - 106.080
     - 157.728
     - 256
   * - East
     - ``tp_req0_valid``, ``tp_req0_ready``
     - 157.920
     - 158.112
     - 2
   * - East
     - ``tp_req0_data``
     - 158.304
     - 209.952
     - 256
   * - North
     - ``scan_en``, ``test_mode``
     - 1.344
     - 1.888
     - 2
   * - North
     - ``scan_in``, ``scan_out``
     - 2.400
     - 18.656
     - 32
   * - North
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - 64.896
     - 72.416
     - 4
   * - North
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``
     - 74.016
     - 88.160
     - 22
   * - North
     - ``ahb_hwdata``, ``ahb_hrdata``
     - 88.848
     - 131.360
     - 64

Bit k of ``dmaw_out`` leaves at the height and on the layer at which bit k
of ``dmaw_in`` enters, from bit 0 at the bottom, so the packet engine and the
PCIe controller can route the bus straight across. ``VDD`` and ``VSS`` have
12 M9 straps each over the full height of the core.

Clocks
======

Both clocks enter on the north edge and are asynchronous to each other. The
mean arrival at each clock's registers, from which every port budget counts,
is given in the following table from the A0 sign-off of run rebuild-1. It
is measured from the pin driven by a BUFx4_ASAP7_75t_R, midway between the
early and late arrival with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Clock
     - ``func`` period
     - ``shift`` period
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 355.9
     - 265.0
     - 215.6
   * - ``clk_fabric``
     - 2.5 ns
     - 10 ns
     - 134.6
     - 98.1
     - 78.4

Because the budgets count from this mean, the chip must deliver ``clk_core``
to the block's pin earlier than to the neighbours' port registers by the
block's insertion delay. The timing views hold that insertion inside their
check arcs, counted from the pin, and also carry its range as clock tree
arcs. The range and the mean, from the pin without a driver or derates, are
given in the following table from the A0 views of rebuild-1. The range is
that of the views' clock tree arcs, and the mean is written by the session
that wrote each view.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Insertion delay
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, earliest to latest register
     - 260.1 to 392.4
     - 199.3 to 303.8
     - 164.9 to 254.5
   * - ``clk_core``, mean
     - 317.9
     - 244.1
     - 202.4
   * - ``clk_fabric``, earliest to latest register
     - 97.9 to 119.7
     - 74.9 to 90.6
     - 62.0 to 74.6

The block must be timed with propagated clocks. With an ideal clock, OpenSTA
takes the view's clock tree arc off each check. The project's clock-tree
script measured the ``clk_core`` flops on the final extraction of A0 in
rebuild-1 at 324.9 to 451.2 ps at SS, 238.9 to 340.8 ps at TT and 192.2 to
281.4 ps at FF, and the A0 sign-off of rebuild-1 found every port register
within 41.4 ps of the mean at SS.

Port Timing
===========

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. The minimum
input and output delay is 0, and in ``shift`` every budget is 2.0 ns. The
``func`` budgets and the least slack of A0 on each interface in rebuild-1,
setup at SS and hold at FF, are given in the following table. Each interface
was timed from and to its ports by ``make port-slack``, in one session a
corner, on the final database with the sign-off's parasitics, constraints
and derates.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 12 12 12 12

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Setup slack in (ps)
     - Setup slack out (ps)
     - Hold slack in (ps)
     - Hold slack out (ps)
   * - ``tp_req*``
     - East
     - 500 ps
     - 500 ps
     - 106.3
     - 316.6
     - 25.4
     - 51.8
   * - ``tp_rsp*``
     - East
     - 500 ps
     - 500 ps
     - 67.3
     - 217.4
     - 17.3
     - 38.7
   * - ``dmaw_in``
     - East
     - 550 ps
     -
     - 63.4
     -
     - 19.2
     -
   * - ``dmaw_out``
     - West
     -
     - 450 ps
     -
     - 291.0
     -
     - 34.5
   * - ``pcie_tx_*``
     - West
     - 400 ps
     - 400 ps
     - 286.5
     - 240.1
     - 32.7
     - 33.5
   * - ``pcie_cpl_*``
     - West
     - 400 ps
     - 400 ps
     - 230.9
     - 409.5
     - 21.8
     - 63.0
   * - ``pcie_np_hdr_credit``
     - West
     - 400 ps
     -
     - 258.5
     -
     - 49.2
     -
   * - ``ahb_*``
     - North
     - 1.1 ns
     - 1.1 ns
     - 913.5
     - 1132.7
     - 26.2
     - 48.2

The timing views hold nominal delays, because ``write_timing_model`` leaves
out the 5% derates and the 10% derate on the macros. They reproduce the
block's flat timing without derates exactly, and so read each port path
looser than sign-off. The difference on ``pcie_cpl_data[38]``, the PCIe
input with the least setup slack, is given in the following table from the
read-back of the A0 views of rebuild-1 against its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, view
     - Setup, sign-off
     - Hold, view
     - Hold, sign-off
   * - SS
     - 298.4 ps
     - 230.9 ps
     - 161.7 ps
     - 122.4 ps
   * - TT
     - 393.9 ps
     - 347.8 ps
     - 100.6 ps
     - 71.3 ps
   * - FF
     - 447.8 ps
     - 412.7 ps
     - 67.8 ps
     - 43.1 ps

A chip timed with the views must therefore keep about 70 ps of margin at SS
and 35 ps at FF on the block's port paths, or time the block flat from its
netlist and SPEF.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer
of its own clock, so its clock must run while the reset is low and for five
edges after it rises. The requirements of each reset are given in the
following table, with edges counted on the domain's clock after the reset
input changes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Reset
     - Clock
     - Shortest pulse
     - Registers at reset values
     - Normal operation
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles
     - Edge 3 after the fall to edge 4 after the rise
     - From edge 5 after the rise
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - 1 cycle
     - Edge 3 after the fall to edge 4 after the rise
     - From edge 5 after the rise

Both resets are asserted at power-up, and they can be released in either
order. The power-up sequence is as follows:

#. Hold both resets low with both clocks running.
#. Release both resets.
#. From edge 5 of each clock, access the registers and offer traffic.
#. If the PCIe controller was reset as well, write 1 to ``CONTROL`` bit 0 to
   end the reset quarantine at once. Otherwise no TLP is issued for 65,536
   ``clk_core`` cycles.
#. Set ``TIMEOUT`` above the controller's own completion timeout. The default
   is 16 ticks of 256 cycles, 4,096 cycles in all.

A reset of either domain alone is allowed at any time. A core reset alone
drops every outstanding request, deasserts ready and valid on the core-side
ports and ends an AHB access with ERROR. A fabric reset alone resets only the
AHB-Lite slave and leaves traffic running, and the master must keep the slave
deselected until edge 5 after ``rst_fabric_n`` rises. The DMA pass-through
has no reset, and ``dmaw_out`` is undefined for two cycles after power-up.
The outcomes at each port are given in the AOB Interface Specification,
section 8.

Scan and Test
=============

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, and no
chain mixes clocks. Their lengths, traced on the final A0 netlist of
rebuild-1, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Scan flops per chain
   * - 0 to 14
     - ``clk_core``
     - 962 to 997
   * - 15
     - ``clk_fabric``
     - 66

The test controls are held by mode as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Port
     - ``func``
     - ``shift``
     - Function
   * - ``scan_en``
     - 0
     - 1
     - Shift enable of every scan flop and test enable of every clock gate
   * - ``test_mode``
     - 0
     - 1
     - Bypasses the reset synchronizers, so the tester drives each reset
       directly

Both clocks shift at 100 MHz, so the longest chain takes 10.0 us. The
asynchronous flops of the reset synchronizers are not on the chains, and the
spare flops are. ``scan_out`` is undefined in ``func``. Every chain flushed
end to end in the project's scan simulation of the final A0 netlist of
rebuild-1.

Power and IR Drop
=================

The block has one supply, ``VDD``, and one ground, ``VSS``. The static drop
inside the block is judged against 3% of 0.70 V at TT with 1.5 mW for each
macro, and with each rail fed at 20 points on its M9 straps, which model
bumps 50 um apart under 16 um pads. The drops of the chip and the block add,
so the block takes the share of the chip's 3% given in the following table
from the A0 sign-off of rebuild-1.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Rail
     - Drop in the block
     - Worst point
     - Left to the chip
   * - ``VDD``
     - 2.31%, 16.2 mV
     - Tag table macro
     - 0.69%, 4.8 mV
   * - ``VSS``
     - 2.80%, 19.6 mV
     - Order-queue bank 3
     - 0.20%, 1.4 mV

The chip must therefore feed the block's straps from bumps at the pitch of
the analysis, and its package, bumps and any grid between them and the
straps must stay within the drop left over.

Power of A0 on the workload run (4,000 ns of steady traffic) at TT is given
in the following table from the A0 sign-off of rebuild-1. The macros'
figure rests on the kit's typical-only macro models and is an estimate, and
glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power
   * - Macros
     - 39.0 mW
   * - Clock network
     - 5.8 mW
   * - Registers
     - 7.5 mW
   * - Combinational logic
     - 5.5 mW
   * - Total, of which leakage 1.3 mW
     - 57.9 mW

B1 Stepping
===========

B1 is a metal-only respin of the routed A0 database, and its base layers
equal those of A0. Its ports, pins, budgets and registers are those of A0
except for the differences that software sees, which are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - A0
     - B1
   * - Non-posted issue
     - While the credits less the TLPs in flight are above 0
     - While the credits less the TLPs in flight are above 2, which leaves
       two non-posted header credits for the DMA engine's reads
   * - Completion with status CA and EP clear
     - Replayed with a new tag while retries remain, and counted in
       ``REPLAYS``
     - Answered at once with status 1 (remote access error) and value 0,
       never replayed, and counted in ``ERRORS``
   * - ``ERROR`` bit 2
     - Set by UR, CRS, a reserved status and CA
     - Set by UR, CRS and a reserved status
   * - ``ERROR`` bit 3
     - Reserved, reads 0
     - Set by CA, sticky until written with 1
   * - ``ID``
     - 0x414F4201
     - 0x414F4201

The ``ID`` register is the same in both steppings, so software must know the
stepping from elsewhere, or test ``ERROR`` bit 3 after a Completer Abort.

B1's sign-off run uses the limits of A0 and holds the ports, pins, pin order,
outline, placement, base layers and clock tree of the A0 start database
frozen. Its timing and slew are given in the following table beside those of
A0, from the sign-off runs of both steppings in rebuild-1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0, rebuild-1
     - B1, rebuild-1
   * - Least setup slack in ``func``, SS, TT and FF
     - 11.6, 181.6 and 244.8 ps
     - 11.9, 181.0 and 245.9 ps
   * - Least setup slack in ``shift``, SS
     - 387.7 ps
     - 250.5 ps
   * - Least hold slack, SS, TT and FF
     - 19.3, 19.2 and 7.8 ps
     - 19.3, 19.2 and 7.8 ps
   * - Worst pin slew, SS, TT and FF
     - 285.9, 265.6 and 272.7 ps
     - 285.9, 265.6 and 272.7 ps
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

B1's power, drop and port-register skew in rebuild-1 equal those of A0 to
the digits given in sections 4 and 8. Its mean clock arrivals equal A0's as
well, except that of ``clk_fabric`` at SS, which is 134.7 ps against
134.6 ps. The insertion delays of B1's views equal those of A0's views in
section 4, except at the latest register at FF, which is 254.6 ps for
``clk_core`` and 74.7 ps for ``clk_fabric`` against 254.5 and 74.6 ps. The
interface slacks of section 5 were taken on B1 by ``make port-slack
REV=b1`` with B1's sign-off parasitics. For setup at SS, the inputs of the
``clk_core`` interfaces are 5.8 ps looser than A0's and their outputs 5.6
to 5.9 ps tighter, while the ``ahb_*`` interfaces lie within 0.3 ps of
A0's. ``pcie_np_hdr_credit``, whose compare the credit reserve changed,
moves as the other inputs do, to 264.3 ps. For hold at FF every interface
lies within 1.2 ps of A0's. The checks of the respin itself are given in
the following table, from B1's sign-off run and ``make b1-checks`` in
rebuild-1.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Check
     - Finding
     - Result
   * - Cells added, removed, resized and moved against A0
     - 0 of each
     - Pass
   * - Ports, pins, pin order, outline, placement, base layers and clock
       tree against A0
     - 0 changes in each
     - Pass
   * - Equivalence with the synthesis of the B1 source, and with the B1 RTL
     - All 1,160 outputs, the next state, clock and reset of every register
       and all 578 macro inputs proved equal, with ``scan_en`` and
       ``test_mode`` at 0
     - Pass
   * - XOR of the A0 and B1 GDS below M1
     - 0 shapes on each of the 18 layers compared
     - Pass
   * - Spare cells of each change
     - Credit reserve 18 gates, Completer Abort 18 gates and 2 flops, no
       spare cell outside the changes
     - Pass
   * - Nets whose wiring changed
     - The 71 nets of the changes (36 new and 35 rerouted), and none
       outside them
     - Pass
   * - Four-state check of the B1 source, SLVT share (5.7%), spare-cell
       distance and clock tree
     - Within their limits
     - Pass
   * - Floorplan targets
     - Every target, on B1's final database with A0's floorplan database
     - Pass
   * - Scan flush of the B1 netlist
     - Every bit of all 16 chains
     - Pass

The respin routes the touched nets in an OpenROAD session of their own, in
which every other net is a special net with its A0 shapes as special wires.
The router keeps the plain spacing to those and reports a short rather than
making one, but it does not check corner spacing or end-of-line keep-outs
against them. After each splice the router's checker therefore reads the
database, and the touched nets in its markers are routed again around an
obstruction on the marker. The check runs in compact boxes around the
touched nets, each group at most 40 x 40 um, and in rebuild-1 it ran on 12
boxes that cover 66.0% of the die. In rebuild-1 the held route took three
rounds, which routed 61, 12 and 1 nets and left 13, 1 and 0 markers on
touched nets, and no untouched net changed. The sign-off's ``nets_rerouted``
figure, which counts the new nets too, is held to the 71 touched nets by a
goal of ``signoff/aob-b1.toml``.

Rebuilding
==========

Each stepping is rebuilt from the committed sources by the commands in the
table at the end of this section. B1 is made from the routed A0 database of
the same build folder, or from the one that ``B1_START`` names, in which
case A0 is not built. Its views need the respin scripts in ``eco/``.

``make signoff`` runs every step alone, because the largest steps take
much of a 47 GB machine. In run rebuild-2 the peaks of the steps' process
trees were 32.2 GB for A0's layout (in the detailed route and the ECO),
19.4 GB for A0's sign-off run, 20.7 GB for the respin, 21.2 GB for B1's
sign-off run and checks, and 1.6 GB for each stepping's views. Its A0 and
B1 steps took 4 h 43 min of wall time, and its C0 steps 3 h 39 min, but
the two ran side by side in two clones, so these times are longer than
those of one invocation alone (Run close-10: the Abandoned-Write Mend,
section Rebuild-2: make signoff from Clean Clones). ``make signoff`` has not been run as one
invocation to the end of its C0 step.

The thread count of each stage is fixed (8, and 12 for detailed routing
and the ECO; 8 for the respin), since the tools repeat a result exactly
only at the same count. Even so, A0's flow has two outcomes from the same
inputs, depending on the machine: from the clock tree on, one machine made
the A0 of close-5 and rebuild-1 and another that of close-7 to close-9, and
the cause was not found. The delivered A0 is close-10's, which rebuild-2
made again. ``make release-sums SUMS_COMPARE=runs/release_sums_rebuild2.txt``
checks a rebuild's released files against rebuild-2's checksums.

The ECO's detailed route can stop on a pin without an access point
(DRT-1231); the ECO then lists that pin's net and runs again with the net's
wires removed. The respin's rule check runs in compact boxes around the
touched nets, at most 40 x 40 um per group, and whether those boxes find
every marker on the touched nets that a check of the whole die would find
has not been compared.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make signoff``
     - One step at a time: ``make tools``, ``make layout``, A0's views,
       sign-off run, own checks and read-back, then the B1 respin, B1's
       sign-off run, checks, views and read-back, then the checksums of
       A0's and B1's released files, then ``make signoff-c0``, which builds
       and signs off the C0 stepping (not described in these notes)
   * - ``make layout``
     - A0 from synthesis to the final database, DEF, netlist and GDS in
       ``build/flow/a0/``
   * - ``make bench-b1``, ``make check-four-state REV=b1``
     - The testbench and the four-state check on the B1 source, which is the
       A0 source with the patches of ``eco/`` applied to a copy in
       ``build/b1/``
   * - ``make b1``
     - B1 from the A0 final database, on eight threads: the changes, the
       held route of the touched nets and its splice, repeated while the
       router's checker finds markers on touched nets, then the final
       database, DEF, netlist and GDS in ``build/flow/b1/``
   * - ``make b1-synth``
     - The synthesis of the B1 source, against which B1 is proved equivalent
   * - ``make signoff-b1``
     - ``make b1`` and ``make b1-synth``, the sign-off run of
       ``signoff/aob-b1.toml`` and ``make b1-checks``
   * - ``make b1-checks``
     - The spare cells of each change, the XOR of the A0 and B1 layers below
       M1, the nets whose wiring changed, and the project's own checks on the
       B1 layout
   * - ``make handoff``, ``make handoff REV=b1``
     - The views of A0 or B1
   * - ``make readback``, ``make readback REV=b1``
     - The read-back of section 11, against the stepping's DEF and its
       sign-off run in ``build/signoff/aob-REV/``
   * - ``make readback-test``
     - The read-back on two faulty abstracts, each of which must fail
   * - ``make port-slack``, ``make port-slack REV=b1``
     - The least slack of each port interface and the clock arrivals at
       each corner (section 5), after the stepping's sign-off run

Read-Back
=========

The views of each stepping are read back at a chip level by a one-instance
top, ``aob_chip``, which loads the abstract and one timing view per corner in
OpenROAD and links an instance of ``aob`` with every port. The block's DEF is
the reference for the ports, and the sign-off run of the same GDS gives the
budget and the sign-off slack. The views of both steppings were read back
in rebuild-1, with the results in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - View
     - Compared with the block's DEF or sign-off
     - A0, rebuild-1
     - B1, rebuild-1
   * - Abstract
     - Size, names, directions and widths of the 2,640 signal pins, the
       supply pins, and the edge, layer and shape of every pin
     - 0 differ
     - 0 differ
   * - Timing views, SS, TT and FF
     - Names, directions and widths of the signal pins
     - 0 differ
     - 0 differ
   * - Netlist
     - Names, directions and widths of the ports
     - 0 differ
     - 0 differ
   * - SPEF, SS, TT and FF
     - Port names and directions, and every value against the sign-off's
       extraction
     - 0 differ
     - 0 differ
   * - GDS
     - Digest against the GDS that the sign-off judged
     - Equal
     - Equal
   * - Chip top, each corner
     - Setup and hold of ``pcie_cpl_data[38]`` against the flat block
       without derates, with the same budget and clock arrivals
     - Equal to 0.1 ps
     - Equal to 0.1 ps
   * - Chip top, each corner
     - The same path against the sign-off (section 5)
     - 24.7 to 67.5 ps looser
     - 22.8 to 61.6 ps looser

Two abstracts with one pin changed, ``pcie_tx_ready`` renamed and
``dmaw_in[100]`` moved 0.108 um along its edge, are kept as test cases. In
rebuild-1 the read-back of each stepping failed on each and named the pin.

The following were not read back:

* the GDS beyond its digest, since no chip-level layout, DRC or LVS was run
  on it
* the obstructions of the abstract
* the output arcs of the timing views, every other port path, and the
  ``clk_fabric`` paths
* the SDC files, which no chip-level run has read
* the SPEF values in any timing at the chip level
