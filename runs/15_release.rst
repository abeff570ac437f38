=====================
Run 15: Release 1.0
=====================

1. What ran
===========

On commit 61e2da6, with ``build`` moved aside and empty, the commands below
ran one after the other on 15 cores:

.. code-block:: text

   make -k -j3 signoff SIGNOFF_J=8 CHECK_THREADS=2
   make model
   make views

``make signoff`` synthesized both levels, laid out the slice and then the
top to GDS, ran the sign-off command on the slice (beside the top's layout)
and then on the top, and ran the project's own checks on both final
layouts beside the top's run, the top's IR check last.

``make signoff`` took 70 minutes (23:48 to 00:58 UTC) and ended with exit
status 2: the project's idle-power check fails at the top, which is open,
and make then did not reach the recipe of ``signoff``, which runs the top's
IR check last. That check ran by itself on the same build right after,
``make check-ir-top``, in 2 minutes (section 4). The first ``make model``
stopped at once because this machine lacked the package ``rumur``; after
``apt-get install rumur`` it ran on the same commit. ``make views`` took
1 minute 44 seconds.

The layouts are s09 (slice) and t19 (top). They equal those of commit
c1b91d4, which was built the same way: every stage database of the slice and
the top has the same digest in both builds.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The slice is signed off. The top's run ends in SIGNOFF OPEN: its one failed
check, ``ir``, is on the ``tool:`` row of ``signoff/pending``, where the
project's own IR check stands in for it (section 4). The block is therefore
not signed off at every level.

3. Sign-off figures
===================

The figures below are the sign-off command's, from each level's
``report.json``. ``runs/excerpts/release_rmc_slice.txt`` and
``runs/excerpts/release_calella_rmc.txt`` give each check's status and the
worst setup and hold path of every mode and corner, written by
``scripts/release_excerpts.py`` from this build and its log.

==================================  ==================  ==================
Figure                              Slice               Top
==================================  ==================  ==================
setup slack, func SS aged           +22.4 ps            +15.9 ps
setup slack, func_fresh SS          +76.9 ps            +52.1 ps
hold slack, worst (func FF aged)    +11.4 ps            +13.3 ps
slack items met                     70 of 70            70 of 70
maximum data transition             98.9 ps             93.5 ps
clock slew                          34.6 ps             31.5 ps
die area                            50,392 um2          244,038 um2
                                    (goal 50,500)       (goal 246,000)
utilization (sign-off's count)      62.26 %             87.23 %
synthesized cells                   30,397              14,175
power at TT, workload               84.31 mW            371.5 mW
static IR drop, worst rail          0.357 %             4.67 % (open)
mutants caught, all / control       30 of 30 / 18 of    28 of 30 / 16 of
                                    20                  20
coverage, lines / branches          100 % / 99.2 %      99.2 % / 98.0 %
cycles per event, credit latency    2.000, 11 cycles    2.000, 11 cycles
router violations, DRC, LVS         0, clean, clean     0, clean, clean
==================================  ==================  ==================

4. The project's own checks
===========================

=============================  ===============================  ==============  ======
Check                          Figure                           Limit           Result
=============================  ===============================  ==============  ======
utilization, slice             62.26 %                          61 to 63 %      PASS
SLVT share, slice / top        11.64 % / 9.50 %                 35 %            PASS
clock insertion, flat          531.2 ps                         650 ps          PASS
clock skew, flat               43.8 ps                          120 ps          PASS
trunk on its layers            96.6 % slice (M5-M6),            90 %            PASS
                               99.5 % top (M6-M7)
flat timing, 8 scenes          worst setup +13.8 ps (func SS),  0               PASS
                               worst hold +12.0 ps (func FF)
reset, four-state              no unknown control output,       0               PASS
                               ready at cycle 2,100
scan shift, slice              8 chains, 4,042 flops intact     no error        PASS
scan shift, top                40 chains, 20,163 flops intact   no error        PASS
IR drop, top, load spread      1.082 % VDD, 1.136 % VSS         1.5 %           PASS
idle-to-full power, slice      9.11 % (worst of four copies)    15 %            PASS
idle-to-full power, top        21.24 %                          15 %            FAIL
=============================  ===============================  ==============  ======

The flat timing scenes are given below (ps).

================  =======  =======
Scene             Setup    Hold
================  =======  =======
func SS           +13.8    +32.7
func FF           +174.1   +12.0
func_fresh SS     +50.9    +34.9
func_fresh FF     +191.5   +13.2
shift SS          +620.0   +40.0
shift FF          +746.1   +15.5
shift_fresh SS    +631.5   +40.0
shift_fresh FF    +751.3   +15.5
================  =======  =======

The idle power of the top is 1.478 mW against 6.961 mW at full load; the
four slices read 8.93 % to 9.11 %. ``runs/12_idle_power.rst`` gives the
three attempts at the top and the cause of what remains.

5. Before and after
===================

The closure work since the layouts s06 and t16 changed the figures below.
s06 and t16 are from ``runs/11_own_checks.rst`` and the runs of commit
93516cf; s09 and t19 from this run.

=============================  =============  =============  =============  =============
Figure                         Slice s06      Slice s09      Top t16        Top t19
=============================  =============  =============  =============  =============
die (um)                       245.16 x       234.47 x       572.51 x       551.12 x
                               214.92         214.92         442.80         442.80
die area (um2)                 52,690         50,392         253,507        244,038
utilization                    59.27 %        62.26 %        87.55 %        87.23 %
global routing overflow        32 tracks      1 track        81 tracks      0
idle-to-full cell power        15.08 %        9.11 %         41.83 %        21.24 %
mutants, all / control         29/30, 18/20   30/30, 18/20   26/30, 15/20   28/30, 16/20
=============================  =============  =============  =============  =============

6. Surviving mutants
====================

The draw of this run numbers the mutants differently from run 13, since the
logic changed; the survivors are the same changes. Each is listed below with
its state.

* Top, all, 5: ``u_slice1.u_reset_sync.meta`` stuck at 1. The slice's
  reset ends a cycle early, inside the top's longer timer clear. Not shown
  at a port and not proved (run 13, section 5).
* Top, all, 9: one bitmap pair's read enable of ``u_slice3`` stuck on. The
  macro also reads in cycles whose data no stage takes; the equivalence
  check compares macros at their pins and cannot prove it (run 13).
* Top, control, 99: ``nominate_q`` not reset. The equivalence proof of the
  patch ``nominate_reset`` finds a difference under a reset of one cycle,
  shorter than the specification allows; no proof with a reset of three
  cycles was reached (run 13, section 3).
* Top, control, 104: the carry into bits 31:24 of CREDITS. A missing test:
  it shows only after 16.7 million credits.
* Top, control, 105: ``data_valid`` of a slice's update stage not reset.
  Not shown at a port; the patch ``data_valid_reset`` is not equal at a
  bitmap macro's write data (run 13, section 3).
* Top, control, 109: the release of entry 7 of the outstanding-expiry
  table. A missing test: it needs eight expiries in flight while the
  nomination FIFO is full.
* Slice, control, 99: the reset synchronizer's ``held`` flop never reset.
  ``sl_evt_ready`` falls a cycle later, which the top hides (patch
  ``held_reset``, run 13).
* Slice, control, 108: the reset value of ``u_clear.ready``. It raises
  ``sl_evt_ready`` during the clear, which the top hides behind its own
  clear.

7. Open at the release
======================

``signoff/pending`` holds three rows at the release:

* ``calella_rmc:ir``, a ``tool:`` row: the command's IR check feeds each
  slice at the middle of its M6 stripes, and reads 4.22 % on VDD and
  4.67 % on VSS; the own check reads 1.082 % and 1.136 % against 1.5 %.
* ``power_ratio_calella_rmc``: the top's idle-to-full cell power, 21.24 %
  against 15 %, after three attempts.
* ``overflow_rmc_slice``: one track of global routing overflow on one
  gcell edge of the slice's band (``runs/14_outlines_overflow.rst``).

8. Models and views
===================

``make model`` passed every protocol model in 1 minute 49 seconds:

.. code-block:: text

   model: messages passed:        3566960 states, 18851536 rules fired in 16s.
   model: messages_wide passed:   8059006 states, 32059175 rules fired in 41s.
   model: messages_reorder passed: 8480872 states, 46523117 rules fired in 36s.
   model: pipeline passed:        202752 states, 512512 rules fired in 0s.

``make views`` wrote the files below into ``build/views`` from the final
databases, each mode's SDC and each corner's Liberty view in a router
session of its own, the abstract in one more, and the GDS, netlist and SPEF
as copies of the final files. The top's timing sessions read the slice's
view of the same corner. Sizes are in bytes.

.. code-block:: text

   calella_rmc/calella_rmc.gds               122233536
   calella_rmc/calella_rmc.lef                   61967
   calella_rmc/calella_rmc.spef               42711053
   calella_rmc/calella_rmc.v                   2799642
   calella_rmc/calella_rmc_func.sdc             177518
   calella_rmc/calella_rmc_func_fresh.sdc       166081
   calella_rmc/calella_rmc_shift.sdc            174652
   calella_rmc/calella_rmc_shift_fresh.sdc      163215
   calella_rmc/calella_rmc_ss_aged.lib          926235
   calella_rmc/calella_rmc_ss_fresh.lib         928670
   calella_rmc/calella_rmc_ff_aged.lib          916537
   calella_rmc/calella_rmc_ff_fresh.lib         917952
   calella_rmc/calella_rmc_tt_aged.lib          922906
   rmc_slice/rmc_slice.gds                    74342274
   rmc_slice/rmc_slice.lef                       59360
   rmc_slice/rmc_slice.spef                   74093594
   rmc_slice/rmc_slice.v                       5133103
   rmc_slice/rmc_slice_func.sdc                 146064
   rmc_slice/rmc_slice_func_fresh.sdc           146010
   rmc_slice/rmc_slice_shift.sdc                146084
   rmc_slice/rmc_slice_shift_fresh.sdc          146030
   rmc_slice/rmc_slice_ss_aged.lib              868924
   rmc_slice/rmc_slice_ss_fresh.lib             869059
   rmc_slice/rmc_slice_ff_aged.lib              881626
   rmc_slice/rmc_slice_ff_fresh.lib             879349
   rmc_slice/rmc_slice_tt_aged.lib              857672

The worst slack that each timing session reported while writing its view,
with the view's SDC (no input drivers, propagated clocks, no source
latency), is listed below in ps.

===========  ==============  ==============
View         Top max / min   Slice max / min
===========  ==============  ==============
ss_aged      +37.6 / +32.7   +16.4 / +33.4
ss_fresh     +71.0 / +34.9   +66.5 / +37.8
tt_aged      +134.0 / +22.9  +106.0 / +21.5
ff_aged      +185.0 / +14.0  +136.7 / +9.3
ff_fresh     +202.9 / +15.5  +146.4 / +13.2
===========  ==============  ==============

OpenSTA then read the top's netlist, SPEF and func SDC with the slice's
``ss_aged`` view and the kit's SS cells, linked them and reported +15.4 ps
of setup slack, against +15.9 ps in the top's sign-off run. Its parasitic
report left 34 drivers without parasitics; each drives nothing (10 unused
carry outputs, 8 tie-low cells and bits 9 and 10 of each slice's credit and
retransmit data). ``doc/integration.rst`` (section 8) describes the views
and what each Liberty view leaves out.

9. Not run
==========

The bench in the four-state simulator ran only in the sign-off command's
gate-level check and in the project's reset, power and scan checks. The
DRC deck ran on the windows that the sign-off command samples, not on the
whole of each die.
