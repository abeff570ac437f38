=================================================
Run 14: Outlines at 62% and Global-Route Overflow
=================================================

1. Outlines
===========

The slice outline had been sized from the planned 60,000 cells, and the
routed slice s06 sat at 59.27% of its core. Its cells, taps and 18 macros
cover 30,800 um2, so a core at 62% is 49,677 um2. The core height stays at
213.84 um, since the two 84 um macro rows and the 45.8 um band set it and the
band holds the slice's 333 pins. The core width is then 232.31 um, and the die
234.47 x 214.92 um (50,392 um2, against the specification's 50,500 um2). The
five lane columns narrow from 18.5 to 16.4 um. The top follows from two slice
columns, the 80 um spine and the 11.88 um channels: 551.12 x 442.80 um
(244,038 um2, against 246,000 um2), an aspect ratio of 1.24.

The supply feed points of both levels follow the outline. The top's bump
points were typed into its configuration before; ``scripts/bump_sources.py``
now writes them from the routed top's M9 straps, and reproduced the committed
points of t16 exactly before it was used on the new outline.

2. Overflow
===========

Overflow is that of global routing over the adjusted capacity, after the
flow's repairs. Both levels had routed with no detailed-routing violation,
so every overflowing edge still had free tracks.

Slice
-----

On the new outline the slice overflowed 37 tracks, all horizontal (M2, M4 and
M6), in the centre band and along its edges by the macro rows, at most one
track over per gcell. The gcells held clusters of small cells with many pins
(AND4, AND5, OR4, OA331 and AO331 of the first-zero and minimum logic), about
five cells per um2, and nets that cross the band from the pin edge to the
lanes. The steps below were judged at global route.

==========================================================  ========  =========
Change                                                      Overflow  WNS (ps)
==========================================================  ========  =========
new outline                                                 37        0
nets over 40 um on M4 to M6, off M2 and M3                  16        0
placement density 0.42 in place of 0.50 (not kept)          15        0
one site of padding in global placement                     6         +15.5
one site in global and one in detailed placement            3         +34.6
two sites in global and one in detailed placement (s07)     2         +9.8
M5 straps at 10.8 um in place of 5.4 um (not kept)          7         +22.9
three sites in global and one in detailed placement         1         +25.8
the same, with blockages at the macros' pin mouths (s08)    0         +13.9
==========================================================  ========  =========

The padding spreads the pin-dense clusters, so that their pin access leaves
horizontal tracks for the nets that pass. The last spot lay just above a
south-row macro, where its address and clock pins, at the band end of the pin
face, turn into the band. A soft blockage now reaches 3 um into the band at
each pin face, so cells leave those turns room. A sparser M5 grid gave more
overflow, so the grid's via stacks were not the cause.

The rows above were judged on the logic before the idle-power clock gates
(section 12.2 of the specification lists them). On the logic with those
gates, three sites of padding left one vertical track over just past the
pin face of the south sequence macro, 3.6 um east of its edge and below its
top corner, where the pin wires turn from the face towards the band. The
mouth blockage now also reaches 3 um past the face and 3 um down beside the
macro (commit f78fb56), and that spot cleared.

The layout s08 with three sites then routed with no overflow, but its
own-check run failed two limits of the specification: 52.99 % of the slice's
cells were SLVT against at most 35 %, and the utilization was 63.12 %
against 61 to 63 %. Its placement missed by 632 ps, where two sites missed
by 147 ps. The placer's timing-driven step had added 1,991 um2 (29 %) of
buffers and sizes, and with three sites the padded cells then needed 46 %
of the free area against the target density of 50 %, so the placer spread
the logic over the whole slice. Repair after the tree then won back the
632 ps mostly by swapping cells to SLVT. The steps below, each on the logic
with the gates, looked for a layout without overflow that keeps those
limits. Overflow is after the last repair at global route, SLVT is the share
of the cells at global route.

==============================================================  ========  =====  =========
Change from s08 (three sites, density 0.50)                     Overflow  SLVT   WNS (ps)
==============================================================  ========  =====  =========
none (s08)                                                      0         53 %   +35.8
target density 0.55                                             1         28 %   +23.2
target density 0.60                                             2         26 %   +16.0
target density 0.65                                             5         19 %   +17.7
two sites                                                       1         10 %   +12.3
two sites, placer's congestion target 0.95 in place of 1.0      2         24 %   +13.0
two sites, global router as the placer's congestion estimate    1         10 %   +12.3
two sites, two sites in detailed placement                      1         20 %   +9.0
two sites, one more site beside cells of four inputs or more    1         10 %   +12.3
in detailed placement
==============================================================  ========  =====  =========

With two sites the one edge left over lies in the middle of the band at
x = 92.9 um, y = 108.9 um, in a gcell column under an M5 strap, whose
vertical capacity is 14 tracks against 22 beside it, among 105 cells in
36 um2, most of them AND4, OR2, OR3 and AO32 of the issue and minimum
logic. The global router gives up on it with a free track left on the edge,
and detailed routing finishes without a violation. The layout keeps two
sites (commit c1b91d4): the SLVT and utilization limits are the
specification's, and the overflow of one track stays open with this cause.
The extra padding of pin-dense cells left the placement unchanged, so
detailed placement did not move cells that were already legal.

Top
---

The overflow of t16 (81 tracks on 76 gcell edges: 44 on M2, 26 on M4, 11 on
M6) lay in a 4 um strip at the inner edge of the east port fence, at the east
channel mouth. The strip held 131 inverters (one behind each register's QN)
and 109 port buffers, 335 cells in 48 um2:

.. code-block:: text

   x (um)   cells  kinds
   552      152    BUF 86, INV 62, AO32 4
   554      183    BUF 97, INV 69, SDFH 15
   556       25    SDFH 23, BUF 2

They were not fence members, so global placement kept them out of the fence
and they piled up at its edge. ``fence_port_cells.tcl`` now runs after global
placement and makes every buffer and inverter between a fenced output
register and its port a member, with the inverter starting at its register
and the port buffer beside its pin. The top then routed with no overflow
(t17).

3. Result
=========

The table gives the routed runs, with setup at SS aged and hold at FF from
the flow's final report.

=====  ======  =======  ===============  ======  =============  ========  ===
Run    Level   Commit   Die (um)         Util.   Setup / hold   Overflow  DRC
                                                 (ps)
=====  ======  =======  ===============  ======  =============  ========  ===
s06    slice   ceec3c1  245.16 x 214.92  59.27%  +10.0 / +13.0  32        0
s07    slice   7e8e222  234.47 x 214.92  62.07%  +21.1 / +11.8  2         0
s08    slice   f78fb56  234.47 x 214.92  63.12%  +35.8 / +10.8  0         0
t16    top     48bb4bf  572.51 x 442.80  n/a     +18.1 / +9.4   81        0
t17    top     33bb2cf  551.12 x 442.80  n/a     +21.2 / +11.9  0         0
t18    top     f78fb56  551.12 x 442.80  n/a     +10.6 / +10.5  0         0
=====  ======  =======  ===============  ======  =============  ========  ===

Both routed netlists of s07 and t17 were proved equal to the RTL. The
utilization is the project's own check, cells and macros over the core.
