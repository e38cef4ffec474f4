======================================
Placed Timing and the RTL Fixes
======================================

.. sectnum::

Run
===

Runs place-1 and place-2 took the full design through synthesis, floorplan,
power grid, scan-flop swap and timing-driven placement (``make place``), and
timed it at the SS corner with scan flops, clock gates, 5% OCV on cells and
nets, 10% on the macros and 30 ps of setup uncertainty. Clocks were ideal,
because no tree exists at this stage.

Cause
=====

Place-1 failed 807 endpoints. The report grouped them by unit as follows.

::

     worst ps endpoints  from -> to
     -172.9       152  tp_rsp1_ready -> u_order.reserved_count[][]
     -128.0       128  tp_rsp0_ready -> u_order.reserved_count[][]
     -101.3         4  _87192_ -> u_order.u_queue_bank1.u_ram
      -65.3       146  _87192_ -> u_order.read_pointer[][]
      -50.5        64  u_order.u_queue_bank2.u_ram -> u_order.head_done[]
      -36.6         6  u_issue.queue_head[] -> u_request_store.u_address_store.u_ram
      -25.5        12  u_completion.done_slot[] -> u_order.pending_slot[][]
      -15.4       273  u_issue.queue_head[] -> u_tag_table.g_row[].row_slot[]
       -5.4         2  u_completion.class_success -> u_match.i3_predecessor[]

The response-port ready input, which arrives 500 ps into the cycle, drove the
adders of all 64 stream counts. The queue refill chose a stream, muxed its read
pointer and addressed the bank in one cycle, and the bank's read data went
through logic before its register. The issue queue head was a binary pointer
decoded in front of every row it selects.

Fix
===

The stream counts are now lowered from the registered response acceptance,
one cycle later, which only returns a stream's room a cycle later. Refills are
picked on an even cycle, read on the odd cycle, registered, and land in the
head register on the next odd cycle. The issue queue head is one-hot. Tag rows
are written from registers one cycle after allocation, and the completion's
done and release strobes come from one flop computed in C1.

Result
======

The worst group of each kind is compared in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - place-1
     - place-2
   * - ``tp_rsp*_ready`` to stream counts
     - -172.9
     - +218.2
   * - Refill to queue-bank address
     - -101.3
     - +97.5
   * - Bank read data to head state
     - -50.5
     - +81.1
   * - Issue queue head to store address
     - -36.6
     - +143.9
   * - ``done_slot`` to pending slot
     - -25.5
     - +25.7
   * - Refill pick register (new)
     - none
     - +11.4
   * - Whole design, WNS and failing endpoints
     - -172.9, 807
     - +11.4, 0

The worst path into the match unit (design review R11) starts at
``u_ingress.pick_valid`` and ends at ``u_match.slot_available``, with 111.2 ps
of slack over 13 cells. The worst release path starts at
``u_completion.release_entry[1]`` and ends at
``u_match.promote_candidate[6]``, with 93.0 ps of slack.

::

   Startpoint: u_ingress.pick_valid$_SDFF_PP0_
   Endpoint: u_match.slot_available$_SDFF_PP0_
        3   69.1   69.1 v u_ingress.pick_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        5  131.9  271.2 ^ _64214_/Y (AND3x1_ASAP7_75t_R)
       13   52.4  390.8 ^ place6251/Y (BUFx3_ASAP7_75t_L)
        1   63.1  835.9 v _84626_/Y (NOR2x1_ASAP7_75t_R)
                  835.9   data arrival time
                  947.1   data required time
                  111.2   slack (MET)

Not Checked
===========

These figures have no clock tree and no extracted wires, so hold was not
timed and setup will move once the tree and routing exist. The bench was run
on the fixed RTL (all twelve runs pass in A0 and B1), but gate-level
simulation and equivalence were not.
