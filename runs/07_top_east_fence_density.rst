=============================================
Run 07: Top East Fence, Density and Long Nets
=============================================

1. Cause
========

Every routed top so far overflowed global routing at the west edge of the
east fence, over the adjusted capacity and with free tracks at every edge.
The fenced port registers gather at the fence edge that faces their logic,
and the port buffers, the output multiplexers and their repeaters gather
beside them. In run 06, with a 40 um fence and padding on the registers, the
area from 520 to 530 um held 240 ``load_slew`` repeaters, 214 ``rebuffer``
cells and 15 of the port buffers, so the 130 port wires crossed 40 um of
channel behind them. The overflow rose to 291 tracks on 249 edges, and the
final report showed a slew miss at a port:

.. code-block:: text

   crd_data[2]                           120.00  128.25   -8.25 (VIOLATED)

That run also stopped at the GDS merge, since the configuration named no GDS
for the slice (``LEF Cell 'rmc_slice' has no matching GDS/OAS cell``).

2. Fix
======

The east fence is 16 um long and the padding is gone, so the port wires
behind the registers stay short. The target density of global placement is
0.40 in place of 0.55, which spreads the port logic along the channel. Nets
that span more than 40 um route on M4 to M7 (``LONG_NET_LAYERS``), which gave
setup slack but no routing capacity. The slice's final GDS is merged into the
top's.

3. Result
=========

The table gives the four runs at the final stage, with the overflow of global
routing (setup at SS aged, hold at FF).

=============================  =========  =========  =========  =========
Figure                         Run 06     Run 07     Run 08     Run 09
=============================  =========  =========  =========  =========
East fence (um)                40         16         16         16
Placement density              0.55       0.55       0.40       0.40
Long nets on M4 to M7          no         no         no         yes
Overflow (tracks / edges)      291 / 249  114 / 99   81 / 74    83 / 80
Setup WNS at GRT (ps)          +4.7       +24.1      +7.3       +17.2
Setup WNS final (ps)           +23.0      +6.7       +14.3      +19.4
Hold WNS final (ps)            +13.5      +14.5      +11.7      +9.6
Router violations              0          0          0          0
Max slew violations            2          0          0          0
GDS                            failed     written    written    written
=============================  =========  =========  =========  =========

The overflow that remains lies at the west edge of the east fence (550 to
560 um), mostly on M2, by one to three tracks an edge over the adjusted
capacity. Detailed routing left no violation there. Run 08 keeps the
settings of the last column. Sign-off was not run on these runs.
