=======================
Calella-RMC Interface
=======================

1. Top ports
============

The ports of ``calella_rmc`` are listed below. Every output is driven straight
from a register, and no input reaches an output in the same cycle. The
formats of events, credits, retransmit requests and ring frames are given in
the specification, section 2.

==================  ===  =====  ========  =====  ================================
Port                Dir  Width  Clock     Edge   Description
==================  ===  =====  ========  =====  ================================
``clk``             in   1                west   core clock
``rst_n``           in   1      async     west   core reset, active low
``evt_valid``       in   1      clk       west   event offered
``evt_ready``       out  1      clk       west   event accepted when both high
``evt_data``        in   128    clk       west   event
``crd_valid``       out  1      clk       east   credit present, one cycle each
``crd_data``        out  64     clk       east   credit
``rtx_valid``       out  1      clk       east   retransmit request offered
``rtx_ready``       in   1      clk       east   request taken when both high
``rtx_data``        out  64     clk       east   retransmit request
``ring_clk``        in   1                west   ring clock, asynchronous to clk
``ring_rst_n``      in   1      async     west   ring reset, active low
``ring_in_valid``   in   1      ring_clk  west   ring word present
``ring_in_data``    in   16     ring_clk  west   ring word
``ring_out_valid``  out  1      ring_clk  west   ring word present
``ring_out_data``   out  16     ring_clk  west   ring word
``test_mode``       in   1      static    south  1 in the shift modes
``scan_en``         in   1      static    south  1 in the shift modes
``scan_in``         in   40     clk,      south  bits 8i+7:8i to slice i, bits
                                ring_clk         38:32 top clk chains, bit 39
                                                 top ring_clk chain
``scan_out``        out  40     clk,      south  as ``scan_in``
                                ring_clk
==================  ===  =====  ========  =====  ================================

2. Slice ports
==============

The ports of ``rmc_slice`` are listed below. All of them except ``rst_n`` are
on ``clk``, and all results of one issue are one-cycle pulses in the same
cycle.

=======================  ===  =====  ==============================================
Port                     Dir  Width  Description
=======================  ===  =====  ==============================================
``clk``                  in   1      core clock
``rst_n``                in   1      the top's synchronized core reset, synchronized
                                     again in the slice
``test_mode``            in   1      bypasses the reset synchronizer, opens gates
``scan_en``              in   1      opens every clock gate
``scan_in``              in   8      one bit per chain
``scan_out``             out  8      one bit per chain
``sl_evt_valid``         in   1      issue present
``sl_evt_kind``          in   3      0 transmit, 1 ACK, 2 NACK, 3 CNP, 4 expiry,
                                     5 configuration write, 6 group read
``sl_evt_group``         in   9      group bits 8:0
``sl_evt_receiver``      in   4      receiver
``sl_evt_psn``           in   24     PSN, guarded PSN or start PSN
``sl_evt_bitmap``        in   64     loss bitmap or pseudo-event fields
``sl_evt_ready``         out  1      high once the slice's clear sequence has ended
``sl_crd_valid``         out  1      credit present
``sl_crd_data``          out  64     credit with group bits 10:9 at 0, which the
                                     top sets to the slice number
``sl_crd_stat_valid``    out  1      one pulse per processed issue
``sl_crd_status``        out  3      bit 0 dropped, bit 1 refused, bit 2 ignored
``sl_crd_read_valid``    out  1      answer to a configuration write or group read
``sl_crd_read_data``     out  32     group read answer, 0 for a write
``sl_rtx_valid``         out  1      retransmit request present
``sl_rtx_data``          out  64     retransmit request with group bits 10:9 at
                                     0, which the top sets to the slice number
``sl_tmr_valid``         out  1      timer write present
``sl_tmr_op``            out  2      0 disarm, 1 arm, 2 back off
``sl_tmr_group``         out  9      group bits 8:0
``sl_tmr_psn``           out  24     guarded PSN
``sl_tmr_retry``         out  3      retry count for a back off
``sl_tmr_done``          out  1      an expiry has been decided
=======================  ===  =====  ==============================================

The fields of an issue depend on its kind as listed below.

=====================  ============  ============  ================================
Kind                   Receiver      PSN           Bitmap
=====================  ============  ============  ================================
0 transmit             ignored       ignored       ignored
1 ACK                  receiver      PSN           ignored
2 NACK                 receiver      PSN           loss bitmap
3 CNP                  ignored       ignored       ignored
4 expiry               ignored       guarded PSN   bits 2:0 retry count
5 configuration write  ignored       start PSN     bits 23:8 mask, bit 7 active,
                                                   bits 6:0 W
6 group read           ignored       ignored       bit 0 selects GROUP_STATE (0)
                                                   or GROUP_COUNTERS (1)
=====================  ============  ============  ================================

The status bits are set as follows. Bit 0 is set for a transmit, ACK, NACK
or CNP to an inactive group. Bit 1 is set for a refused transmit, and bit 2
for an ignored ACK or NACK. Pseudo-events never set a status bit.

3. Events
=========

An event is transferred at a rising edge of ``clk`` at which ``evt_valid`` and
``evt_ready`` are both high, and ``evt_data`` is sampled only then. The block
does not require ``evt_valid`` to be held until the transfer.

``evt_ready`` does not depend on ``evt_valid``. It is never high in two
consecutive cycles, and between two core resets any two cycles in which it is
high are an even number of cycles apart. With ``evt_valid`` held high and no
other limit, an event is accepted every two cycles. ``evt_ready`` is low
during core reset and the clear sequence, while a retransmit queue is nearly
full, and in a slot that a pseudo-event takes for itself (specification,
section 6.1). A queue counts as nearly full when its used entries plus the
NACKs and expiries issued to its slice in the last eight cycles exceed 252,
which is 256 less a reserve of four for the issues of two slots and the
one-cycle lag of this registered test. The used entries are the requests in
the queue's SRAM and its input register, and not those in its output
registers.

4. Credits
==========

``crd_valid`` is high for one cycle per credit, and ``crd_data`` is valid in
that cycle only. Credits have no ready. ``crd_valid`` may be high in every
cycle, so the scheduler must take one credit per cycle.

An event accepted in cycle 0 has its credit in cycle 11, or in cycle 12 when
another slice's credit leaves first in cycle 11. Every transmit, ACK, NACK and
CNP to an active group yields exactly one credit, and every expiry to an
active group yields one more. Credits of one group leave in the order of its
events.

5. Retransmit requests
======================

A request is transferred at a rising edge of ``clk`` at which ``rtx_valid``
and ``rtx_ready`` are both high. Once ``rtx_valid`` is high, ``rtx_valid`` and
``rtx_data`` hold until the transfer, except in a core reset. ``rtx_valid``
does not depend on ``rtx_ready``, and a request can be transferred in every
cycle. ``rtx_ready`` may stay low for any time. No request is lost or
duplicated, because events stop being accepted before any queue overflows.
Requests of one group leave in the order they were made.

6. Register ring
================

6.1 Frames
----------

A frame is four words on consecutive cycles of ``ring_clk`` with the valid
signal high throughout. Frames may follow each other without a gap, and a
frame is never interrupted. The node handles a frame as below.

* A request with hop count 0 is taken and not forwarded.
* A request with a hop count above 0 is forwarded with the hop count
  decremented by one.
* A response is forwarded unchanged.

A forwarded word leaves on ``ring_out_*`` one cycle after it arrived on
``ring_in_*``. The node sends its response when no frame is being forwarded
and its buffer is empty. A frame that starts to arrive while the response is
sent is held in the one-frame buffer, and its words then leave up to four
cycles later than usual, one cycle less for each idle input cycle.

The response to a taken request has kind 2 (OK) or 3 (error), hop count 0,
and the tag and address of the request. Its data is the read data, or 0 for a
write or an error. It starts within 200 ``ring_clk`` cycles after the last
word of the request, provided the ring then leaves the node one idle input
cycle for each word held in its buffer.

6.2 Register map
----------------

The registers are 32 bits wide and live in the core domain. They are listed
below, with g the group number from 0 to 2047. Bits not listed read 0 and are
ignored on writes.

=============  ===============  ======  ==========  ======================================
Address        Name             Access  Reset       Contents
=============  ===============  ======  ==========  ======================================
0x0000         ID               RO      0x524D4301  block identifier
0x0001         STATUS           RO      0           bit 0 core ready (clear ended)
0x0002         TIMEOUT          RW      28          bits 10:0 timeout in walker laps,
                                                    0 acts as 1, above 1023 as 1023
0x0003         GROUP_MASK       RW      0x0000FFFF  bits 15:0 receiver mask for the next
                                                    GROUP_CONFIG write
0x0010         EVENTS           RO      0           events accepted
0x0011         CREDITS          RO      0           credits sent
0x0012         RETRANSMITS      RO      0           retransmit requests transferred
0x0013         EXPIRIES         RO      0           expiries nominated
0x0014         DROPPED          RO      0           events to inactive groups
0x0015         REFUSED          RO      0           refused transmits
0x0016         IGNORED          RO      0           ignored ACKs and NACKs
0x1000 + g     GROUP_CONFIG     WO                  bit 31 active, bits 30:24 W, bits 23:0
                                                    start PSN, mask from GROUP_MASK
0x1000 + g     GROUP_STATE      RO                  bit 31 active, bits 30:24 W, bits 23:0
                                                    next PSN
0x2000 + g     GROUP_COUNTERS   RO                  bits 31:16 refused, bits 15:0 ignored
=============  ===============  ======  ==========  ======================================

A write to 0x1000 + g is GROUP_CONFIG and a read of it is GROUP_STATE.
GROUP_CONFIG, GROUP_STATE and GROUP_COUNTERS run as pseudo-events in the
group's slice. Every counter wraps and is cleared by a core reset. Any other
address, a write to a read-only register and a read of a write-only register
are answered with error and change nothing.

7. Slice issue and results
==========================

The top issues at most one pseudo-event or event to a slice per slot, with
``sl_evt_valid`` high for that one cycle and every ``sl_evt_*`` field valid
with it. The slice has no phase input. Issues to a slice are an even number
of cycles apart, and either phase may be used after the slice's reset. The
slice never refuses an issue, and the top issues nothing while
``sl_evt_ready`` is low.

The results of an issue appear 8 cycles after the cycle in which it was on
``sl_evt_*``. ``sl_crd_stat_valid`` pulses for every issue, and the other
valid signals pulse only for the results that the issue makes.
``sl_tmr_done`` pulses for every expiry, whether or not it writes the timer.

8. Resets at the ports
======================

During a core reset, ``crd_valid`` and ``rtx_valid`` are low from the third
``clk`` edge after ``rst_n`` falls at the latest. The reset reaches their
registers on the first edge in RTL simulation, but the reset net in the
layout is timed to two periods (specification, section 10), so only the
third edge is guaranteed. ``evt_ready`` is low until the clear
sequence has ended (specification, section 10). An event offered in the cycle
in which ``rst_n`` falls is lost with the rest of the core state. The first
cycle in which ``evt_ready`` is high accepts an event normally.

During a ring reset, ``ring_out_valid`` is low and ``ring_in_valid`` is
ignored. The node leaves reset on the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and takes a frame whose first word arrives in the next
cycle.

9. Requests that meet
=====================

The outcome wherever two requests can meet on one group, queue or register is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Events for one group in consecutive slots
     - The later event sees the earlier one's update through the one-slot
       bypass. Results equal processing in acceptance order.
   * - Events for one group further apart, or for different groups
     - Each event reads the state that all earlier issues left. Results
       equal processing in acceptance order.
   * - A pseudo-event and an event for the same group
     - They are never issued in the same slot. Each sees the full effect of
       the other if it is issued later. Which goes first is free and
       depends on traffic.
   * - An expiry nomination and a ring request, both waiting
     - They alternate when both can issue. A ring request never waits
       behind an expiry that lacks a queue entry.
   * - A configuration write racing events of its group
     - Events issued before the write see the old configuration and events
       issued after it see the new one. Every event accepted after the
       response frame has started sees the new configuration.
   * - A configuration write racing a pending expiry of its group
     - The expiry is decided against the new state. It disarms the timer
       when nothing is outstanding, and it can request the new base when
       its guard happens to equal it.
   * - A configuration write with requests or credits of its group in
       flight
     - The write changes only the group's sequence entry, bitmap and
       timer. Requests already made stay in their queue and are sent, and
       the credits of
       events issued before the write leave with the state those events
       saw.
   * - A GROUP_MASK write and the next GROUP_CONFIG write
     - The ring takes one request at a time, so the configuration uses the
       mask of the last GROUP_MASK write answered before it.
   * - A GROUP_STATE or GROUP_COUNTERS read racing events of its group
     - The read is a pseudo-event. It answers with the entry as every issue
       before it left it, and no later issue changes the answer. Which
       events precede it is free.
   * - A counter read racing events
     - The value is the count at some cycle while the read executes.
   * - A TIMEOUT write racing timer writes
     - A timer write takes the TIMEOUT value in force in the cycle after
       its slice reported it, or a cycle later when another slice's write
       goes first, and the lap count of the following cycle, in which it is
       written. Entries written before keep their deadlines.
   * - Timer writes from several slices in one cycle
     - They belong to different groups and are written one per cycle,
       lowest slice first.
   * - A timer write and a walker read of one entry
     - The write goes first. A read taken before the write can lead to a
       nomination only when the group is not in the outstanding-expiry
       table, and the expiry rules then find its guard stale or nothing
       outstanding.
   * - The last ACK racing a nomination of its group
     - When the ACK is issued first, the expiry finds nothing outstanding
       and disarms. When the expiry is issued first, it requests the base
       and backs off, and the ACK then disarms. No unsent PSN is requested
       and the timer ends disarmed.
   * - An event that moves the base racing a nomination of its group
     - When the event is issued first, it arms the timer with the new base
       as guard, and the expiry finds its guard stale and writes nothing.
       When the expiry is issued first, it requests the old base and backs
       off, and the event then arms the timer again. Either way the expiry
       yields one credit, since its group is active.
   * - A NACK and an expiry of one group, or two NACKs
     - Each is decided in issue order against the state that the earlier
       one left, and each can make a request. Requests are not merged, so
       the packet builder can receive the same PSN twice, for example the
       base from a NACK that does not move the base and again from the
       expiry that guards it.
   * - A due timer entry whose group has an expiry pending
     - It is not nominated. The group leaves the table only after its
       expiry's timer write has been applied, so one loss never yields
       two requests from one timer entry.
   * - Two slices' credits in one cycle
     - Round robin sends one and the other in the next cycle, so
       ``crd_valid`` is high in both. Their order is free.
   * - Requests ready in several queues
     - Round robin over the four queues, one per cycle. The order across
       groups of different slices is free.
   * - A NACK or expiry while ``rtx_ready`` is held low
     - Queue entries are reserved for every issue that can make a request,
       so no request is lost. ``evt_ready`` falls before any queue is full.
   * - A ring request during core reset or the clear sequence
     - Answered with error and not executed. During the reset the error
       is given at once, within the response time of section 6.1.
   * - A ring request executing when the core is reset
     - Answered with error at once, or with its own answer when the core
       completed it before the reset. A response that the core has given
       is kept until the node has read it. The request is never executed
       after the reset.
   * - A ring request in the first cycles after the clear ends
     - A request whose handshake reaches the core before the clear ends is
       answered with error, and one that reaches it later is executed. Every
       request whose last word arrives after ``evt_ready`` has risen is
       executed.
   * - A ring reset with a response pending
     - A request is taken for execution at the second rising edge of
       ``ring_clk`` after its last word arrives. A ring reset asserted
       before that edge loses it, and it is neither executed nor answered.
       The core still executes a taken request and does not acknowledge
       it, since it sees the request fall during the reset. A request for
       this node that arrives after the ring reset, while the core is still
       finishing the old one, waits until that execution ends and is then
       executed and answered as usual. A group request can wait up to 256
       slots for its slice, so the wait is at most about 520 core cycles.
   * - A request for this node close behind another
     - Answered with error when its last word arrives before the last word
       of the previous response has left. A later one is executed.
   * - A frame arriving while the node sends its response
     - Held in the one-frame buffer and forwarded after the response.
