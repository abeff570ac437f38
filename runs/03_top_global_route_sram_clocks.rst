=====================================================
Run 03: Top Global Route, SRAM Clocks and East Fence
=====================================================

1. Cause
========

With the SLVT tree the top reached global route with positive setup slack,
but three faults showed there. Every SRAM clock pin had been hung, after the
tree, on the leaf net whose buffer was nearest to it. That added the SRAM's
25 fF pin and its wire to a leaf, and broke the 60 ps clock slew limit on the
SRAM and on the registers of that leaf:

.. code-block:: text

   u_timer.u_sram.u_macro/clk                       60.00  228.76 -168.76 (VIOLATED)
   g_rtx[3].u_queue.stored[6]$_SDFFE_PP0P_/CLK      60.00   87.04  -27.04 (VIOLATED)
   max slew violation count 142

The timer SRAM was clocked 140 ps after the registers around it, so hold
repair padded its write data, address and the registers that read it
(3,800 hold buffers at global route, 404 of them ahead of
``u_timer.hold_psn``). Global routing overflowed by 145 tracks on 122 gcell
edges, all at the west edge of the east fence (546 to 548 um), where 143 port
registers and their 130 port wires shared 24 um of channel. The slice had the
same SRAM clock fault (67 slew violations at its final stage), and pdngen
warned that the die-long M8 and M9 straps need 1 um of spacing, not 0.4 um.

2. Fix
======

``flow/scripts/cts_finish.tcl`` now gives each SRAM a BUFx12 clock buffer of
its own, fed from the net ahead of the nearest leaf buffer and placed halfway
from that leaf to the SRAM's clock pin. Both levels build their trees from
SLVT buffers, so that the top stays balanced to the slice from SS to FF. The
east fence is 40 um long, and the M8 and M9 straps have 1 um of spacing.

3. Result
=========

The table gives the top at global route (SS aged for setup, FF for hold).

=============================  ===============
Figure                         Run 03
=============================  ===============
Setup WNS / TNS (ps)           +10.5 / 0
Hold WNS (ps)                  +15.1
Overflow (tracks / edges)      145 / 122
Hold buffers added at GRT      3,800
Max slew violations            142
Standard-cell area (um2)       3,542
=============================  ===============

The fixes were judged in the next runs of both levels.
