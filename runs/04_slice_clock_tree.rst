========================================
Run 04: Slice Clock Tree and SRAM Clocks
========================================

1. Cause
========

The slice had routed with +9.8 ps of setup slack and no router violations,
but its final report listed 67 maximum-slew violations, all on the clock. Its
SRAM clock pins hung on leaf nets after the tree, as at the top:

.. code-block:: text

   clockgate$_65/CLK                        60.00  213.57 -153.57 (VIOLATED)
   gen_bank[0].gen_pair[0].gen_used.u_bitmap.u_macro/clk   60.00  173.38 -113.38 (VIOLATED)

Its LVT tree also set the balance point of the top: the view gave 170 to
344 ps of internal latency at SS aged, and the top's registers, balanced to
the slowest of it, ended within 7 ps of the 650 ps insertion budget.

2. Fix
======

The slice's tree is built from SLVT buffers, as the top's is. Each SRAM gets a
clock buffer of its own (``flow/scripts/cts_finish.tcl``). A first try put a
BUFx4 beside each SRAM's pin and fed eight of them from one net, which then
missed the slew limit itself (26 violations, 74 ps at the buffers). The
buffer is now a BUFx12, fed ahead of the nearest leaf.

3. Result
=========

The table gives the slice's final stage (setup at SS aged, hold at FF). The
last column is the chain of BUFx12 buffers, one for every 50 um from the leaf
to the pin, that both levels now use.

=============================  ==========  ============  ==========  ==========
Figure                         Before      BUFx4 at pin  BUFx12      Chain
=============================  ==========  ============  ==========  ==========
Setup WNS (ps)                 +9.8        +32.0         +36.7       +28.2
Setup TNS (ps)                 0           0             0           0
Hold WNS (ps)                  not read    not read      +12.2       +13.4
Max slew violations            67          26            1           0
Router violations              0           0             0           0
GRT overflow (tracks / edges)  not read    not read      not read    10 / 10
Tree latency, own (ps)         281 to 308  245 to 272    245 to 272  245 to 272
View latency, SS (ps)          170 to 344  not read      152 to 251  152 to 254
=============================  ==========  ============  ==========  ==========

With the BUFx12 beside the leaf one slew miss remained on the longest wire
from a leaf to an SRAM pin (62.8 ps), which the chain cured. The overflow of
the last run is over the adjusted capacity only, with free tracks at every
edge, and detailed routing left no violation. The root clock gate's enable
still comes straight from ``sl_evt_valid``. Sign-off of the slice was not run
on these layouts.
