==========================================
First synthesis of both levels
==========================================

Both levels were synthesized at full size from the first complete RTL
(commits 62511b7 and 1683d70), with the slow Liberty of the LVT, RVT and SLVT
flavours, kept registers, inferred clock gates and scan-ready flops
(``make synth``, four threads). The top reads the slice as a black box. The
counts decide the sizing parameter and correct the planned sizes.

Counts
======

The cell counts are given below as the synthesis report states them, macros
included.

===========  ========  ==========  ===========  ======  ============  ===========
Level        Cells     Registers   Clock gates  SLVT    Cell area     Planned
===========  ========  ==========  ===========  ======  ============  ===========
rmc_slice    30,126    4,044       127 + root   21.7 %  3,790 um2     60,000
calella_rmc  13,113    3,867       53           2.2 %   8,103 um2     35,000
===========  ========  ==========  ===========  ======  ============  ===========

Buffers and tie cells are only about ten cells a level, so the logic cell
count that sign-off judges is the same within that margin.

Decision
========

``RECEIVERS`` was 16, the top of its range, and the slice then comes to half
the planned 60,000 instances. The parameter is kept at 16, which is the value
nearest the plan, and nothing is padded. The corrected planned size is about
30,000 cells for the slice and 13,000 for the top's own logic, so the whole
block holds about 133,000 synthesized cells instead of the estimated 275,000.
The routed layouts add about 15 % in buffers, hold cells and tree cells.

The difference comes from the estimate, not from missing function. Every
unit of the plan is present at its planned width: sixteen receiver lanes of
64 bits, the 1,024-bit update register and its bypass, the minimum tree, and
all 23 macros. The datapath is wide but shallow, so most of its cells are
multiplexers and registers, at about 0.13 um2 a cell.

The slice is far below the 110,000 cells that sign-off can run on the build
machine, so no level needs a smaller ``RECEIVERS``. The lower cell area also
lets the slice keep the planned outline at 58.6 % utilization, near the 62 %
target, since the macros take 25,281 um2 of its 51,963 um2 core.
