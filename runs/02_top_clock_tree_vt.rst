=====================================
Run 02: Top Clock Tree, LVT and SLVT
=====================================

1. Cause
========

The first tree of the top was built from LVT buffers. The slice views carry
their internal clock latency, and the tree builder balanced the top's own
registers to it, so the top's registers were clocked after the slices' pins
plus the slices' own trees. At SS aged (placement wires) the arrivals were:

=========================  ==============
Sinks                      Arrival (ps)
=========================  ==============
Slice clock pins           292
Top registers              651 to 702
Timer SRAM                 845
=========================  ==============

The insertion delay over the top's registers was above the 650 ps budget
before routing. The worst setup paths after the tree's repair ran from
``test_mode`` and ``scan_en`` into the ring domain (-114 ps, TNS -33,553 ps),
bounded by the functional crossing limit of 854 ps.

2. Fix
======

The top's tree is built from SLVT buffers (``CTS_ARGS`` in
``flow/calella_rmc/config.mk``), with a skew bound of 80 ps so that the
builder does not spend skew on timing. In the flow's own mode the test inputs
into ``ring_clk`` are bounded to the 10 ns shift period. The retransmit
registers that ``rtx_ready`` enables (``rtx_valid``, ``skid_valid``,
``rtx_data``) joined the east fence, since the port leaves about 360 ps.

3. Result
=========

The table compares the two trees at SS aged on placement wires, after the
repair that follows the tree.

===========================  ===========  ===========
Figure                       LVT tree     SLVT tree
===========================  ===========  ===========
Slice clock pins (ps)        292          240
Top registers (ps)           651 to 702   601 to 643
Tree levels (deepest)        17           17
Setup WNS after repair (ps)  -114.3       +10.5
Hold after repair (ps)       +6.7         met at 15 ps margin
===========================  ===========  ===========

Both trees still clocked the top's registers about 40 ps after the slices'
registers (slice pin plus 312 to 344 ps inside), because the builder balances
to the slowest edge of the slice's internal latency. At FF this gap drove hold
repair on the result paths from the slices into the timer (``u_timer.hold_*``,
about 600 of the hold buffers of run 03).
