=======================
Run 19: Spare Cells
=======================

1. What ran
===========

Both levels were built with the spare clusters of section 15 of the
specification, slice first and then the top on the slice's new views, each
from its synthesized netlist on 6 cores (``make slice rmc_slice_CORES=6``,
``make top calella_rmc_CORES=6``). The synthesized netlists equal release
1.1's. The layouts are s10 of the slice and t20 of the top.

The same builds remove the eight tie cells that drove nothing at each level
in release 1.1. The RTL ties ``scan_out`` low, synthesis drives each such
port from a BUFx2, and the floorplan's tie repair gives every buffer a tie
cell of its own (``_25243__1`` to ``_25250__8`` on ``net1`` to ``net8`` at
the top, ``_58724__1`` to ``_58731__8`` in the slice). Scan stitching
freed each port and removed its buffer, but left the tie cell behind it.
Stitching now removes the whole dead net back to its tie cell, and the final
netlists of both levels hold no tie cell without a load.

2. First top layout
===================

The first top layout with the spares (370 spares in 20 clusters) missed the
sign-off slack check by small amounts on two paths that release 1.1 met
only narrowly, both into registers that the flow's own repair does not
time as sign-off does:

.. code-block:: text

   setup/func/SS -0.019235 ns, scan_in[38] to u_timer.hold_group[12]$_DFFE_PP_/SI
   hold/func/FF  -0.000388 ns, rtx_ready to u_rtx_output.rtx_valid$_SDFFE_PP0P_/D

In release 1.1 the same paths had +73.3 ps and +1.7 ps. The flow times
``scan_in`` against the shift period, while the functional sign-off modes
give it the 340 ps event budget, so its wires from the south edge were
never repaired for that budget and each layout leaves a different margin on
them. The constraints now give the top's own chains (32 to 38) the event
budget in the flow's mode as well, and only the slices' chains keep the
shift budget there. The chains and their first flops are unchanged.

The slice was not rebuilt for this, since its constraints are unchanged.

3. Figures
==========

The table compares release 1.1 (run 18) with this run, whose top is the
second layout. Flow figures are from the flow's final report and the
router's log, the sign-off figures from ``signoff run ... --only
slack,electrical`` of each level (``clocks``, ``structure`` and
``placement`` as well for the slice), and the rest from the project's checks
named.

=================================  ==================  ==================
Figure                             Release 1.1         Run 19
=================================  ==================  ==================
slice spares (clusters)            none                440 (22)
top spares (clusters)              none                353 (19)
slice utilization                  62.26 %             62.26 %
slice logic instances              44,463              45,162
SLVT share, slice / top            11.64 % / 11.99 %   22.74 % / 12.72 %
slice setup, func SS (sign-off)    +22.4 ps            +33.9 ps
slice hold, worst (sign-off)       +11.4 ps            +11.4 ps
top setup, func SS (sign-off)      +26.0 ps            +43.4 ps
top hold, worst (sign-off)         +1.7 ps             +4.1 ps
slice clock slew (sign-off)        34.6 ps             36.3 ps
flow setup WNS, slice / top        +14.3 / +20.9 ps    +25.1 / +29.5 ps
slice global-route overflow        1 track             0
top global-route overflow          0                   0
router violations, slice / top     0 / 0               0 / 0
flat insertion, skew               550.6 to 612.4 ps,  551.2 to 595.3 ps,
                                   61.8 ps             44.2 ps
clock trunks on their layers       96.6 % / 98.3 %     98.0 % / 97.6 %
dead tie cells, slice / top        8 / 8               0 / 0
=================================  ==================  ==================

The spare clusters stay together through detailed placement: the widest
spans 5.7 um in the slice and 4.5 um at the top, and every input register
at the top has at least eight delay cells and 16 buffers within 20 um
(``make floorplan-check``). Both final netlists are equivalent to the RTL
(``make equivalence``), and both scan checks count the spare flops apart.

The slice's SLVT share doubled but stays within the 35 % limit. The
starting slack of its timing repair after the tree fell from -204 to
-297 ps (worst at scan_out[7]), and a build with the tie fix and no spares
started at -294 ps and ended at 15.48 % SLVT, so most of the change follows
the new global placement that the tie fix gives, and the rest the spares.

4. Not run
==========

Neither level had a whole sign-off run. The power, IR, DRC, LVS and
function checks of the sign-off command, and the project's power check,
were not run on these layouts, so the effect of the slice's higher SLVT
share on leakage is not measured.
