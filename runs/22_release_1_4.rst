=====================
Run 22: Release 1.4
=====================

1. What ran
===========

Release 1.4 mends the ring handshake through a core reset, lists the
throughput of a hot group with its own expiries as a miss, and lays the top
out again. ``make -k -j3 signoff SIGNOFF_J=6 CHECK_THREADS=2`` built design
commit 1050d90 from an empty build folder on 15 cores from 08:46 UTC on
2026-12-24. At 09:38 the two flat timing steps held two of the three job
slots and the ECO top's sign-off run waited, so one token was written to the
make's job server by hand, and that run started at once. The slice's
layout reproduced release 1.3's (same routed database checksum), and the
top's that of the record runs. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc (not signed off): 28 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN calella_rmc_eco (not signed off): 29 passed; open: ir, goals; not applicable: antenna, rebuilt, faults

Each level's ``record`` check passed (21 of 21), against rows written by
runs with ``--record`` of every check but the function group on the same
layouts (commit 1050d90). Both top levels are open on ``ir`` (the
``tool:`` rows, 4.22 % VDD and 4.67 % VSS as in release 1.3) and on the
throughput goal (2.0016). The project's own checks gave, before this record
was written:

.. code-block:: text

   PASS vt_share: rmc_slice at 12.12% SLVT
   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: calella_rmc at 7.04% SLVT
   PASS clock_tree: latency 552.3 to 605.6 ps, skew 53.3 ps, trunks on their layers
   FAIL power_ratio: calella_rmc idle power is 16.49% of full load
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)
   FAIL flat_timing: func_ff_ideal: input hold 3.0 ps, below 5 ps    (base)
   FAIL flat_timing: func_ff_ideal: input hold 2.4 ps, below 5 ps    (ECO)

Every other flat scene that had ended passed. The flat steps were still
running when this record was written, so their verdict lines, ``make
views``, ``make check-views``, ``make model``, ``make pictures`` and
``make check-judged`` were not run for this release, and the pictures in
``runs/pictures`` are still release 1.3's. CI did not run on these
commits. The flat input hold with an ideal edge at FF (3.0 ps at
``evt_data`` on the base, 2.4 ps at ``rtx_ready`` on the ECO) misses the
project's 5 ps, where the ECO stage's own session read at least 8 ps. Its
cause was not traced, and it stands in ``signoff/pending``.

2. Ring handshake through a core reset
======================================

A core reset reset the core side of the ring handshake in
``rmc_ring_regs`` (the request synchronizer, the request sequence, the
acknowledge and ``response_error``) while the ring node kept running on
``ring_clk``. Two faults followed from it:

* A request that reached the core during a core reset was not seen, and one
  being executed was dropped without an acknowledge. The node waited in
  ``EXEC_REQUEST`` until the release and refused every other request as
  busy, a read of STATUS included.
* A reset that came while an answer crossed back cleared the acknowledge
  and ``response_error`` before the request fell. When the node had already
  caught the acknowledge, it read ``response_error`` one edge later at 0
  and answered a refused access OK.

The request synchronizer now has no reset. The acknowledge and the response
fields stay until the request falls, through a core reset too, and a
request that the core sees during a reset without an acknowledge is
answered at once with error and data 0 and is not executed. The sequence
takes a request only with no acknowledge standing, so a request answered
before the reset is not executed after it, and its RESPOND state is gone.
Three assertions hold the acknowledge and its fields until the request
falls and the error answer in reset. In a four-state run the acknowledge
started unknown and stayed so until a request came, because it cleared
itself only from 1, so in reset it now follows the synchronized request.

The testbench's ``core_reset`` run gained two tests. The first holds the
core in reset with a group read waiting for a slot of a busy slice and
then sends reads and writes to the node, each of which must be answered
with error and data 0 within 200 ring cycles. The second sweeps a core
reset of 3 to 5 cycles from 0 to 63 cycles after the last word of a
refused access (write of 0x0004, read of 0x1800, write of ID, in turn) and
of a legal one (read of ID, write of TIMEOUT, GROUP_STATE read), each of
which must be answered with error and data 0 or with its own right answer.
On the old RTL they gave:

.. code-block:: text

   BENCH FAIL core_reset: no ring response for tag 65 address 100c within 200 ring cycles
   BENCH FAIL core_reset: no ring response for tag 62 address 0000 within 200 ring cycles
   BENCH FAIL core_reset: reset_sweep: refused access to 0004 with the reset 39 cycles after it answered 2 00000000

A run that listed every miss of the sweep found refused accesses answered
OK with data 0 at delays 39 to 46. On the new RTL the sweep gave 21 error
answers and 43 own answers, and every run passes. The legal accesses were
answered within the rule on the old RTL too, so their checks were seen to
fail only on deliberate changes: the old RTL with its response data
cleared by the reset (an ID read answered OK with data 0 at delay 39), and
the new RTL without ``!core_ready`` in the decode error (a TIMEOUT
read-back of 0x4d against 0x1c). The read-backs of TIMEOUT and GROUP_MASK
after the long reset were not seen to fail on any RTL. The ``core_reset``
run went from about 1.7 to 5.4 s, and the twelve runs take about 16 s
together.

3. Throughput of a hot group with its own expiries
==================================================

Each expiry or ring group access of a group whose events take every slot
of its slice waits 256 slots and then takes a slot of that slice with
``evt_ready`` low. The testbench had held its loss run to 2.014 cycles per
event and put the hot run's expiries in the other slices. Both runs now
print their rate for the locked goal of 2.0 cycles per event:

================================================  ============  ===========
Run                                               Cycles/event  Goal 2.0
================================================  ============  ===========
workload, 36 groups                               2.000         met
hot, one group, expiries in other slices          2.000         met
loss, 32 groups, half of them stalled in turn     2.0000        met
hot, one group with its own expiries and reads    2.0016        missed
================================================  ============  ===========

The last phase runs one group at W 64 and TIMEOUT 1, with receiver 15
never acknowledging and a GROUP_STATE read every 1,500 to 2,500 cycles. It
had 3 expiries and 10 reads in 32,024 cycles. The miss stands in
``signoff/pending`` under the goal at both top levels. Meeting it needs a
slice that serves an event and a pseudo-event of the same group in one
slot, which this release does not attempt.

4. The top's layout
===================

The top was laid out again from its new netlist (14,159 synthesized cells
against 14,146). The slice's netlist and layout are unchanged, and its
routed database has the same checksum as release 1.3's.

Port hold at count_retransmit
-----------------------------

The late port hold after global routing buffers each input path under
35 ps of hold and takes a buffer out again when it leaves setup at SS
under a floor. On the first layout (t22a) the buffer at
``u_ring_regs.count_retransmit`` left 9.5 ps of setup against the floor of
10 ps and was taken out. Its ideal-edge input hold from ``rtx_ready`` was
then 1.23 ps at FF, and the ECO stage stopped:

.. code-block:: text

   eco: no spare fits u_ring_regs.count_retransmit$_SDFF_PP0_/D (needs 6.77 ps, setup 36.95 ps at SS)
   Error: eco_input_hold.tcl, 65 eco: no free spare fits u_ring_regs.count_retransmit$_SDFF_PP0_/D

The floor is now 9 ps. The buffer stays (hold 9.4 ps at global route,
setup 9.5 ps), and the worst ideal-edge input hold of the base became
7.96 ps at ``evt_data[49]``.

Slew after threshold recovery
-----------------------------

Sign-off's electrical check then failed on the next layout (t22b) at both
top levels:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer1426/A 0.1232 ns (at most 0.12)

The pin is the end of a 93 um net in the spine between two BUFx3 repair
buffers, which threshold recovery had moved from SLVT to LVT and RVT. The
recovery had checked slew on the router's extraction. Three attempts
followed, each redone from detailed routing:

=====  ================================================  ====================
Run    Change                                            Result
=====  ================================================  ====================
t22b   none                                              123.2 ps at sign-off
t22c   slew guard of 110 ps during the recovery          same swaps (3,057),
                                                         123.2 ps at sign-off
t22d   the platform's cut resistances in the             same swaps (3,057),
       recovery's extraction, no guard                   not judged
t22    slew guard of 105 ps during the recovery          3,056 swaps, slew
                                                         met at sign-off
=====  ================================================  ====================

The router's extraction read 109.7 ps at the pin of t22b with the cut
resistances and 112.7 ps without them, so they were not the cause. The
gap is in the capacitance: the router's extraction gave the net 21.6 fF
and sign-off's 23.5 fF. The guard of 105 ps is 12 % under the limit, the
ratio of the two slew readings, and t22 passed the electrical check at
both top levels. A layout before t22a, of the RTL before the acknowledge
took its reset value from the synchronized request, is not counted.

5. The ECO
==========

On t22 the ECO stage found one input under its 8 ps target and put a
spare buffer before it:

.. code-block:: text

   eco round 1: u_issue.event_psn[9]$_DFF_P_/D                  7.96 ps  evt_data[49]     via spare_port3_buf2_2
   eco round 1: 1 spares used, 3 nets rerouted
   eco round 2: no input path under 8 ps, layout unchanged

The ECO layout (e03) therefore differs from the base, and the sign-off
command's ``frozen`` check, which had refused an ECO equal to its start,
judged it and passed 8 of 8 items. Its ``tool:`` row is gone, and the byte
comparison that stood in for it left ``make signoff`` and CI.
