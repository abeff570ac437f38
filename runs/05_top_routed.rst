=======================================
Run 05: Top Routed with Both Trees SLVT
=======================================

1. Cause
========

This run took the fixes of runs 03 and 04 through detailed routing and the
final report, with the slice views of run 04. It left three faults. The four
retransmit queue SRAMs were stacked abutted, and the read data wire of the
lowest pin of each upper queue broke the M4 spacing to the queue below:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_04867_ inst:g_rtx\[0\].u_queue.u_sram.u_macro
       bbox = (294.5900, 66.0000) - (294.6140, 66.0480) on Layer M4

The timer SRAM's nearest leaf stood about 150 um from its clock pin, so one
buffer halfway still left a 75 um wire (90.5 ps of slew at the pin). Global
routing overflowed by 211 tracks on 167 edges, now at the west edge of the
40 um east fence (530 to 532 um), where the fenced registers gathered next to
the logic that feeds them.

2. Fix
======

The queues stand 2.16 um apart (``flow/scripts/top_macros.tcl``). The SRAM
clock buffers form a chain with one BUFx12 for every 50 um from the leaf to
the pin. The fenced port registers get four sites of placement padding on
each side.

3. Result
=========

The table gives the top at each stage (setup at SS aged, hold at FF).

=============================  ==========  ==========  ==========
Figure                         CTS         GRT         Final
=============================  ==========  ==========  ==========
Setup WNS (ps)                 -3.6        +6.4        +19.8
Setup TNS (ps)                 -9.1        0           0
Hold WNS (ps)                  +15.0       +15.0       +13.5
Hold buffers added             575         798         n/a
Overflow (tracks / edges)      n/a         211 / 167   n/a
Router violations              n/a         n/a         3
Max slew violations            n/a         1           1
Standard-cell area (um2)       n/a         3,375       n/a
=============================  ==========  ==========  ==========

At the final stage (SS aged, extracted), the top's registers were clocked at
505 to 533 ps and the slice clock pins at 237 to 241 ps, under the 650 ps
budget. The hold buffers fell from 5,103 in run 03 to 1,373. The run took
3 minutes from netlist to GDS on 8 threads. Sign-off was not run on it.
