===========================
Calella-RMC Specification
===========================

1. Design
=========

Calella-RMC tracks the acknowledgments of reliable-multicast traffic for one
400 Gb/s port of an AI training NIC. It holds 2,048 multicast groups, each
with up to 16 receivers and a window of 64 packets. The transport engine
reports transmits, ACKs, NACKs and congestion notifications (CNP) as 128-bit
events. The block answers each event with a window credit to the packet
scheduler, and it sends retransmit requests to the packet builder when packets
are lost. The NIC has two ports and one block per port.

The block is hardened on ASAP7 in two levels. The slice holds 512 groups and is
hardened once and placed four times. The top dispatches events by group,
merges the results of the slices, walks the retransmit timers and hosts a node
of the register ring.

The two levels are listed below.

=====  ===========  =================  ==========================================
Level  Module       Planned size       Macros
=====  ===========  =================  ==========================================
top    calella_rmc  14,000 instances   4 x fakeram_256x64, 1 x fakeram7_2048x39,
                                       4 x rmc_slice (u_slice0 to u_slice3)
slice  rmc_slice    30,000 instances   18 x fakeram_256x128
=====  ===========  =================  ==========================================

The planned sizes are those of the first synthesis at RECEIVERS = 16. The
estimate before it was 35,000 instances for the top and 60,000 for each slice.

The parameter RECEIVERS sets the receiver slots per group. It is 16 as planned
and may be set from 8 to 16. It scales the receiver datapath of the slice, and
the macro set never changes with it. Receivers numbered RECEIVERS and above are
always inactive. A slice that synthesizes above about 110,000 cells cannot be
signed off on the build machine, and RECEIVERS may then go below 8.

The block takes one event every two cycles of its 1.17 GHz clock while
the events spread over more than one slice. While every event targets one
slice, each expiry or group access of that slice waits 256 slots and then
costs one slot, so the rate falls below one event every two cycles, which
misses the requirement (section 6.2). The credit of an event leaves 11
cycles after the event is accepted.

2. Formats
==========

2.1 Event
---------

An event arrives on ``evt_data`` in the layout below. Reserved bits are
ignored.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
1:0      opcode       0 transmit, 1 ACK, 2 NACK, 3 CNP
15:2     reserved
26:16    group        bits 26:25 (group bits 10:9) select the slice
31:27    reserved
35:32    receiver     ACK and NACK only
39:36    reserved
63:40    PSN          ACK and NACK only
127:64   loss bitmap  NACK only. Bit i = 1 means PSN - i is lost, and 0
                      means it was received.
=======  ===========  =====================================================

2.2 Credit
----------

A credit leaves on ``crd_data`` in the layout below. It describes the group
after the event has been applied.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
10:0     group
34:11    base          oldest PSN not acknowledged by every active receiver
41:35    outstanding   next - base, 0 to 64
49:42    credits left  base + W - next, two's complement, -63 to 64
50       refused       the event was a transmit that was not granted
63:51    zero
=======  ============  ====================================================

A granted transmit took PSN base + outstanding - 1. The credits left are
negative after a CNP has halved W below the outstanding count.

2.3 Retransmit request
----------------------

A retransmit request leaves on ``rtx_data`` in the layout below.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
10:0     group
34:11    first       first PSN to resend
63:35    mask        bit j (0 to 28) = 1 asks for PSN first + 1 + j
=======  ==========  ======================================================

2.4 Sequence entry
------------------

Each group has one 128-bit sequence entry, laid out as below.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
23:0     next          PSN of the next granted transmit
30:24    W             window size, 1 to 64
46:31    mask          bit r = 1 when receiver r is active
47       active        the group is configured
54:48    grant count   grants since the last CNP or window growth
70:55    refused       refused transmits, wraps at 16 bits
86:71    ignored       ignored ACKs and NACKs, wraps at 16 bits
127:87   zero
=======  ============  ====================================================

2.5 Timer entry
---------------

Each group has one 39-bit timer entry, laid out as below.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
0        armed
3:1      retry         retry count, saturates at 7
14:4     deadline      walker lap, modulo 2^11
38:15    guard         guarded PSN
=======  ============  ====================================================

2.6 Ring frame
--------------

A ring frame is four 16-bit words on consecutive ``ring_clk`` cycles with the
valid signal high. Its words are listed below.

====  =======  ==========  ================================================
Word  Bits     Field       Meaning
====  =======  ==========  ================================================
0     15:14    kind        0 read request, 1 write request, 2 response OK,
                           3 response error
0     13:8     hop count   nodes still to pass before the addressed one
0     7:0      tag         echoed in the response
1     15:0     address     register address
2     15:0     data high   data bits 31:16
3     15:0     data low    data bits 15:0
====  =======  ==========  ================================================

The data words of a read request are ignored. A response carries the read
data, or 0 for a write or an error.

3. Group state and events
=========================

3.1 Bitmap, window and base
---------------------------

The bitmap of a group holds one bit for each receiver and packet slot, and the
slot of a PSN is its bits 5:0. A bit is 0 only while its packet is outstanding
and not yet acknowledged by that receiver. Free slots, and every slot of an
inactive receiver, read 1. The next PSN (next) is the PSN that the next
granted transmit takes. Only the 64 PSNs from next - 64 to next - 1 can be
outstanding, so each of them owns one slot.

All PSN arithmetic is modulo 2^24. A PSN p is in window when
(next - 1 - p) mod 2^24 < 64, which is when it lies from next - 64 to
next - 1.

For each active receiver the scan finds the offset of its first 0 bit in
circular order starting at slot(next), or 64 when it has none. Offset k stands
for PSN next - 64 + k. Every slot older than a receiver's oldest
unacknowledged packet reads 1, so the first 0 is that packet. With k the least
offset over the active receivers, the base is next - 64 + k. When nothing is
outstanding k is 64 and the base equals next. The base is computed anew for
every event and is never stored.

3.2 Transmit and window growth
------------------------------

A transmit is granted only when every active receiver has acknowledged every
PSN up to next - W. This is the AND over the active receivers of the 65 - W
slots starting at slot(next), which hold the PSNs from next - 64 to next - W.
The test reads the merged word in the update stage, after the same-group
bypass, so it sees every earlier event of the group. A granted transmit clears
slot(next) for each active receiver, increments next and increments the grant
count. When the grant count reaches W it returns to 0, and W grows by 1 if it
is below 64. A refused transmit changes only the refused counter, and its
credit has the refused bit set. The receiver and PSN fields of a transmit are
ignored.

3.3 ACK
-------

An ACK from receiver r for PSN p sets the bits of r for every PSN from
next - 64 to p, provided p is in window. An ACK whose PSN is not in window is
ignored as a whole and counted, because its bits would fall on the slots of
live packets or of packets not yet sent. An ACK from an inactive receiver
changes no bit.

3.4 NACK
--------

A NACK from receiver r carries p, the highest PSN that r has seen, and a loss
bitmap b in which bit i describes PSN p - i. A NACK whose p is not in window
is ignored as a whole and counted. Otherwise, for each i from 0 to 63 with
q = p - i in window, b[i] = 0 sets the bit of r for q and b[i] = 1 marks q
lost. A NACK never changes a bit above p. A NACK from an inactive receiver
changes no bit, but the PSNs that it marks lost are still requested as below.

After the update, a retransmit request is made for the lost PSNs from the base
to next - 1, using the base after the update. Its first PSN is the lowest such
PSN, and mask bit j is 1 when PSN first + 1 + j is also lost and below next. A
NACK yields at most one request, and none when no lost PSN lies from the base
to next - 1. Lost PSNs beyond the mask are requested by a later NACK or
expiry. Lost PSNs below the base were acknowledged by every active receiver
and are never requested.

3.5 CNP
-------

A CNP halves W, rounding down and never below 1, and sets the grant count to
0. Its receiver and PSN fields are ignored.

3.6 Expiry
----------

An expiry is a pseudo-event issued by the timer walker. It carries the guarded
PSN g and the retry count c of the timer entry, and it changes no bit of the
bitmap. It is decided as below.

* When nothing is outstanding (base = next), the timer is disarmed.
* When g equals the base, a retransmit request is made with first = base. Mask
  bit j is 1 when PSN base + 1 + j is below next and some active receiver
  has not acknowledged it. The timer then backs off with retry
  min(c + 1, 7).
* When g is any other PSN, nothing is written, because progress has re-armed
  the timer since the entry was read.

3.7 Configuration and group read
--------------------------------

A configuration write is a pseudo-event. It sets next to the start PSN, W to
the given value (0 reads as 1 and values above 64 read as 64), and the mask
and active flag as given. It clears the grant count and both group counters,
sets all 1,024 bitmap bits of the group to 1 and disarms the timer. Mask bits
for receivers numbered RECEIVERS and above are stored as 0. A group read is a
pseudo-event that reads the sequence entry and writes nothing. Both are
answered to the ring node, and neither yields a credit.

3.8 Credits, drops and counters
-------------------------------

Every transmit, ACK, NACK and CNP to an active group yields exactly one
credit. This includes refused transmits and ignored ACKs and NACKs, whose
credit shows the unchanged state. An expiry to an active group also yields one
credit. Events to an inactive group are dropped and counted, and yield no
credit, request or timer write. An expiry to an inactive group writes nothing
and is not counted as a drop.

The sequence entry counts refused transmits and ignored ACKs and NACKs for its
group. The top counts accepted events, credits, requests, nominated expiries,
drops, refused transmits and ignored ACKs and NACKs for the whole block.

4. Timers
=========

4.1 Walker
----------

The timer macro holds one entry per group, in the row of its group number. The
walker reads one entry per slot in group order and wraps after group 2047. The
11-bit lap counter (now) increments at every wrap. A lap takes 4,096 cycles
(3.50 us) when no timer write delays the walker.

The timeout T is the TIMEOUT register in laps, where 0 acts as 1 and values
above 1023 act as 1023. The default of 28 laps is 97.9 us. An entry is due
when it is armed and (now - deadline) mod 2^11 < 1024, so a deadline at most
1023 laps ahead is never taken as already passed. An armed entry becomes due
between T - 1 and T + 1 laps after it was written, depending on where the
walker stood.

A due entry is nominated unless its group is already in the outstanding-expiry
table. Its group, guard and retry count enter the nomination FIFO, and its
group enters the table. The table has 8 entries. The walker stays on an entry
while the nomination FIFO or the table is full. The walker starts only after
the clear sequence (section 10) and never writes.

4.2 Timer writes
----------------

Every timer write comes from the slice that owns the group and is decided in
the result stage. The three operations are listed below.

============  =====  ===========  =================================  =========
Operation     Armed  Retry        Deadline                           Guard
============  =====  ===========  =================================  =========
disarm        0      0            0                                  0
arm           1      0            now + T                            new base
back off      1      min(c+1, 7)  now + min(T << retry, 1023)        base
============  =====  ===========  =================================  =========

The operation of an issue is chosen by the first row of the table below that
applies.

=========================================================  ==================
Case                                                       Timer write
=========================================================  ==================
configuration write                                        disarm
event to an active group leaves nothing outstanding        disarm
event makes progress (base after differs from base         arm
before), or a granted transmit found nothing outstanding
expiry finds nothing outstanding                           disarm
expiry guards the current base                             back off, with a
                                                           request
expiry guards any other PSN                                none
=========================================================  ==================

A group with steady progress is re-armed by its own events and never
nominated, so only a real loss costs a slot. The base before an event comes
from the per-slot AND registered in the update stage.

Timer writes enter a timer write queue in the order they are decided, and the
queue has priority over the walker's reads. The timer macro performs one
access per cycle. At most two issues are made per slot (section 6.1), so at
most two writes are decided per slot, and the walker loses a slot only when
both fall in one.

4.3 Outstanding expiries
------------------------

A group leaves the outstanding-expiry table when its slice has reported the
expiry decided (``sl_tmr_done``) and every timer write decided up to then has
been written to the timer macro. The release passes through the timer write
queue behind those writes and takes effect in the cycle after the last of
them. A walker read is decided in the cycle after it, against the table as it
stands then. A read taken before the back-off write of an expiry therefore
finds the group still in the table, and one timer entry never yields a second
expiry until the first has been applied.

A nomination that was read before a progress write can still reach the slice.
The rules of section 3.6 then find the guard stale or nothing outstanding, and
the nomination costs one slot and writes at most a disarm.

5. Slice pipeline
=================

5.1 Slots and SRAM schedule
---------------------------

A slot is two cycles. A free-running phase bit in the top, reset to 0, marks
the first cycle of every slot, and the top issues to the slices in it. A slice
takes at most one issue per slot and never stalls an issue once it has
entered. Every SRAM is single-ported. Reads happen on the odd edges of the
table below and writes on the even edges, so each macro serves one read and
one write per slot.

Bit 0 of the group selects one of two banks and bits 8:1 select the row. An
issue reads the eight bitmap macros and the sequence macro of its bank, and
writes back those it changes. The eight bitmap macros of a bank deliver the
group's 1,024-bit word (16 receivers x 64 slots), and the bank select feeds
both banks into one scan and minimum tree.

5.2 Stages
----------

The stages are listed below. Edge 1 ends the cycle in which ``evt_valid`` and
``evt_ready`` are both high (cycle 0), and edge n ends cycle n - 1.

====  =====================  ==============================================
Edge  Register               Work in the cycle before the edge
====  =====================  ==============================================
1     top input              capture of ``evt_data``
2     slice issue            transfer to the slice, pseudo-event select,
                             same-group compare
3     SRAM read              address and enable to 18 macros
4     read data              macro access, bank select
5     update U               same-group bypass, window test, update of
                             bitmap and sequence entry
6     first zero             offset of each receiver's first 0 bit, U
                             written back to the SRAM on this edge
7     minimum, first half    16 offsets to 4
8     base                   4 offsets to 1, base PSN
9     slice results          credit, status, retransmit request, timer
                             write, expiry done, ring answer
10    credit merge           top, FIFO per slice and round robin
11    credit output          ``crd_valid`` and ``crd_data``
====  =====================  ==============================================

All results of one issue leave the slice in the same cycle, after edge 9.

5.3 Same-group bypass and the U loop
------------------------------------

An issue that follows its predecessor for the same group by exactly one slot
reads the SRAM at its edge 3, which is the predecessor's edge 5, one edge
before the predecessor's write lands. Its update then selects the
predecessor's U register in place of the read data. An issue two or more slots
later reads after the write, so this one-slot bypass is the only bypass of the
pipeline. Every stored field of an issue is computed in the cycle before
edge 5. The only same-group feedback loop therefore runs from U through the
bypass multiplexer, the window test and the update back to U. It is timed as a
one-cycle path with no multicycle exception.

The bypass select is a group compare registered at edge 2. It is replicated
for each receiver lane because it fans out across 1,024 bits. The update stage
also registers the per-slot AND of the merged word before the update. Its
first zero gives the base before the issue, which the result stage compares
with the new base to detect progress.

5.4 Credit latency
------------------

An event accepted in cycle 0 has its credit on ``crd_valid`` and ``crd_data``
in cycle 11. That is one cycle inside the specification's limit of 12 cycles.
When two slices produce a credit in the same cycle, one of them waits one
cycle, so every credit leaves within 12 cycles. No stage may be added to this
path without removing another.

6. Top
======

6.1 Admission and pseudo-events
-------------------------------

The input register accepts at most one event per slot, always in the same
phase, so ``evt_ready`` is never high in two consecutive cycles. With
``evt_valid`` held high and no other limit, one event is accepted every two
cycles. ``evt_ready`` is low in the following cases:

* during core reset and the clear sequence,
* while any retransmit queue lacks a free entry for every request that issues
  in flight could still make,
* in a slot that a pseudo-event takes for itself.

An issue that can make a request (a NACK or an expiry) reserves an entry of its
slice's queue when it is accepted or issued. The reservation is released when
its request is written or when the slice decides it without one.
Pseudo-events reserve entries exactly as events do, and an expiry waits in the
nomination FIFO until its slice's queue can take its request.

Expiry nominations and ring requests to groups are pseudo-events. They wait in
separate queues and alternate when both can issue, so a ring request never
waits behind an expiry that lacks a queue entry. A pseudo-event is issued in a
slot with an event for another slice, or in a slot with no event. One that has
waited 256 slots takes the next slot for itself, with ``evt_ready`` low, and
the next such slot comes at least 256 slots later. At most two issues are
therefore made per slot, one event and one pseudo-event.

6.2 Throughput
--------------

A minimum RoCEv2 acknowledgment takes 86 byte times on the wire (a 66-byte
frame with preamble and gap), so a 400 Gb/s port carries at most 581.4 M of
them per second. The rates are compared below.

=========================================  ==================  ============
Case                                       Events per second   Cycles/event
=========================================  ==================  ============
slots at 0.854 ns, one event per slot      585.5 M             2.000
hot group with its own expiries and reads  585.0 M             2.0016
one slot in 256 taken by a pseudo-event    583.2 M             2.008
minimum-size acknowledgments at 400 Gb/s   581.4 M             2.014
=========================================  ==================  ============

The slot rate is 0.70% above the acknowledgment rate. A pseudo-event costs a
slot only when 256 slots passed without a chance to share one, so traffic
without loss or configuration keeps every slot. The testbench's loss
workload, whose expiries fall in slices with free slots, runs at 2.0000
cycles per event. While every event targets one slice, each expiry or group
access of that slice, of any of its groups, waits 256 slots and then costs
one slot, so the rate falls below one event every two cycles. This misses
the requirement. The testbench's hot group (W 64, TIMEOUT 1, one receiver
that never acknowledges, a group read every 1,500 to 2,500 cycles) had 3
expiries and 10 reads in 32,024 cycles and ran at 2.0016 cycles per event.

6.3 Credit merge
----------------

Each slice's credits enter a FIFO of 4 entries, and the merge sends one credit
per cycle, taking the slices in round-robin order. Credits carry no ready, and
``crd_valid`` may be high in every cycle. An event and a pseudo-event issued in
the same slot to two slices produce two credits in one cycle, and they leave
in consecutive cycles. Credits of one group leave in the order of its events.
Across groups the order is free.

6.4 Retransmit queues
---------------------

Each slice has its own queue, a fakeram_256x64 FIFO of 256 requests with a
small register FIFO at its output, written and read on alternate edges. The
output takes the four queues in round-robin order. ``rtx_ready`` drives only
the load enables of the output register and a one-entry skid register at the
east edge. The round robin sees only the skid register, so ``rtx_data`` holds
while ``rtx_ready`` is low. Requests of one group
leave in the order they were made.

6.5 Register ring node
----------------------

The ring node runs on ``ring_clk``. A request with hop count 0 is taken by the
node. A request with a hop count above 0 is forwarded with the hop count
decremented, and responses are forwarded unchanged. Forwarding delays each
word by one cycle. The node takes one request at a time. A request for the
node whose last word arrives before the last word of the previous response
has left is answered with error, and a later one is executed.

A taken request crosses to the core through a synchronized handshake. Its
fields are held stable until the core has acknowledged it, so only the request
and acknowledge flags pass through synchronizers. The core executes register
accesses directly and group accesses as pseudo-events (section 3.7), and
returns the data and status the same way. The node then sends a response frame
with kind 2 or 3, hop count 0, and the tag and address of the request. A frame
that starts to arrive while the node sends its response is held in a
one-frame buffer and forwarded after it. The register map is given in the
interface specification.

6.6 Counters
------------

The top holds the 32-bit counters of the register map. They wrap, and a core
reset clears them. A ring read returns the value at some cycle while the
read executes.

7. Memory map
=============

Every macro sits behind a wrapper (rmc_sram_256x128, rmc_sram_256x64,
rmc_sram_2048x39) with a chip enable, a write enable, and read data valid in
the cycle after a read. The wrappers carry simulation models of their own,
because the kit's models OR the write data into the array. The contents are
listed below.

========================  =======  ========================================
Memory                    Macros   Row contents
========================  =======  ========================================
slice bitmap, bank b      8 each   macro k, row = group bits 8:1 of the
                                   groups with bit 0 = b. Bits 63:0 hold
                                   receiver 2k and bits 127:64 receiver
                                   2k + 1, bit s of each half for slot s.
slice sequence, bank b    1 each   sequence entry (section 2.4), same row
top timer                 1        timer entry (section 2.5), row = group
top retransmit queue i    4        FIFO of requests from slice i
                                   (section 2.3)
========================  =======  ========================================

A slice event reads 9 x 128 = 1,152 bits from one bank. The 18 slice macros
cover 18 x 16.72 x 84.0 = 25,281 um2.

8. Protocol models
==================

.. include:: protocol_models.rst

9. Clocks, modes and constraints
================================

9.1 Clocks
----------

The clocks are listed below. Uncertainty is 25 ps for setup and 8 ps for hold
on every clock in every mode.

============  ===================  =====================  ===================
Clock         Period, func modes   Period, shift modes    Relation
============  ===================  =====================  ===================
clk           0.854 ns (1.17 GHz)  10 ns                  root of the tree
ring_clk      10 ns                10 ns                  asynchronous to clk
============  ===================  =====================  ===================

9.2 Modes and derates
---------------------

Each level has one constraint set for four sign-off modes, which differ in
case analysis and derates. The modes are listed below.

============  ===================  =============  ============  ===========
Mode          scan_en, test_mode   Cell derate    Net derate    Corners
                                   late / early   late / early
============  ===================  =============  ============  ===========
func          0, 0                 1.113 / 0.95   1.05 / 0.95   SS, TT, FF
func_fresh    0, 0                 1.05 / 0.95    1.05 / 0.95   SS, FF
shift         1, 1                 1.113 / 0.95   1.05 / 0.95   SS, TT, FF
shift_fresh   1, 1                 1.05 / 0.95    1.05 / 0.95   SS, FF
============  ===================  =============  ============  ===========

The late factor 1.113 is the 5% OCV times the 6% aging derate (1.05 x 1.06).
It applies to every cell, the clock path included, so the FF corner of the
aged modes checks hold with clock-path cells 6% late. The SRAM timing views
are typical only, so the macros take 1.166 late (1.10 x 1.06) in the aged
modes, 1.10 late in the fresh modes and 0.90 early in all. The 218 ps access
time of a fakeram_256x128 is therefore timed as 254 ps in the aged modes,
which leaves 854 - 25 - 254 = 575 ps of the read-data cycle for the lane wire,
the bank select and the register setup.
Timing figures that rest on these views are estimates. The slow corner is SS
at 0.63 V and 100 C.

9.3 Port budgets
----------------

Top port delays are counted from the clock at the registers of the
neighboring blocks, which share the clock root and its 650 ps insertion delay.
Every minimum delay is 0. Inputs are driven by BUFx2_ASAP7_75t_R, outputs
drive 4 fF, and credits and retransmit requests drive 8 fF. Every output is
driven straight from a register. The budgets in the functional modes are
listed below with the time left inside the block (period less delay and setup
uncertainty).

=======================================  ==========  ====================
Ports                                    Delay       Left inside
=======================================  ==========  ====================
``evt_valid``, ``evt_data`` (in)         340 ps      489 ps
``evt_ready`` (out)                      340 ps      489 ps
``crd_valid``, ``crd_data`` (out)        385 ps      444 ps
``rtx_valid``, ``rtx_data`` (out)        470 ps      359 ps
``rtx_ready`` (in)                       470 ps      359 ps
``ring_*`` (in and out, ring_clk)        4 ns        5.975 ns
``scan_in``, ``scan_out`` (shift modes)  4 ns        5.975 ns
=======================================  ==========  ====================

The event input registers sit at the spine end of the west channel, so the
input budget covers the channel wire of about 260 um. A register at the west end would
leave the whole issue wire to the farthest east slice, about 450 um, for one
cycle, and that wire alone took 1.28 ns at placement. The output registers sit
at the east end of the east channel, because a retransmit output register in
the spine would have about 30 ps to spare after 245 um of channel wire.

Slice port budgets follow from the top floorplan. An issue leaves the top's
input register at the spine end of the west channel and passes the
pseudo-event select in the spine, and the farthest slice pin is about 254 um
away (104 um across and 149 um along the spine), which takes about 270 ps. A result
leaves a register beside the slice pins and crosses up to 150 um of spine. The
slice therefore gets the budgets below in the functional modes, and 4 ns on
its scan ports in the shift modes.

=============================================  ==========  ================
Slice ports                                    Delay       Left inside
=============================================  ==========  ================
``sl_evt_*`` (in)                              400 ps      429 ps
``sl_evt_ready``, ``sl_crd_*``, ``sl_rtx_*``,  550 ps      279 ps
``sl_tmr_*`` (out)
=============================================  ==========  ================

Flat timing across the two levels checks these budgets.

Every data input of the top must also hold with an ideal edge at the port
(no driving cell), with the hold uncertainty in, by at least 5 ps at every
corner and mode, so that the block's input hold does not rest on the driver
that the chip picks. The sign-off run keeps the BUFx2 driver above, so the
project's flat timing measures the ideal edge in scenes of its own.

9.4 Transitions and cell mix
----------------------------

Maximum transition is 60 ps on clock nets and 120 ps on data nets at every
corner. SLVT cells make up at most 35% of the instances of each level.

The clock limit holds at every pin that a clock reaches: buffer and gate
inputs and outputs, register and SRAM clock pins. At the top, the tree
builder can leave a leaf buffer beside the spine's SRAMs far from its loads,
so after the tree a load whose estimated transition at SS comes near the
limit is fed through buffers of its own along the wire, one for every
60 um. The flat timing over both levels checks the limit at every
clock-path pin in each mode and corner.

9.5 Timing exceptions
---------------------

The design has three kinds of timing exception, each for the reason given.

* ``clk`` and ``ring_clk`` are asynchronous clock groups. Every crossing passes
  a flag through an rmc_sync two-flop synchronizer, and the data that goes
  with the flag is held stable until the flag has been acknowledged.
* Paths from ``rst_n`` and ``ring_rst_n`` have a maximum delay and no hold
  check. Both assert asynchronously into an rmc_reset_sync, and the release is
  timed from its output flop. While ``test_mode`` is high, and in the layout
  flow where it is free, ``rst_n`` also reaches the synchronously reset
  registers through the synchronizer's bypass, so it is bounded to two core
  periods and takes hold from the third edge after assertion. In the
  functional modes the bypass is cut and the bound reaches only the
  synchronizer's clear. The slice reset
  pins are bounded to three periods, because every slice synchronizes the
  reset again and ``evt_ready`` waits for every slice's ``sl_evt_ready``.
  They have no hold check, for this reason. In the functional modes a slice
  reset pin reaches only the asynchronous clears of the slice's two
  synchronizer flops, which the slice's sign-off crossing check confirms.
  Assertion is asynchronous, so a hold miss cannot delay it. At release the
  second flop samples the first flop's 0, so only the first flop can resolve
  late, and a miss moves that slice's release by at most one cycle. The
  slice's 256-cycle clear then ends one cycle earlier or later, still far
  inside the top's 2,048-cycle timer clear, and ``evt_ready`` waits for both.
  The core reset run checks that ``evt_ready`` rises only after every clear.
* ``scan_en`` and ``test_mode`` are set by case analysis in each mode, because
  they are static in operation.
* In the functional modes, setup from ``scan_in`` through the slice scan pins
  is false. The scan input only reaches a scan flop's SI pin, which the flop
  ignores while ``scan_en`` is 0, so no functional value depends on it. Hold
  stays checked.

The layout flow times functional and shift paths with one SDC, in which the
test inputs take the shift period as a multicycle path. The sign-off modes do
not use that exception.

10. Resets
==========

Each clock domain has its own active-low reset, asserted asynchronously and
released through an rmc_reset_sync wrapper in two flops. The wrapper holds the
only asynchronously reset flop of the design (DFFASRHQNx1), because the kit's
scan flops have none. All other logic resets synchronously from its output,
so the clock must run while reset is low. The core side of the ring handshake
is the exception: its request synchronizer has no reset, and its acknowledge
follows the request through a core reset. Each reset must stay low for at
least three cycles of its clock. Every slice synchronizes the top's core reset
again in its own rmc_reset_sync. In the shift modes ``test_mode`` bypasses the
synchronizers, so the reset pins control the logic directly.

The bypass select is built from two kit cells instantiated in the wrapper, an
inverter and an OA22 gate, so that its output is
``(held | test_mode) & (rst_n_in | ~test_mode)``. Written as a behavioural
select, synthesis mapped it with a consensus term that does not depend on
``test_mode``. Case analysis with ``test_mode`` at 0 could not cut that term,
so the raw reset pin stayed a path into the synchronously reset logic in the
functional modes, and the top's crossing check reported it. With the kit
cells, ``test_mode`` at 0 forces the second input of the OR-AND to 1 and the
only path from the pin ends at the synchronizer's clear.

A core reset (``rst_n``) alone does the following.

* Every core register outside the ring handshake returns to its reset
  value, including TIMEOUT, GROUP_MASK and the counters.
* Queues, FIFOs and the outstanding-expiry table are emptied.
* ``crd_valid`` and ``rtx_valid`` are low from the third ``clk`` edge after
  ``rst_n`` falls, because the assertion is timed to two periods. A core reset
  pulse must therefore last at least three ``clk`` cycles.
* After the release, a clear sequence writes every sequence entry to 0
  (256 cycles, both banks of every slice together) and every timer entry
  disarmed (2,048 cycles, in the top). GROUP_STATE and GROUP_COUNTERS of a
  group not configured since then read 0. ``evt_ready`` stays low until both
  have ended, at most 2,100 cycles after ``rst_n`` rises, and the walker
  starts then. Bitmap rows are left as they are, because a configuration
  write sets them before a group is used.
* The ring node keeps forwarding, and the core side of the ring handshake
  keeps running. A ring request that reaches the core during the reset is
  answered with error at once, within the response time given in the
  interface specification (section 6.1), and nothing of it is executed. A
  request executing when the reset comes is answered with error, or with its
  own answer when the core completed it before the reset, and it is never
  executed after the reset. A response that the core has given is kept until
  the node has read it. Requests that reach the core during the clear
  sequence are answered with error.

A ring reset (``ring_rst_n``) alone does the following.

* The ring node returns to idle and frames inside it are lost.
  ``ring_out_valid`` is low, and ``ring_in_valid`` is ignored during reset.
* The core keeps running. A request for the node is taken for execution at
  the second rising edge of ``ring_clk`` after its last word arrives. A ring
  reset asserted before that edge loses it, and it is neither executed nor
  answered. A request that the node had taken is still executed by the core,
  and its response is dropped. The core sees the request fall, because a ring
  reset lasts at least three ring cycles, and ends that execution without an
  acknowledge. The first request after the reset waits for its own execution
  and never takes the old request's answer.
* Core registers keep their values.

No port accepts a transfer while the logic behind it is in reset.

11. Scan and clock gating
=========================

The design is fully scanned with mux-D scan flops, swapped in and stitched by
script after the floorplan. A chain holds at most 1,000 flops and never mixes
clock domains. The chains are listed below.

=====  ======================  ==============================================
Level  Ports                   Chains
=====  ======================  ==============================================
slice  scan_in[7:0]            8 chains on clk
top    scan_in[8i+7:8i]        slice i (i = 0 to 3), passed straight through
top    scan_in[38:32]          7 chains on clk
top    scan_in[39]             1 chain on ring_clk
=====  ======================  ==============================================

Both clocks shift at 100 MHz. The macros and the flops of the reset
synchronizers are outside the chains.

Clock gates are rmc_clock_gate wrappers around ICGx2_ASAP7_75t_R. Either
``scan_en`` or ``test_mode`` holds every gate open through its SE pin. Each
slice gates its own clock with a root gate near its clock pin. The gate is
enabled from registers only: the issue register, which runs ahead of the root
gate, the stages in flight and the clear sequence. The fields of the issue
register sit behind a gate of their own beside them, enabled by
``sl_evt_valid`` for the issue's capture edge, and only ``issue_valid`` loads
every cycle. Synthesis ties the test pin of the gates that it infers low, so
the layout flow connects those pins to ``scan_en`` after the floorplan.
Synthesis adds enable-based gates on the pipeline registers.

The top's credit merge, each retransmit queue, the retransmit output and the
counters sit behind coarse gates of their own. Each gate opens from a register
for 16 cycles after any issue to a slice, which covers the eight cycles until
its results arrive, and stays open while its unit holds data. The timer
walker's write side (timer write holds, completions, the write register, the
outstanding-expiry table, the nomination FIFO and the clear sequence) runs
behind a gate that is open during reset and the clear, within the same
16-cycle window and while any of its own state is pending. The event input
register is gated by the accept itself, the retransmit reservation counts
while an issue is in flight, and the ring request sequence from a seen
request until it is back in IDLE with no acknowledge standing.

The top moves its gating towards the clock root as well. Where the trunk
branches in the middle of the spine stand five root gates, fixed there by the
layout flow: one on each slice's clock trunk and one for the output units.

* A slice's trunk gate is open while the core reset is asserted and until the
  slice reports ``sl_evt_ready`` after its clear, on the edge that captures an
  issue to that slice (the issue register is its enable) and for 12 edges
  after it, which outlast the slice's pipeline from the issue to its last
  output (section 5.2). ``scan_en`` or ``test_mode`` opens it. The slice's own
  root gate and its registers sit behind it, so an idle slice takes no clock
  edge at all.
* The output units' root gate feeds the credit merge and the four
  retransmit queues, their own gates included, and the 16-cycle active
  count. It is open during reset, on the edge after any issue, while
  ``active`` is set and while either unit holds its own gate open. Each
  unit's gate register runs behind the root gate, since while the root gate
  is closed it would only load its own low value again. The queues' copy of
  the slot phase is held low while the gate is closed. The retransmit
  output keeps its own gate on the free clock: its registers take
  ``rtx_ready`` from the port with a zero hold budget, and behind a second
  gate level their clock came too late for it.
* Each slice's hold count runs behind that slice's own gate, and the ring
  counter sources with the counter gate's enable behind a source gate that
  any counted source opens.

RTL assertions in ``calella_rmc`` check that no issue reaches a slice whose
gate is closed, that a closed slice has no valid output and no output that
changes, and that no slice result arrives while the output units' gate is
closed; every run of the bench exercises them. A fifth, which reads each
slice's ``busy`` flag through the hierarchy and finds it never set on an
edge that the gate holds back, runs where the slice is simulated as RTL:
the project's own bench runs define ``RMC_SLICE_RTL_CHECKS`` for it.

While the block is idle, only the registers below take every clock edge in
the top, each for the reason given, beside the gates' own clock pins.
Placement puts them around the spine's middle, beside the walker and its
SRAM, so that the branch that runs on every edge stays short; only the
retransmit output's gate and its enable register and one ring gate stand
further east, beside the registers that they feed.

=================================  ============================================
Registers                          Reason for every edge
=================================  ============================================
walker read side: walk pointer,    the walker reads one timer entry in every
lap count, read and check stages,  slot, idle or not (section 4.1), and its
claim counts, nomination flag      read and check stages follow each read
slot phase                         toggles in every cycle and orders every slot
evt_ready, issue and pseudo-event  an event or a pseudo-event may be accepted
flags, room flags, turn and wait   in any slot, from a port or from a ring
count                              request or an expiry
retransmit output's gate enable    a queue head may appear in any cycle
core reset synchronizer, core      they release and report the core reset
ready flag
ring request synchronizer          a ring request may arrive in any cycle
=================================  ============================================

12. Floorplan
=============

12.1 Slice
----------

Each slice is a near-square block of 234.47 x 214.92 um. The 18 macros cover
25,281 um2. The outline was first sized from an estimate of 7,200 um2 of
cells (60,000 instances at 0.12 um2), which gave 245.16 x 214.92 um; the
routed slice then sat at 59.3% of its core. It is now sized from the routed
slice: cells, taps and macros cover 30,800 um2, and at 62% utilization,
counted as cells and macros over the core, the core needs
30,800 / 0.62 = 49,677 um2. The two macro rows with the centre band set the
core height to 213.84 um, so the core is 232.31 um wide and the die
234.47 x 214.92 um (50,392 um2, against the goal of 50,500 um2). The nine
macros and five logic columns of a row set the width.

The slice is laid out as eight receiver lanes. Each lane holds the bank 0 and
bank 1 macros of one receiver pair, upright, with their pin edges facing a
shared logic column of about 16.4 um. The column holds the bank select, bypass,
update register and first-zero logic of the two receivers. Four lanes and one
sequence macro with its own logic column run along the north edge, and the
other four lanes and sequence macro along the south edge. A row is therefore
nine macros (9 x 16.72 = 150.5 um) and five logic columns (82 um), 232.3 um
in all. The two rows of 84 um macros leave a centre band of 214 - 168 = 46 um,
which holds the issue stage, the minimum tree and the result stage. The band
reaches the slice's pin edge, which faces the top spine.

Every macro stands upright (R0, MY, MX or R180) with its pin edge toward its
logic column. A macro turned by 90 degrees would put its M4 pins along the M4
direction, and the centre band is too narrow for an upright 84 um macro.

12.2 Top
--------

The top places the four slices in two columns of two. A central spine of
80 um between the columns holds the top logic and its five macros, standing
upright. Every slice faces the spine with its pin edge, and the slices of the
east column are mirrored about the vertical axis. Because the slices are
identical, their positions are interchangeable. The two slices of a column
are 12 um apart. Events and the ring reach the spine through the channel
between the two west slices, and credits and retransmit requests leave
through the channel between the two east slices.

The outline follows from these parts.

* Width: 2 x 234.47 + 80 = 548.9 um, and 551.12 um with the core margins.
* Height: 2 x 214.92 + 11.88 = 441.7 um, and 442.80 um with the core
  margins, an aspect ratio of 1.24. The die is 244,038 um2, against the goal
  of 246,000 um2.
* Spine: 80 x 440 = 35,200 um2 holding 6,196 um2 of macros
  (4 x 16.72 x 42.0 and 20.33 x 166.6) and 4,200 um2 of cells (35,000 at
  0.12 um2), 30% of its area. The first synthesis gave 8,100 um2 of cells,
  which the spine still holds.

No plain channel is wider than 12 um.

The slice and top outlines are fixed from these figures at RTL freeze, and the
commit that declares it is recorded on the line below.

RTL freeze: declared at commit c36de64. The slice die is 245.16 x 214.92 um
(52,690 um2) and the top die 572.51 x 442.80 um (253,507 um2), an aspect ratio
of 1.29 with plain channels of 11.8 um. After the freeze an RTL change needs
a reason from a report, a review or a failing test.

Outlines revised after the freeze, with no RTL change, at commits b7fcb2a
(slice) and 08ced8b (top): the slice die is 234.47 x 214.92 um (50,392 um2)
and the top die 551.12 x 442.80 um (244,038 um2), an aspect ratio of 1.24
with plain channels of 11.88 um. The reason is the slice's utilization of
59.3% against the 62% above.

Changes after the freeze are listed below with their reasons.

=========  ================================  ===================================
Commit     Change                            Reason
=========  ================================  ===================================
ef92b7b    reset bypass select built from    the top's sign-off crossing check
           kit cells in rmc_reset_sync       reported the raw ``ring_rst_n`` pin
                                             reaching synchronously reset
                                             registers in the functional modes
                                             (section 10)
48bb4bf    withdrawn ring requests are       a ring reset while a group request
           ended without an acknowledge      waited for its slice made the next
           in rmc_ring_regs                  request take the old answer
                                             (``+test=ring_reset``, case
                                             ``withdrawn_request``)
e764982    issue register fields of the      the idle power report of the slice
           slice behind a gate enabled by    gave 0.142 mW of its 0.384 mW to
           ``sl_evt_valid``                  the issue register, which loaded
                                             every cycle on the free clock
63bc4b3    gates on the walker's write       the idle power report of the top
           side, the event input register,   gave 0.75 mW to walker registers
           the reservation counts and the    and 0.96 mW of clock tree to
           ring request sequence             registers on the free clock that
                                             idle leaves unchanged
b57bb46    a gate on each slice's clock      the top's idle power of 21.24 %
           trunk and a root gate for the     (release 1.0) left 0.71 mW in the
           output units at the spine         free clock tree along the spine
           branch                            and 0.17 mW in the trunk to the
                                             slices
cfa522b    hold counts, active count and     the power report of the first root
           counter sources behind gates;     gate layout gave 0.474 mW to the
           the queues' phase copy held low   free clock tree, 35 of whose sinks
           while their gate is closed        were these registers
a96699e    retransmit output and counter     flat hold at FF missed by 16.8 ps
           gate back on the free clock       from ``rtx_ready``, and the
                                             counters' scan inputs came late
                                             against the scan_in budget
=========  ================================  ===================================

12.3 Layers and pins
--------------------

The layers are assigned as below.

==============  ===========================================  ================
Use             Slice                                        Top
==============  ===========================================  ================
signals         M1 to M6                                     M1 to M7
clock trunk     M5 and M6, from the clock pin to the first   M6 and M7
                branch
power           M1 and M2 rails, M5 and M6 straps, pins on   M8 and M9
                M6                                           straps, joined
                                                             to slice pins
                                                             through M7
==============  ===========================================  ================

The top pins sit on the edges listed below.

======  ============================================  =====================
Edge    Ports                                         Placement
======  ============================================  =====================
west    ``clk``, ``rst_n``, ``evt_*``, ``ring_*``     mouth of the west
        (168 pins)                                    channel, M4 and M6
east    ``crd_*``, ``rtx_*`` (131 pins)               mouth of the east
                                                      channel, M4 and M6
south   ``test_mode``, ``scan_en``, ``scan_in``,      across the spine,
        ``scan_out`` (82 pins)                        M5 and M7
======  ============================================  =====================

A 12 um channel mouth offers 250 tracks on M4 and 187 on M6, so at two-track
spacing it holds 125 + 93 = 218 pins. The same 437 tracks carry the channel's
wires. The slice has 333 pins, all on its spine-facing edge within the centre
band. At four-track spacing the 46 um band holds 239 pins on M4 and 179 on M6,
418 in all.

13. Clock tree
==============

The core clock tree is budgeted from the top clock pin at 650 ps of insertion
delay and 120 ps of skew over every register of the top and the four slices,
so every register's insertion delay lies from 530 to 650 ps. The clock pin is
at the mouth of the west channel. The top trunk runs 285 um along the channel
on M6 to the centre of the spine and branches there to the four slice clock
pins, each 153 um further (40 um across the spine and 113 um to the middle of
the centre band). Every slice pin is thus 438 um of trunk from the clock pin.
The budget is split at the slice clock pin as below.

==========================================  =================  ===========
Segment                                     Insertion          Skew
==========================================  =================  ===========
top clock pin to each slice clock pin       230 to 250 ps      20 ps
slice clock pin to every slice register     300 to 400 ps      100 ps
top clock pin to every top register         530 to 650 ps
all registers                               530 to 650 ps      120 ps
==========================================  =================  ===========

At the top the trunk meets the root gates of section 11 at the spine's
middle: each slice's trunk gate stands 50 um out along the spine towards its
slice's pin, so the gated part of each slice trunk runs about 60 um more to
the pin, and the output units' gate stands at the middle. The gates are the
kit's ICGx8DC, sized for the trunk load under the 60 ps transition limit on
M6 and M7. One buffer between the clock pin and the tree's root buffer sets
the whole tree about 40 ps later at SS, which keeps the earliest register
above 530 ps.

Inside the slice the root gate sits on the M5 and M6 trunk near the clock pin,
and the trunk runs to the first branch in the centre band. Transitions on the
trunk must stay within 60 ps, so the gate and the trunk buffers are sized for
the trunk load. ``ring_clk`` drives only the ring node and its synchronizers
and has no insertion target.

14. Power and IR drop
=====================

Standard-cell idle power must stay within 15% of full-load power at each
level. Idle means link up, no events, ring quiet and timers walking. Full load
is the sustained workload of the testbench, which also gives the activity for
the power analysis.

The idle run of the testbench configures 16 groups and sends four transmits to
each at the default TIMEOUT of 28 laps, so every one of them holds an armed
timer with its deadline at least 27 laps ahead. From reset on, ``evt_data``
holds still whenever ``evt_valid`` is low. After the credits have left, the
run sends no event and no ring frame while the walker makes three laps
(12,288 cycles), and no credit, retransmit request or expiry may appear in
that window. The power analysis takes the activity of the whole run, which
also holds reset, the clear sequence, the configuration and the register
reads after the window.

The static IR-drop limit of 3% per rail is shared as 1.5% inside the slice
and 1.5% in the top grid, because a slice cell sees the top's drop at the
slice power pins plus the slice's own drop. SRAM power for IR analysis is
2.5 mW per fakeram_256x128, 1.5 mW per fakeram_256x64 and 2 mW for the
fakeram7_2048x39. The top's analysis gives each slice 45 mW of SRAM
(18 x 2.5 mW) plus the slice's measured full-load cell power, and adds its
own 8 mW of SRAM (4 x 1.5 + 2 mW) and its cells. The SRAM figures are
estimates given by the specification.

15. Spare cells
===============

15.1 Clusters
-------------

Both levels carry spare cells for metal-only ECOs. They are placed by script
after global placement, in small clusters among the logic that a fix is most
likely to touch, and detailed placement legalizes them with the rest. Every
spare is named ``spare_<cluster>_<kind>_<index>`` (for example
``spare_band3_nand_1``), so that an ECO script and the checks find it by
name. Its inputs are tied low, one TIELOx1 for at most 24 pins, and its
outputs are left open. The gates, buffers, delay cells and tie cells carry
dont_touch, so that repair and resizing keep off them.

Spare flops are SDFHx1_ASAP7_75t_R, the master of the design's scan flops.
They carry no dont_touch, because the tree builder stops on a dont_touch
flop. Their clock pin is tied low, so the tree builder takes none of them as
a sink, and they are on no scan chain.

The two cluster mixes are listed below. The kit has no 2:1 mux cell, so an
AO22 with one of the cluster's inverters on the select serves as one.

=====  ===================  =====  =====  ==========================================
Kind   Cell (RVT)           Logic  Port   Reason
=====  ===================  =====  =====  ==========================================
inv    INVx2                3      0      polarity fixes and the mux select
nand   NAND2x1              2      0      gating, and a flop's reset on D
nor    NOR2x1               2      0      gating and enables
aoi    AOI21x1              1      0      an extra term in an and-or path
oai    OAI21x1              1      0      an extra term in an or-and path
mux    AO22x1               1      0      a 2:1 select with an inverter
xor    XOR2x1               1      0      a compare or parity bit
buf2   BUFx2                2      4      a short net split or hold delay
buf4   BUFx4                1      4      a longer or more heavily loaded net
delay  HB1xp67 to HB4xp67   2      8      hold delay in metal, 2 each in a port
                                          cluster, HB1 and HB4 in a logic cluster
flop   SDFHx1               2      0      a missing pipeline or state bit
=====  ===================  =====  =====  ==========================================

The platform bars the HB delay cells (``*xp*``) from repair. That does not
apply to spares placed by script, which only an ECO connects, and the
sign-off slack and electrical checks pass with them placed.

The clusters stand where fixes are most likely, as listed below. A logic
cluster holds 18 cells and two tie cells, a port cluster 16 cells and one
tie cell.

===========  ========  ============================================  ===========
Level        Clusters  Placement                                     Spares
===========  ========  ============================================  ===========
rmc_slice    12 logic  two lines of six along the centre band, at
                       one and two thirds of its height
rmc_slice    10 logic  one at mid-height of each logic column
                       between the macros of a row
rmc_slice    22                                                      440 (0.97 %
                                                                     of 45,162)
calella_rmc  12 port   at the first and last registers of the data
                       ports, inside the west and east port fences
                       where those registers are fenced
calella_rmc  6 logic   at the centre of the credit merge, each
                       retransmit queue and the retransmit output
calella_rmc  4 logic   two lines of two along the spine, at one and
                       three quarters of its height
calella_rmc  22                                                      404 (1.60 %
                                                                     of 25,276)
===========  ========  ============================================  ===========

The slice's share is about 1 % of its cells. The top's is higher because a
metal-only ECO at the top is expected to add hold delay on input-port paths,
so every first register of ``evt_valid``, ``evt_data``, ``rtx_ready`` and
``ring_in_*`` must have at least eight delay cells and eight buffers within
20 um. A port cluster is started by each port register that lies more than
12 um from the first register of every earlier cluster, and stands at the
centre of the registers that join it, so the number of port clusters
follows the global placement (twelve in the layout of release 1.5).

The placed layout of each level is held to these rules: at least 0.8 % of
the cells are spares, every kind of the logic mix is present, every spare
input is tied low, no cluster spans more than 12 um after detailed
placement, and, at the top, the reach of the delay cells and buffers above.
Each level's spare list (cell, instance, location in um and use) is
generated from its final DEF beside the hand-off views, the top's from its
ECO layout, and a copy of it is kept with the level's layout settings.

15.2 Use of a spare flop
------------------------

A spare flop that an ECO takes into use gets its clock by a metal connection
from the nearest leaf clock net of the tree, in place of its tie. The kit's
scan flops have no reset pin, so a reset comes through a spare gate on D
that forces the synchronized reset (a NAND2 or NOR2 of the data and the
reset, with an inverter where the polarity needs one). The flop joins the
scan chain between two neighbouring chain flops: its SI takes the earlier
flop's QN net, and the later flop's SI moves to its QN, all in metal. Its
scan enable is tied low in the spare state and must be moved to ``scan_en``.
The chain then grows by one flop and one more inversion, which the scan
shift check follows.

An ECO clears the dont_touch of a spare gate and of its tie net before it
reconnects them, because the layout database refuses a new connection to a
dont_touch cell.
