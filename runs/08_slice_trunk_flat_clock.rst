==============================================
Run 08: Slice Clock Trunk and Flat Clock Check
==============================================

1. Cause
========

The flat clock check (``make -f tools/checks.mk check-clock-tree``, SS aged,
functional mode, extracted parasitics of both levels) on runs t09 and s04
met the latency and skew budgets but failed the slice's trunk layers:

.. code-block:: text

   FIGURE clock_latency_ps 529.2
   FIGURE clock_skew_ps 55.1
   FIGURE clock_trunk_share_pct_rmc_slice 10.4
   FAIL clock_tree: rmc_slice clock trunk has 10.4% of its wire on M5-M6

The root gate stood at the slice's clock pin, so its trunk was 2.4 um of via
stack and jogs, 1.6 um of it on M4.

2. Fix
======

The root gate is fixed 20 um in from the pin edge
(``flow/scripts/root_gate.tcl``), so the trunk runs on M6. The slice was
rerun with its views, and the top with those views.

3. Result
=========

The table compares the two pairs of layouts.

=================================  ============  ============
Figure                             t09 and s04   t11 and s05
=================================  ============  ============
Flat latency, SS aged (ps)         529.2         498.9
Flat skew, SS aged (ps)            55.1          42.9
Slice trunk on M5-M6 (%)           10.4          99.4
Top trunk on M6-M7 (%)             92.2          99.0
Slice setup WNS final (ps)         +28.2         +14.9
Slice hold WNS final (ps)          +13.4         +12.4
Top setup WNS final (ps)           +19.4         +5.0
Top hold WNS final (ps)            +9.6          +12.5
Top overflow (tracks / edges)      83 / 80       93 / 91
Router violations (slice, top)     0, 0          0, 0
=================================  ============  ============

The check passed (``PASS clock_tree: latency 498.9 ps, skew 42.9 ps, trunks on
their layers``). The SLVT share is 12.2% in the slice and 11.6% in the top
(``check-vt``), and both floorplan checks pass. The slice lost 13 ps of setup
slack with the longer trunk and the top's worst path is now ``rtx_ready`` into
``u_rtx_output.skid_valid`` (+5.0 ps). Sign-off was not run on these layouts.
