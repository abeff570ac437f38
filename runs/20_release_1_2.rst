=====================
Run 20: Release 1.2
=====================

1. What ran
===========

Release 1.2 adds spare cells at both levels, a metal-only ECO at the top
that holds every data input with an ideal edge, tests for the surviving
mutants of release 1.1, and pictures drawn from the release's own run. The
release run built design commit 77a2620 on 15 cores with ``build`` linked
to an empty folder:

.. code-block:: text

   make -k -j3 signoff SIGNOFF_J=8 CHECK_THREADS=2
   make views
   make model
   make pictures

``make signoff`` built both levels and the ECO, then ran the sign-off
command on the slice, the base top and the ECO top, one after the other,
with the project's own checks beside them. It ran from 00:13 to 02:22
UTC on 2026-12-22 and 23 (2 h 9 min). The layouts are s10 of the slice,
t20 of the base top and e01 of the ECO (``runs/table.rst``); each stage
database equals the one built during development from the same inputs.

A first run of the same commit, started at 23:50, was stopped at 00:13:
a measurement of the base's input hold, started beside it by hand, took the
memory that two of the run's flat timing sessions needed, and the kernel
ended the clock tree check and one flat scene. Nothing else was started
beside the second run, whose verdicts follow.

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL calella_rmc_eco (not signed off): 29 passed; failed: record; open: ir; not applicable: antenna, rebuilt, faults
   VERDICT signoff-rmc_slice PASS
   VERDICT signoff-calella_rmc OPEN
   VERDICT signoff-calella_rmc_eco FAIL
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

The ECO level failed only its ``record`` check:

.. code-block:: text

   fail  listed  1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The rows of ``calella_rmc_eco`` had been recorded during development by a
run of some checks only, which left out ``constrained``, the check that
gives ``timed_endpoints``. Every other recorded figure of the level agreed.
``signoff run signoff/calella_rmc_eco.toml --only constrained --record``
then added the row (36,252 endpoints). Commit 05efb98 holds that row and
the figures of this run in the reasons of ``signoff/pending`` and changes
no other file. The ECO level's sign-off run was then repeated on the same
build with the same command as in ``make signoff``
(``signoff run signoff/calella_rmc_eco.toml -j 8``), from 02:30 to 03:09:

.. code-block:: text

   SIGNOFF FAIL calella_rmc_eco (not signed off): 29 passed; failed: levels; open: ir; not applicable: antenna, rebuilt, faults
   fail  rmc_slice  no run of its own has judged this GDS; see 'signoff help levels'

``record`` passed, and every other check passed again with the same
figures. ``levels`` failed because ``make views`` and ``make pictures``,
run on the build at 02:23 after ``make signoff``, had the flow merge the
slice's GDS again: the new file differs from the one that the slice's run
judged at 00:38 only in the date fields of its records, but the check
compares the file. Neither run of the ECO level therefore ends OPEN, each
for a fault of the project's process and not of the layout: the first run
on the record that development left short, the second on a slice GDS
written again between the runs. A run that signs the ECO level off as OPEN
needs the slice's sign-off run and the ECO's again on one build with no
step between them that merges a GDS. That pair was run after the documents
commit, on the same build and with the same commit 05efb98, with the
sign-off command called directly so that no make step could merge a GDS:
the slice from 03:11 to 03:36 and the ECO level from 03:36 to 04:19 UTC.

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Every figure equals the earlier runs' (setup +10.581 ps, hold +11.971 ps,
``frozen`` passed with 54 nets rerouted). ``runs/excerpts/release_calella_rmc_eco.txt``
is the excerpt of this run.

The slice is signed off. The base top ends OPEN on ``ir``, the ``tool:``
row of ``signoff/pending``. The ECO top failed ``record`` in the release
run and ``levels`` in its repeat, and ended OPEN on ``ir`` alone in the
third run below. The project's power check fails at the top (section 6).
The block is not signed off.

2. Spare cells
==============

The spares are those of ``runs/19_spare_cells.rst`` and section 15 of the
specification. Their counts and the slice's utilization in the release
layouts are listed below.

==========================  ==================  ==================
Figure                      rmc_slice           calella_rmc
==========================  ==================  ==================
spares (clusters)           440 (22)            353 (19)
share of the level's cells  0.97 % of 45,162    1.43 % of 24,622
inverters, NAND2, NOR2      66, 44, 44          30, 20, 20
AOI21, OAI21, AO22 (mux)    22, 22, 22          10, 10, 10
XOR2                        22                  10
BUFx2, BUFx4                44, 22              56, 46
delay cells (HB1 to HB4)    44                  92
scan flops                  44                  20
tie cells                   44                  29
in use after the ECO        none                6 BUFx2
utilization                 62.26 % (61 to 63)  no target
SLVT share                  22.74 % (11.64 %    12.72 % (11.99 %
                            in 1.1)             in 1.1)
==========================  ==================  ==================

The top carries more than 1 % because every first register of a data input
has at least eight delay cells and eight buffers within 20 um. The slice's
SLVT share rose from 11.64 % to 22.74 %, inside the specification's 35 %. A
build with the tie cell fix and no spares gave 15.48 %, so most of the rise
comes from the placement that the spares change, and the rest from the
spares themselves. The global route of the slice now ends without overflow
(one track in 1.1), so the pending row ``overflow_rmc_slice`` is gone.

3. Two timing gaps at ``rtx_ready``
===================================

Release 1.1 repaired port paths to a 35 ps hold margin after the clock tree
and sign-off then read +1.7 ps on ``rtx_ready`` to
``u_rtx_output.rtx_valid``. The view read-back read +7.4 ps on the same
path. Both were traced on release 1.1's build, after sign-off's figure had
been reproduced to 0.01 ps in an openroad session on sign-off's own layout,
extraction and libraries (reference register
``u_ring_regs.u_expiries.count[23]``, early arrival 313.74 ps, capture
arrival 368.68 ps).

3.1 Flow margin against sign-off
--------------------------------

The table changes one thing a step, from the flow's port-hold stage to
sign-off's setup.

=====================================================  =========  ========
Step                                                   Hold (ps)  Change
=====================================================  =========  ========
after the port-hold stage (4_cts, both corners in one  +36.2
session, placement estimate, the flow's mode)
FF corner alone                                        +36.9      +0.7
func mode                                              +36.9      0.0
repair at global route (5_1_grt)                       +4.7       -32.1
detailed route and fill                                +4.7       0.0
the flow's extraction in place of the estimate         +4.8       +0.1
openroad on the DEF with the same SPEF                 +5.3       +0.5
sign-off's extraction                                  +1.7       -3.6
sign-off's register libraries                          +1.7       0.0
=====================================================  =========  ========

Most of the gap is the setup repair at global route. Its worst endpoint was
``rtx_valid/D`` at -64.5 ps against its 35 ps margin, and it removed the two
hold buffers that the tree step had put on ``rtx_ready``'s port net
(-22.0 ps), sized ``_16579_`` from OR2x2_R to OR2x6_SL (-4.3 ps) and
``_23705_`` from OAI21x1_R to OAI21x1_SL (-3.3 ps), and the port-hold
buffers then saw a faster edge. The port-hold buffers survived because they
carry dont_touch. The hold repair that followed stopped at -6.1 ps against
its 15 ps margin. The remaining steps are the register that the port
budgets take as reference (+1.2 ps) and the extraction (-3.5 ps): the
router's own extraction gives the clock nets 7 to 8 % less capacitance
than sign-off's (``clknet_1_0_0_clk``: 16.0 fF against 17.3 fF), so the
clock tree runs 13 to 17 ps faster at FF. Driver, derates and libraries are
the same in the flow and in sign-off. The derates cost this path 53.3 ps in
both, because the reference register takes the early derate and the
capture register the late one over the whole shared tree, and clock
reconvergence pessimism removal gives no credit to a reference pin.

3.2 View read-back against sign-off
-----------------------------------

The read-back was reproduced at 7.36 ps in openroad. Two things differ from
sign-off, and their effects depend on the order in which they are changed.

=========================================  ===========  ===================
Reference register                         Flow's SPEF  Sign-off extraction
=========================================  ===========  ===================
the views' (``u_credit_merge.g_queue[0]``  7.36 ps      5.41 ps
``.u_fifo.storage[0][52]``)
the one chosen at FF in the session        5.35 ps      1.74 ps
=========================================  ===========  ===================

The views' SDC is written at SS and freezes the register nearest the mean
arrival at SS, which arrives 2.0 to 3.7 ps late at FF. The rest is the same
clock-net capacitance as in section 3.1. Derates, the driver, the register
libraries and the slice's view have no effect. The ``ff_aged`` view
session's -1.6 ps had every driver removed, the clock ports' too.

3.3 What follows
----------------

The ECO times each round as sign-off does: openroad on a DEF, one corner a
session, an extraction with the kit's rules and via resistances, and the
project's SDC sourced on that extraction so that the port budgets take
their reference register at that corner. On release 1.1's layout this setup
read 1.74 ps on ``rtx_ready``, as sign-off. The router's own session read
4.84 ps on the same layout, so the router only edits and routes. The base
of release 1.2 keeps 1.1's port repair. Section 7 of the integration notes
says what the next full layout should take.

4. The ECO
==========

4.1 The change
--------------

The ECO starts from the base's routed database (t20) and adds hold delay on
the input paths that fall short with an ideal edge. Its first timing
session, at FF with an ideal edge on sign-off's extraction, listed six input
paths under the 8 ps target, all but one from ``rtx_ready``:

.. code-block:: text

   eco round 1: u_rtx_output.skid_valid$_SDFFE_PP0P_/D         -2.75 ps  rtx_ready        via spare_port7_buf2_3
   eco round 1: u_rtx_output.rtx_valid$_SDFFE_PP0P_/D          -1.82 ps  rtx_ready        via spare_port7_buf2_0
   eco round 1: clockgate$_24/ENA                               1.84 ps  rtx_ready        via spare_port7_buf2_1
   eco round 1: clockgate$_23/ENA                               2.52 ps  rtx_ready        via spare_port7_buf2_2
   eco round 1: u_ring_regs.count_retransmit$_SDFF_PP0_/D       3.57 ps  rtx_ready        via spare_port8_buf2_3
   eco round 1: u_issue.event_bitmap[16]$_DFF_P_/D              5.11 ps  evt_data[80]     via spare_port0_buf2_0
   eco round 1: 6 spares used, 15 nets rerouted

Each took a spare BUFx2 of the nearest port cluster in front of its
endpoint. A BUFx2 adds about 14 ps of hold at FF and costs about 30 ps of
setup at SS; the delay cells, which drive a slow edge, cost a register's D
pin 47 ps (HB1xp67) at SS for 18 ps at FF, which the setup slack of the
``rtx_ready`` endpoints (43 to 54 ps) could not take. The second round's
timing found no input under the target, so the ECO ended after one round.

The router's session took 2 s (incremental global route 0.45 s, detailed
route 1.3 s, no violation). The whole stage, with its six timing sessions
in openroad, the flow's final report and the GDS merge, ran from 00:18:25 to
00:22:16 in the release run, beside the slice's sign-off run.

The sign-off command's ``frozen`` check compared the ECO's DEF with the
base's routed DEF and passed every item it keeps:

.. code-block:: text

   pass base_layers: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass logic: 0 changes
   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   cells_added = 0, cells_removed = 0, cells_resized = 0, cells_moved = 0, nets_rerouted = 54

The check counts 54 rerouted nets where the router's session destroyed the
wires of 15 (the six old nets, the six new ones and three tie nets): the
router moved the wires of 39 neighbouring nets while it placed the new
ones. No cell moved and no layer below the routing changed.

4.2 Input hold before and after
-------------------------------

The worst hold from a data input at FF aged, in ps, before (the base, t20)
and after (the ECO, e01) is listed below. The sign-off run times the
inputs with the specified BUFx2 driver. The ECO's sessions time as sign-off
does, with the driver and with an ideal edge. The flat timing and the view
read-back use the flow's extraction, and the read-back the views' SDC.

=====================================  ================  ================
Measure                                Before            After
=====================================  ================  ================
sign-off run, worst hold (driver)      +4.1 (rtx_ready)  +12.0 (internal
                                                         path; no input
                                                         among the ten
                                                         worst)
ECO session, driver                    not run           +14.5
ECO session, ideal edge                -2.75 (rtx_ready  +9.6 (evt_data)
                                       to skid_valid)
flat timing, ideal edge, func FF       +2.7 (evt_data),  +8.8 (evt_data),
                                       FAIL              rtx_ready +16.9
flat timing, ideal edge, shift FF      +2.7, FAIL        +8.8
view read-back, driver                 +11.6             +16.0
view read-back, ideal edge             +5.5              +10.3
=====================================  ================  ================

The ECO's session after the change read 10.58 ps of setup at SS and
11.97 ps of hold at FF with the driver; the sign-off run read 10.581 ps and
11.971 ps. The read-back still reads 7 to 8 ps more hold than sign-off's
setup, for the reasons of section 3.2, and the flat timing 1 to 6 ps more,
because it uses the flow's extraction. Every input of the ECO layout holds
by more than 5 ps in each of them. The fresh modes and SS had at least
24.4 ps after the ECO in the flat scenes (section 6).

5. Sign-off figures
===================

The figures are the sign-off command's, from each level's ``report.json``.

==================================  ==================  ==================  ==================
Figure                              rmc_slice           calella_rmc         calella_rmc_eco
==================================  ==================  ==================  ==================
setup slack, func SS aged           +33.9 ps            +43.4 ps            +10.6 ps
setup slack, func_fresh SS          +74.4 ps            +77.3 ps            +50.2 ps
hold slack, worst (func FF)         +11.4 ps            +4.1 ps             +12.0 ps
slack items met                     70 of 70            70 of 70            70 of 70
maximum data transition             97.3 ps             96.6 ps             96.6 ps
clock slew                          36.3 ps             33.5 ps             33.5 ps
die area                            50,392 um2          244,038 um2         244,038 um2
utilization (sign-off's count)      62.26 %             87.19 %             87.19 %
synthesized cells                   30,387              14,136              14,136
power at TT, workload               84.33 mW            371.49 mW           371.49 mW
static IR drop, worst rail          0.327 %             4.67 % (open)       4.67 % (open)
mutants caught, all / control       30 of 30 / 20 of    28 of 30 / 17 of    28 of 30 / 17 of
                                    20                  20                  20
coverage, lines / branches          100 % / 99.2 %      99.2 % / 98.0 %     99.2 % / 98.0 %
cycles per event, credit latency    2.000, 11 cycles    2.000, 11 cycles    2.000, 11 cycles
router violations, DRC, LVS         0, clean, clean     0, clean, clean     0, clean, clean
frozen against the base             n/a                 n/a                 pass, 0 cells
                                                                            moved, 54 nets
==================================  ==================  ==================  ==================

Global routing ended without overflow at both levels (the router's log of
each level in this build). The base top's worst setup and hold path both
start at ``rtx_ready``: the ECO's buffers trade 33 ps of that setup for the
input hold. The excerpts of the reports are ``runs/excerpts/release_*.txt``,
written by ``scripts/release_excerpts.py``.

6. The project's own checks
===========================

.. code-block:: text

   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: rmc_slice at 22.74% SLVT
   PASS vt_share: calella_rmc at 12.72% SLVT
   PASS clock_tree: latency 551.2 to 595.3 ps, skew 44.2 ps, trunks on their layers
   PASS flat_timing: (each of the eight driven scenes of the base)
   PASS flat_timing: (each of the sixteen scenes of the ECO layout)
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   FAIL power_ratio: calella_rmc idle power is 16.68% of full load
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)   (the ECO layout)

* Flat clock over both levels at SS aged: insertion 551.2 to 595.3 ps
  against 530 to 650 ps, skew 44.2 ps against 120 ps, the top's trunk
  778.2 um with 97.6 % on M6-M7 and the slice's 23.4 um with 98.0 % on
  M5-M6. The ECO changes no clock net.
* Flat timing, worst over both levels, in ps:

  ======================  ==============  ==============
  Scene                   Base            ECO
  ======================  ==============  ==============
  setup, func SS          +27.7           +4.4
  hold, func FF           +8.8            +12.6
  hold, shift FF          +8.8            +12.6
  setup, func_fresh SS    +74.6           +42.0
  ======================  ==============  ==============

  The ECO's buffers cost the ``rtx_ready`` paths setup at SS, which the
  flat run reads lower than sign-off (+4.4 ps against +10.6 ps).
* Idle-to-full cell power: the top 16.68 % (idle 1.141 mW, full 6.837 mW)
  against 15 %, FAIL; the slices 8.18 to 8.46 % (6.38 to 6.57 % in 1.1);
  the whole block 11.80 % (10.71 % in 1.1). The slices' ratio rose with
  the new placement, which was not traced. The ECO adds six buffers on paths of
  ``rtx_ready`` and one event bit and was not measured apart.
* The top's IR drop with each slice's current spread over its width: 1.083 %
  on VDD and 1.136 % on VSS against 1.5 % for the base.

7. Surviving mutants
====================

7.1 New tests
-------------

Release 1.1 left seven survivors. Each new test passes on the design and was
run on a copy of the RTL with its survivor switched on (the patches in
``tests/cases/mutants``, run by ``make bench-mutant MUTANT=NAME
MUTANT_TEST=RUN``, which passes only when the run fails). The lines are
those that each test printed on its mutant.

* ``full_table_wait`` in the backpressure run (top 110). Eight groups of
  slice 1 at walker positions 700 to 707 fall due behind a retransmit queue
  that NACKs have filled. The first four nominations fill the FIFO, seven
  requests are let out, and the eighth nomination takes entry 7 of the
  table while the other seven hold theirs, and waits at the FIFO head for
  1.5 laps. EXPIRIES must count it once.
  ``BENCH FAIL backpressure: case full_table_wait, a lap on: counter 0013 read 10, expected 9``
* ``tb/rmc_counter_tb.sv`` (top 105), a bench of the counter alone. It
  climbs in steps of seven, crosses bits 15:8 in random steps and enters
  bits 31:24 in single steps against a plain sum, reaching 0x01000400
  after 2,410,512 cycles in about 1 s.
  ``BENCH FAIL counter: count 01ff0012, expected 00ff0012 (cycle 2387990)``
* RTL check ``slice_ready_falls`` at the top (slice 99): every slice's
  ``sl_evt_ready`` is low after the first edge of a core reset.
  ``calella_rmc.sv:226: Assertion failed in calella_rmc_tb.dut.g_slice_reset[0].slice_ready_falls``
* RTL check ``slices_ready_together`` at the top (top 5): the four slices'
  clears end on the same edge.
  ``calella_rmc.sv:230: Assertion failed in calella_rmc_tb.dut.slices_ready_together``
* RTL check ``bitmap_read_taken`` in the slice (top 9): every bitmap read
  feeds the read stage on the next edge.
  ``rmc_slice.sv:417: Assertion failed in calella_rmc_tb.dut.u_slice3.g_bitmap_check[0].g_pair[7].bitmap_read_taken``
* RTL check ``nomination_reset`` in the walker, with a core reset placed on
  the edge of one of the walker's decisions in the core_reset run (top 100).
  ``rmc_timer_walker.sv:450: Assertion failed in calella_rmc_tb.dut.u_timer.nomination_reset``
* RTL check ``data_valid_reset`` in the update stage, with a core reset on
  the second edge after an accepted transmit (top 106).
  ``rmc_slice_update.sv:456: Assertion failed in calella_rmc_tb.dut.u_slice2.u_update.data_valid_reset``

The checks are kept out of synthesis, and both synthesized netlists equal
release 1.1's. No new test found a fault of the design.

7.2 The sign-off command's draw
-------------------------------

The release run's draw, the same as release 1.1's, gave the scores below.

===========  ==============  ==============  ====================================
Level        All (30)        Control (20)    Survivors
===========  ==============  ==============  ====================================
rmc_slice    30 (30 in 1.1)  20 (19 in 1.1)  none (99 in 1.1)
calella_rmc  28 (28 in 1.1)  17 (16 in 1.1)  5, 9 (all); 100, 105, 106 (control)
===========  ==============  ==============  ====================================

Top 110 is caught in the backpressure run (``counter 0013 read 10, expected
9``), and slice 99 in the core_reset run by the top's check
``slice_ready_falls``.

The sign-off command reads the top's mutated RTL without its assertions, so
the four survivors that only an RTL check catches at the top (5, 9, 100 and
106) still count as survivors there, while the slice's draw keeps the top's
checks and counts slice 99 as caught. Top 105 needs 16.7 million credits
through the ports, over 300 s of simulation of the top, and no register
presets CREDITS, so its test is the counter's own bench, which the sign-off
command's draw does not run. These are listed misses, not proofs.

Two targeted resets rest on exact pipeline timing: the core_reset run puts
a reset 7 cycles after a group's first credit and one a cycle after an
accepted transmit, offsets found with a probe that was not committed. No
port confirms that they still hit their state if the walker or the slice
pipeline changes. ``full_table_wait`` checks its own plan (four nominations
waiting, seven expired, entries freed) and fails loudly if it stops reaching
its state.

8. IR drop of the top
=====================

The sign-off command's ``ir`` check (version 1.6d, as in release 1.1) was
run on the new base and ECO layouts:

.. code-block:: text

   fail  drop/VDD  4.215 % (at most 1.5), 29.5 mV at u_slice3 (432.81, 107.313)
   fail  drop/VSS  4.6653 % (at most 1.5), 32.7 mV at u_slice1 (118.314, 106.929)

Both layouts read the same, and each slice's current still enters the top's
grid at one column of the slice. The rows ``calella_rmc:ir`` and
``calella_rmc_eco:ir`` stay, with ``make check-ir-top`` and ``make
check-ir-eco`` standing in: 1.083 % on VDD and 1.136 % on VSS at both,
against 1.5 %. The slice's own run reads 0.327 % inside it.

9. Views, models and pictures
=============================

``make views`` wrote the views of both levels into ``build/views``, the
top's from the ECO layout, with each level's spare list
(``LEVEL_spares.txt``). ``scripts/views_timing.tcl`` read them back at FF
aged and SS aged:

.. code-block:: text

   PASS views_timing: func at ff_aged, driver input edge, setup 165.7 ps, hold 12.6 ps
   PASS views_timing: func at ff_aged, ideal input edge, setup 173.0 ps, hold 10.3 ps
   PASS views_timing: func at ss_aged, driver input edge, setup 6.0 ps, hold 35.4 ps

The ideal edge is new in the read-back (commit 1f7928b): the data inputs'
driving cells are dropped from a copy of the views' SDC, and the read-back
fails where it finds none to drop, as it did on a copy of the SDC without
them. The base's views, written into a scratch folder from the same build
with ``make -f tools/pnr.mk calella_rmc-handoff``, read +11.6 ps with the
driver and +5.5 ps with an ideal edge (section 4.2). The read-back's setup
at SS is 4.6 ps under sign-off's, on the same ``rtx_ready`` path.

``make model`` passed every protocol model:

.. code-block:: text

   model: messages passed:	3566960 states, 18851536 rules fired in 15s.
   model: messages_wide passed:	5580631 states, 22446655 rules fired in 26s.
   model: messages_reorder passed:	11037669 states, 61223392 rules fired in 45s.
   model: pipeline passed:	202752 states, 512512 rules fired in 0s.
   model: every protocol model passed

``make pictures`` drew the five pictures of ``runs/pictures`` from this
build's final layouts: each level's layout, each level's placement by unit,
and the top's clock tree. A unit's cells are found from the registers'
names, which synthesis keeps, and the rest join the unit whose cells they
drive, so a unit's boundary in the picture is an estimate.

10. CI
======

A clean clone of the design commit 77a2620 ran ``.ci/run`` with
``CI=true`` and an empty HOME from 02:26 to 02:56 UTC, beside the ECO
level's repeated sign-off run, and ended ``CI PASS`` in 29 min 24 s. Its
make runs the steps one after the other. Besides release 1.1's steps it
built the ECO through detailed routing, ran the early check on the ECO's
DEF, the counter's bench, the pictures' and the floorplan check's failure
cases, and proved the ECO's routed netlist equal to the RTL:

.. code-block:: text

   FLOW GATE PASS rmc_slice
   FLOW GATE PASS calella_rmc
   FLOW GATE PASS calella_rmc_eco
   equivalence rmc_slice: 6_final.v exit 0
   equivalence calella_rmc: 6_final.v exit 0
   equivalence calella_rmc: 6_final.v exit 0   (the ECO's netlist)
   CI PASS

11. Not run, and weaknesses
===========================

* The base's flat timing with an ideal edge was run at FF in func and shift
  only (``make -k check-flat-timing FLAT_SCENES='func-FF-ideal
  shift-FF-ideal' CHECK_DIR=build/checks/base_ideal``, after the release
  run), not at SS or in the fresh modes, where the ECO layout holds by
  24.4 ps or more. ``make check-flat-ideal-base`` runs all eight.
* The flat timing and the view read-back read input hold on the flow's
  extraction, 1 to 8 ps above sign-off's. They are held to 5 ps, and the
  ECO's own sessions, which read as sign-off does, to a minimum of 6 ps
  and a target of 8 ps. The flat check was not switched to sign-off's
  extraction.
* The views' SDC keeps the port budgets' reference register chosen at SS,
  which reads input hold 2 to 4 ps optimistic at FF for chip integration.
* The slices' idle-to-full ratio rose from 6.57 % to 8.46 % with the new
  placement; the cause was not traced.
* The ECO was not measured apart in the power check, which runs on the
  base's netlists.
* The stage has no step for a functional patch in ``eco/``; release 1.2's
  ECO changes no logic.
* Top 105 has no test through the ports in a run that fits CI, and four
  top survivors are caught only by RTL checks that the sign-off command's
  draw of the top leaves out.
* The DRC deck ran on the sign-off command's sampled windows only.
* The flow merges a level's GDS again when ``make views`` or ``make
  pictures`` asks for its final files, and the new file differs in its
  date fields, which fails the top's ``levels`` check in any sign-off run
  that follows. The release steps must run the sign-off runs last, or the
  merge must follow the content of its inputs.
