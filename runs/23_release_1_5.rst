=====================
Run 23: Release 1.5
=====================

1. What ran
===========

Release 1.5 traces the flat input hold of release 1.4 and regains it with
an input hold trim after detailed routing and an ECO held to the flat
timing's reference, and states the throughput miss for any traffic whose
events all target one slice. ``make -k -j4 signoff SIGNOFF_J=6
CHECK_THREADS=2`` built design commit 744c9fb in a clean clone beside the
locked folder, from an empty build folder, on 15 cores, from 15:53 to
19:05 UTC on 2026-12-24 (3 hours 12 minutes), with no change by hand. The
layouts reproduced those of the record runs (t23 and e04): the same trim
swaps and the same three ECO spares. It gave:

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc (not signed off): 28 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN calella_rmc_eco (not signed off): 29 passed; open: ir, goals; not applicable: antenna, rebuilt, faults
   VERDICT signoff-rmc_slice PASS
   VERDICT signoff-calella_rmc OPEN
   VERDICT signoff-calella_rmc_eco OPEN
   VERDICT check-utilization PASS
   VERDICT check-vt PASS
   VERDICT check-clock-tree PASS
   VERDICT check-flat-timing-base PASS
   VERDICT check-power FAIL
   VERDICT check-reset PASS
   VERDICT check-scan PASS
   VERDICT check-flat-timing-eco PASS
   VERDICT check-ir-top PASS
   VERDICT check-ir-eco PASS

Each level's ``record`` check passed, against the rows of the slack check
written by ``--record`` runs on the same layouts (commit 744c9fb); the
other recorded figures are release 1.4's and stay within 2 %. Both top
levels are open on ``ir`` (the ``tool:`` rows) and on the throughput goal.
The own checks gave:

.. code-block:: text

   PASS vt_share: rmc_slice at 12.12% SLVT
   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: calella_rmc at 6.98% SLVT
   PASS clock_tree: latency 552.3 to 605.6 ps, skew 53.3 ps, trunks on their layers
   FAIL power_ratio: calella_rmc idle power is 16.49% of full load
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)      (base and ECO)

Every one of the 16 flat scenes passed on each layout. Worst figures, in
ps, with the specified drivers and with an ideal input edge:

==========================================  ===========  ===========
Flat timing over both levels                Base (t23)   ECO (e04)
==========================================  ===========  ===========
setup, driven scenes (func at SS)           +19.7        +17.9
hold, driven scenes (func at FF)            +11.5        +11.5
input hold, ideal edge, FF aged             +7.1         +5.7
input hold, ideal edge, FF fresh            +22.7        +21.1
input hold, ideal edge, SS aged             +23.2        +22.1
==========================================  ===========  ===========

The shift modes read the same input hold as the functional modes. After
the sign-off runs had ended and while the flat scenes still ran, ``make
views``, ``make pictures``, ``make check-views`` and ``make model`` ran on
the same build; ``make check-judged`` ran after ``make signoff`` had
ended:

.. code-block:: text

   PASS views_timing: func at ss_aged, driver input edge, setup 2.3 ps, hold 38.0 ps
   PASS views_timing: func at ss_aged, ideal input edge, setup 12.3 ps, hold 36.1 ps
   PASS views_timing: func at ff_aged, driver input edge, setup 163.9 ps, hold 13.3 ps
   PASS views_timing: func at ff_aged, ideal input edge, setup 171.8 ps, hold 13.3 ps
   PASS views_timing: func_fresh at ss_fresh, driver input edge, setup 43.2 ps, hold 38.0 ps
   PASS views_timing: func_fresh at ss_fresh, ideal input edge, setup 52.7 ps, hold 38.0 ps
   PASS views_timing: func_fresh at ff_fresh, driver input edge, setup 188.4 ps, hold 15.2 ps
   PASS views_timing: func_fresh at ff_fresh, ideal input edge, setup 196.1 ps, hold 15.2 ps
   model: every protocol model passed
   PASS judged: 12 files as the sign-off runs judged them

The views' ideal-edge input hold at ``ff_aged`` is +14.4 ps
(``evt_data``; ``rtx_ready`` +17.4 ps). The pictures in ``runs/pictures``
and the excerpts in ``runs/excerpts/release_*.txt`` come from this build,
and ``flow/*/spares.txt`` from ``make spares-copy`` on it. CI (``.ci/run``
with ``CI=true`` and an empty home) passed on the design commit in 43
minutes, run beside this release run.

2. The flat input hold traced
=============================

In release 1.4 the flat timing over both levels read the input hold with an
ideal edge at FF aged 4.9 to 5.0 ps under the ECO stage's session on the
same base layout (t22). Both were run again on t22 with the two worst paths
written out in full:

============================================  =======  =========
Path, hold slack at FF aged, ideal edge       Flat     Top alone
============================================  =======  =========
``evt_data[49]`` to ``u_issue.event_psn[9]``  +3.0 ps  +8.0 ps
``rtx_ready`` to ``u_rtx_output.skid_valid``  +3.9 ps  +8.8 ps
============================================  =======  =========

Every data and capture delay was the same in both, to 0.1 ps: the top's
cells, wires and clock tree, extracted alike with the kit's rules and the
cut resistances. Only the launch differed. The port budgets count from the
register at the mean clock arrival (``at_mean_arrival`` in the SDC, which
adds a ``-reference_pin``). On the top alone the registers are the top's,
and the reference was
``u_credit_merge.g_queue[1].u_fifo.storage[2][11]`` at 312.7 ps. Flat, the
slices' registers count too, and the reference was
``u_slice2/gen_lane[9].gen_used.u_lane.update_bits[9]`` at 307.7 ps. The
input edge therefore came 5.0 ps earlier on every input path. The slices'
registers are clocked earlier than the top's (section 3 of the integration
notes), so the flat mean falls earlier.

Release 1.3's layout read +6.3 ps flat against +8.42 ps in the ECO stage's
session and met the 5 ps in both. The new layout of release 1.4 left
``evt_data[49]`` at 7.96 ps and ``rtx_ready`` at 8.83 ps on the top alone,
within the ECO's target of 8 ps but under 5 ps flat.

The sign-off command times the top alone, and the hand-off views carry the
top's own reference, so its reading is the block's contract. The flat
timing is the project's check that nothing hides behind the slice's views,
and the 5 ps are held there too, so the layout now holds both.

3. The input hold trim
======================

The flow cannot read that hold in its own sessions, which load both
corners: the fast corner's port budgets then take the slow corner's
reference arrival. A step after detailed routing
(``flow/scripts/port_hold_trim.tcl``, beside threshold recovery) therefore
writes the routed database and times it in two sessions of one corner each,
as the ECO stage does: input hold with an ideal edge at FF, and each
endpoint's setup at SS. An endpoint under the target gets the cells that
serve it alone, nearest first, moved one threshold up (SLVT to LVT, LVT to
RVT), which keeps the routes. Swaps that leave the endpoint's setup under
8 ps are taken back. The target is 12 ps on the top alone: the
specification's 5 ps, 6 ps for the flat reference and 1 ps of margin.

On the routed top it took two rounds of swaps and a third timing:

================================================  ===========  =====  ===========  =================
Endpoint (port)                                   Hold before  Swaps  Hold after   Setup at SS
================================================  ===========  =====  ===========  =================
``u_issue.event_psn[9]`` (``evt_data[49]``)       7.96 ps      3      12.90 ps     175.4 to 157.5 ps
``u_rtx_output.skid_valid`` (``rtx_ready``)       8.83 ps      4      13.59 ps     35.1 to 19.7 ps
``u_rtx_output.rtx_valid`` (``rtx_ready``)        9.17 ps      3      12.94 ps     33.1 to 21.0 ps
``u_ring_regs.count_retransmit`` (``rtx_ready``)  9.64 ps      3      13.40 ps     20.7 to 8.8 ps
``clockgate$_24/ENA`` (``rtx_ready``)             10.42 ps     2      12.09 ps     34.4 to 27.4 ps
``clockgate$_23/ENA`` (``rtx_ready``)             10.54 ps     2      12.89 ps     34.1 to 23.9 ps
``u_issue.event_bitmap[16]`` (``evt_data[80]``)   11.63 ps     1      12.89 ps     169.9 to 165.9 ps
``u_issue.event_bitmap[57]`` (``evt_data[121]``)  11.87 ps     1      about 14 ps  164.0 to 155.3 ps
================================================  ===========  =====  ===========  =================

Fifteen SLVT cells went to LVT in the first round and four of them to RVT
in the second. A BUFx2 gained about 1 ps of hold at FF for 3 to 4 ps of
setup at SS in each step. The worst setup at SS of the top moved from
20.69 ps to 8.79 ps, at ``count_retransmit``, and the worst input hold on
the top alone from 7.96 to 12.09 ps.

4. The ECO
==========

The ECO stage holds the same reference: its minimum is 11 ps on the top
alone (5 ps and the 6 ps) and its target 14 ps. On the trimmed base it put
spare buffers before three inputs with setup to spare:

.. code-block:: text

   eco round 1: u_issue.event_bitmap[16]$_DFF_P_/D             12.89 ps  evt_data[80]     via spare_port3_buf2_3
   eco round 1: u_issue.event_psn[9]$_DFF_P_/D                 12.90 ps  evt_data[49]     via spare_port3_buf2_2
   eco round 1: 2 spares used, 5 nets rerouted
   eco round 2: u_issue.event_bitmap[57]$_DFF_P_/D             13.55 ps  evt_data[121]    via spare_port1_buf2_0
   eco round 2: 1 spares used, 3 nets rerouted

The ``rtx_ready`` paths keep 8.8 to 27.4 ps of setup, under the 30 ps that a
spare BUFx2 costs there, and stay above the minimum. The second round first
stopped on a net name that the first round had taken
(``ODB-0440 Attempt to connect iterm spare_port1_buf2_0/Y to a null net``);
names now skip those in use. A third round found only the ``rtx_ready``
paths under the target and used no spare. After the first round every input read 0.5 ps less on
the top alone, ``clockgate$_24/ENA`` 11.59 ps: the register nearest the
mean clock arrival, which the port budgets count from, became
``g_rtx[3].u_queue.u_output.storage[1][40]`` at 312.21 ps in place of
``u_credit_merge.g_queue[1].u_fifo.storage[2][11]`` at 312.71 ps.

5. Figures of the top
=====================

====================================  =============  =============
Sign-off command                      Base (t23)     ECO (e04)
====================================  =============  =============
setup slack, func at SS aged          +8.786 ps      +8.527 ps
hold slack, worst mode and corner     +13.033 ps     +13.033 ps
worst data slew                       110.6 ps       110.6 ps
power at TT, workload                 371.58 mW      371.59 mW
IR drop, VDD / VSS (open, ``tool:``)  4.22 / 4.67 %  4.22 / 4.67 %
frozen against the base               n/a            8 of 8 items
====================================  =============  =============

The worst setup at SS on both is the ``rtx_ready`` path into
``u_ring_regs.count_retransmit``, which the trim took from +20.69 ps to
+8.79 ps. The view read-back at ``ss_aged`` with the BUFx2 driver read
+2.3 ps of setup against sign-off's +8.5 ps on the ECO; the views' SDC
takes its port budgets' reference register at each corner on the top
alone, and the difference was not traced further. The top's SLVT share
fell from 7.04 to 6.98 % with the trim's swaps. The top's idle-to-full
cell power stays at 16.49 %.

6. Not run
==========

The bench in the four-state simulator apart from the sign-off command's
gate-level check and the project's reset, power and scan checks, and the
DRC deck outside the sampled windows, were not run.
