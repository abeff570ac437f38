==============================
Run 18: Release 1.1, Final Run
==============================

1. What ran
===========

Run 17 built release 1.1 from commit bc8000e and ended with the top's
``record`` check failed, since ``runs/signoff.csv`` still held release
1.0's record of the top. The top's rows were recorded after it (commit
b6a5767). This run is the release run that compares with that record.

Two release runs were made, each on 15 cores with ``build`` linked to an
empty folder:

.. code-block:: text

   make -k -j3 signoff SIGNOFF_J=8 CHECK_THREADS=2
   make views
   make model

* On b6a5767, from 17:06 to 18:16 UTC on 2026-12-22. The top's sign-off
  run ended ``SIGNOFF OPEN`` with ``record`` passed, but the summary of
  ``make signoff`` printed ``VERDICT signoff-calella_rmc PASS``: the
  sign-off command ends an OPEN run with success, and the step took that
  as its verdict. Commit 94db710 makes a sign-off step pass only when the
  run's report gives PASS, and print OPEN for an open level
  (``make signoff-verdict-case`` gained a stand-in step that ends OPEN).
  ``make views`` and ``make model`` passed on this build.
* On 94db710, the release run of release 1.1, from 18:36 to 19:59 UTC
  (1 h 23 min). ``make views`` (20:09 to 20:11) and ``make model`` (20:11
  to 20:13) then ran on the same build.

The two runs built the same layouts: each of the 40 stage databases of
the slice and the top has the same digest in both builds, and every figure
of both sign-off reports and of the own checks is the same, but the
run time of the RTL simulation. The hand-off GDS files differ only in the
date fields of their records. The layouts are s09 of the slice,
unchanged since release 1.0, and the top's layout of
``runs/16_root_gates.rst`` at a 35 ps setup margin.

The excerpts of the sign-off reports of both levels are
``runs/excerpts/release_rmc_slice.txt`` and
``runs/excerpts/release_calella_rmc.txt``, written by
``scripts/release_excerpts.py`` from the build and log of the run on
94db710.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   VERDICT signoff-rmc_slice PASS
   VERDICT signoff-calella_rmc OPEN
   VERDICT check-utilization PASS
   VERDICT check-vt PASS
   VERDICT check-clock-tree PASS
   VERDICT check-flat-timing PASS
   VERDICT check-power FAIL
   VERDICT check-reset PASS
   VERDICT check-scan PASS
   VERDICT check-ir-top PASS

The slice is signed off. The top's run ends OPEN: its one failed check,
``ir``, is the ``tool:`` row of ``signoff/pending`` (section 6), and
``record`` now passes against the top's recorded rows. The project's
power check fails at the top (section 5). The block is not signed off.

3. Sign-off figures
===================

The figures are the sign-off command's, from each level's ``report.json``.

==================================  ==================  ==================
Figure                              rmc_slice           calella_rmc
==================================  ==================  ==================
setup slack, func SS aged           +22.4 ps            +26.0 ps
setup slack, func_fresh SS          +76.9 ps            +73.4 ps
hold slack, worst                   +11.4 ps (func FF)  +1.7 ps (func FF)
slack items met                     70 of 70            70 of 70
maximum data transition             98.9 ps             91.0 ps
clock slew                          34.6 ps             31.7 ps
die area                            50,392 um2          244,038 um2
                                    (goal 50,500)       (goal 246,000)
utilization (sign-off's count)      62.26 %             87.22 %
synthesized cells                   30,397              14,146
power at TT, workload               84.29 mW            371.64 mW
static IR drop, worst rail          0.357 %             4.67 % (open)
mutants caught, all / control       30 of 30 / 19 of    28 of 30 / 16 of
                                    20                  20
coverage, lines / branches          100 % / 99.2 %      99.2 % / 98.0 %
cycles per event, credit latency    2.000, 11 cycles    2.000, 11 cycles
excepted endpoints                  896                 4,768 (as recorded)
router violations, DRC, LVS         0, clean, clean     0, clean, clean
==================================  ==================  ==================

Global routing ended with 1 track of overflow on 1 gcell edge in the slice
and none at the top (the router's log of each level in this build).

4. Surviving mutants
====================

The sign-off command's mutant draw of 1.1 left these, listed with their
state. The slice's survivor 108 of release 1.0 (the reset value of
``u_clear.ready``) is caught in this draw.

* Slice, control, 99: the reset synchronizer's ``held`` flop never reset.
  ``sl_evt_ready`` falls a cycle later, which the top hides (patch
  ``held_reset``, ``runs/13_mutants.rst``).
* Top, all, 5: ``u_slice1.u_reset_sync.meta`` stuck at 1. The slice's
  reset ends a cycle early, inside the top's longer timer clear. Not shown
  at a port and not proved.
* Top, all, 9: one bitmap pair's read enable of ``u_slice3`` stuck on. The
  macro also reads in cycles whose data no stage takes; the equivalence
  check compares macros at their pins and cannot prove it.
* Top, control, 100: ``nominate_q`` not reset. The proof of the patch
  ``nominate_reset`` finds a difference under a reset of one cycle, shorter
  than the specification allows; no proof with a longer reset was reached.
* Top, control, 105: the carry into bits 31:24 of CREDITS. A missing test:
  it shows only after 16.7 million credits.
* Top, control, 106: ``data_valid`` of a slice's update stage not reset.
  Not shown at a port; the patch ``data_valid_reset`` is not equal at a
  bitmap macro's write data.
* Top, control, 110: the release of entry 7 of the outstanding-expiry
  table. A missing test: it needs eight expiries in flight while the
  nomination FIFO is full.

5. The project's own checks
===========================

.. code-block:: text

   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: rmc_slice at 11.64% SLVT
   PASS vt_share: calella_rmc at 11.99% SLVT
   PASS clock_tree: latency 550.6 to 612.4 ps, skew 61.8 ps, trunks on their layers
   PASS flat_timing: (each of the eight scenes) meets setup and hold
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   FAIL power_ratio: calella_rmc idle power is 16.45% of full load
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)

* Utilization of the slice 62.26 %; SLVT share 11.64 % in the slice and
  11.99 % at the top.
* Flat clock tree over both levels at SS aged: insertion 550.6 to
  612.4 ps against 530 to 650 ps, skew 61.8 ps against 120 ps, the top's
  trunk 857.5 um with 98.3 % on M6-M7 and the slice's 22.2 um with 96.6 %
  on M5-M6.
* Flat timing in eight scenes: worst setup +16.4 ps (func SS), worst hold
  +7.9 ps (func FF).
* Reset: every control output known through reset and clear, ``evt_ready``
  high at cycle 2,100. Scan: 8 chains of the slice and 40 of the top shift
  intact.
* Idle-to-full cell power: the top 16.45 % (idle 1.141 mW, full
  6.935 mW) against 15 %, FAIL; the slices 6.38 to 6.57 %. The groups are
  those of ``runs/17_release_1_1.rst``, section 4.
* The top's IR drop with the slices' current spread over their width:
  1.082 % on VDD and 1.136 % on VSS against 1.5 %.

6. IR drop of the top
=====================

The sign-off command (version 1.6d, as in run 17) was run again on the
top as part of this run. Its ``ir`` check reads as before:

.. code-block:: text

   fail  drop/VDD  4.2151 % (at most 1.5), 29.5 mV at u_slice3 (432.81, 107.313)
   fail  drop/VSS  4.6653 % (at most 1.5), 32.7 mV at u_slice1 (118.314, 106.929)

Each slice's current still enters the top's grid at one column of the
slice (the points named are inside ``u_slice1`` and ``u_slice3``), where
the slice's cells draw it over their whole area. The ``tool:`` row stays,
with the project's own check standing in for it.

7. Hand-off views
=================

``make views`` wrote the 13 files of each level into ``build/views``, each
corner's Liberty view in a session of its own. The worst slack that each
timing session reported while writing its view, with the view's SDC (no
input drivers, propagated clocks, no source latency), is listed below in
ps.

===========  ==============  ==============
View         Top max / min   Slice max / min
===========  ==============  ==============
ss_aged      +21.9 / +28.3   +16.4 / +33.4
ss_fresh     +63.4 / +36.7   +66.5 / +37.8
tt_aged      +134.8 / +7.4   +106.0 / +21.5
ff_aged      +192.0 / -1.6   +136.7 / +9.3
ff_fresh     +212.8 / +14.5  +146.4 / +13.2
===========  ==============  ==============

The top's ``ff_aged`` session reads -1.6 ps of hold on ``rtx_ready`` to
``u_rtx_output.rtx_valid``. Its SDC leaves out the input drivers, so the
port's edge is ideal; the sign-off run, with the specified BUFx2 driver,
reads +1.7 ps on the same path. The chip must drive ``rtx_ready`` no
faster than that driver, or add hold delay on its side
(``doc/integration.rst``, section 7).

``scripts/views_timing.tcl`` then read the views back as chip integration
reads them: the kit's cells of one corner, the top's hand-off netlist,
SPEF and func SDC, and the slice's Liberty view in place of its netlist.
It fails on a missing input, a link error or negative slack, and was seen
to fail on a missing view. Run as

.. code-block:: text

   env VIEW_DIR=build/views CHECK_CORNER=SS VIEW_CORNER=ss_aged SIGNOFF_MODE=func \
     sta -no_init -no_splash -threads 2 -exit scripts/views_timing.tcl

it gave:

.. code-block:: text

   FIGURE views_unannotated_drivers_func_ss 32
   FIGURE views_setup_slack_ps_func_ss 23.9
   FIGURE views_hold_slack_ps_func_ss 30.2
   PASS views_timing: func at ss_aged, setup 23.9 ps, hold 30.2 ps
   
   with CHECK_CORNER=FF VIEW_CORNER=ff_aged:
   FIGURE views_unannotated_drivers_func_ff 32
   FIGURE views_setup_slack_ps_func_ff 180.3
   FIGURE views_hold_slack_ps_func_ff 7.4
   PASS views_timing: func at ff_aged, setup 180.3 ps, hold 7.4 ps

The sign-off run reads +26.0 ps of setup at SS and +1.7 ps of hold at FF
on the netlists. The hold figures differ by 5.7 ps on the same
``rtx_ready`` path; the cause was not traced.

The clock tree paths of ``clk`` in the aged views, without derates, at the
smallest input transition of the view's table:

=========  ==============  ==============
Corner     Top (ps)        Slice (ps)
=========  ==============  ==============
SS         371 to 559      130 to 271
TT         286 to 430      101 to 208
FF         238 to 358      85 to 176
=========  ==============  ==============

8. Models
=========

``make model`` passed every protocol model (the Debian package ``rumur``
was installed on this machine first):

.. code-block:: text

   model: messages passed:        3566960 states, 18851536 rules fired in 13s.
   model: messages_wide passed:   8756532 states, 36058691 rules fired in 43s.
   model: messages_reorder passed: 8842226 states, 47695304 rules fired in 34s.
   model: pipeline passed:        202752 states, 512512 rules fired in 0s.
   model: every protocol model passed

9. CI
=====

A clean clone of 94db710 with ``CI=true`` and an empty HOME ran
``.ci/run`` to CI PASS in 28 minutes (19:14 to 19:42 UTC), beside the
release run. The documents commit changes no build input; CI was not run on
it before it was committed.

10. Not run
===========

* The slice's sign-off run with ``--record``. Its rows stay those of
  release 1.0; ``record`` passed at both levels.
* A further power attempt at the top after run 17.
* The bench in the four-state simulator outside the sign-off command's
  gate-level check and the project's reset, power and scan checks; the
  DRC deck outside the windows that the sign-off command samples.
