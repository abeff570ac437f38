=====================
Run 25: Release 1.7
=====================

1. What ran
===========

Release 1.7 regains the flat input hold at FF aged that release 1.6 lost.
The input hold trim after detailed routing and the ECO now judge each input
path by the figure that the flat timing over both levels reads, with the
offset of the port budgets' reference register measured on the layout that
they time, in place of a fixed 6 ps. ``make -k -j4 signoff SIGNOFF_J=6
CHECK_THREADS=4`` built design commit 3392a83 in a clean clone beside the
locked folder, from an empty build folder, on 15 cores, from 11:12 to
14:12 UTC on 2026-12-26 (3 hours), with no change by hand. The flat scenes
ran with four threads each (two in release 1.6), 8 minutes a scene. The
layouts reproduced those of the work build that the record runs read (t25
and e06, byte for byte in their final DEFs). It gave:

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

Each level's ``record`` check passed, the top's and the ECO's against the
rows of the slack check written by ``--record`` runs on the work build's
layouts (commit 3392a83); the other recorded figures are those of earlier
releases and stay within 2 %. Both top levels are open on ``ir`` (the
``tool:`` rows, tried again in this run: 4.22 % on VDD and 4.67 % on VSS,
as before) and on the throughput goal.

The own checks gave:

.. code-block:: text

   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: rmc_slice at 12.12% SLVT
   PASS vt_share: calella_rmc at 6.84% SLVT
   PASS clock_tree: latency 552.1 to 628.0 ps, skew 75.9 ps, trunks on their layers
   FAIL power_ratio: calella_rmc idle power is 16.55% of full load
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)      (base and ECO)

Every flat scene passed on each layout, the ideal-edge scene at FF aged
included. Worst figures, in ps:

==========================================  ===========  ===========
Flat timing over both levels                Base (t25)   ECO (e06)
==========================================  ===========  ===========
setup, driven scenes (func at SS)           +18.2        +18.1
hold, driven scenes (func at FF)            +10.5        +10.5
clock-path slew at SS, top / slices         55.1 / 53.4  55.1 / 53.4
clock-path slew at FF, top / slices         48.1 / 43.2  48.1 / 43.2
input hold, ideal edge, FF aged             +5.7         +6.0
input hold, ideal edge, FF fresh            +23.9        +22.7
input hold, ideal edge, SS aged             +29.2        +30.6
==========================================  ===========  ===========

At FF aged with an ideal edge ``rtx_ready`` is the worst input (5.7 and
6.0 ps; 3.6 and 3.8 ps in release 1.6), then ``evt_data`` (9.7 and
10.2 ps) and ``scan_in`` (20.2 and 20.6 ps). The shift modes' scenes are
listed in the verdict lines above.

After the sign-off runs had ended and while the flat scenes still ran,
``make views``, ``make pictures``, ``make check-views`` and ``make model``
ran on the same build, and ``make check-judged`` after ``make signoff``
had ended:

.. code-block:: text

   PASS views_timing: func at ss_aged, driver input edge, setup 5.1 ps, hold 32.6 ps
   PASS views_timing: func at ss_aged, ideal input edge, setup 8.2 ps, hold 32.6 ps
   PASS views_timing: func at ff_aged, driver input edge, setup 162.5 ps, hold 11.2 ps
   PASS views_timing: func at ff_aged, ideal input edge, setup 170.5 ps, hold 11.2 ps
   PASS views_timing: func_fresh at ss_fresh, driver input edge, setup 43.1 ps, hold 32.6 ps
   PASS views_timing: func_fresh at ss_fresh, ideal input edge, setup 48.5 ps, hold 32.6 ps
   PASS views_timing: func_fresh at ff_fresh, driver input edge, setup 186.4 ps, hold 15.2 ps
   PASS views_timing: func_fresh at ff_fresh, ideal input edge, setup 194.3 ps, hold 15.2 ps
   model: every protocol model passed
   PASS judged: 12 files as the sign-off runs judged them

The views' ideal-edge input hold at ``ff_aged`` is +18.8 ps (``evt_data``;
``rtx_ready`` +20.8 ps). The pictures in ``runs/pictures`` and the excerpts
in ``runs/excerpts/release_*.txt`` come from this build, and
``flow/*/spares.txt`` from ``make spares-copy`` on it. CI (``.ci/run`` with
``CI=true`` and an empty home) passed on the design commit in 48 minutes,
run beside this release run. ``make check-cases`` ran on the work build, whose
layouts are byte for byte those of this run, with the top's power report
of release 1.6's work build, and every case failed as it must.

2. The cause
============

Release 1.6's flat input hold miss (section 5 of ``runs/24_release_1_6.rst``)
lay in the port budgets' reference register alone: the data and capture
delays of ``rtx_ready`` into ``clockgate$_23/ENA`` were the same in both
readings, and the reference register's early clock arrival was 316.3 ps on
the top alone and 307.5 ps flat. The trim after detailed routing (target
12 ps) and the ECO (minimum 11 ps, target 14 ps) held the top-alone figure
against a fixed 6 ps for that offset, and the clock buffer of the queues'
gates had moved it to 8.8 ps. Any fixed figure fails the same way on the
next layout that moves the top's mean clock arrival.

3. The measured reference
=========================

The trim and the ECO now judge each input path by the figure that the flat
timing over both levels reads, with the offset measured on the layout that
they time.

* ``flow/scripts/block_latency.tcl`` times the slice's final DEF at FF in
  the functional mode, with sign-off's extraction (the kit's pattern rules
  and the cut resistances, now in ``flow/scripts/rc_extraction.tcl`` for
  the ECO's sessions too), and writes the early and late clock latency
  from the slice's clock port to each of its 4,062 register clock pins for
  transitions of 10, 25, 40, 55 and 70 ps at the port. The SRAMs' clock
  pins are among them, since the flat timing runs without the layout and
  there the constraints cannot tell a macro. ``make`` writes the file with
  the slice's views (``slice-latency`` in ``tools/pnr.mk``), again only
  when an input's content changed.
* ``flow/scripts/flat_reference.tcl`` runs in the top-alone session at FF.
  It places each slice's registers at the early and late arrival on the
  slice's clock pin plus their latencies at that pin's transition, adds the
  top's registers with their own arrivals, and takes the mean over all
  19,839. The register nearest that mean is the flat reference; the
  constraints' choice on the top alone is the other. The offset is the
  difference of their early arrivals.
* ``flow/scripts/eco_report.tcl``, which both the trim and the ECO run,
  subtracts that offset, where it is positive, from the top-alone slack of
  every input path of the clock that the offset belongs to, and the targets
  apply to the result.

On release 1.6's base the estimate was compared, register by register, with
a flat session of the same layout that printed every register's early and
late arrival (a probe, not committed):

=============================================  ================  ==============
Release 1.6 base, FF aged                      Estimate          Flat timing
=============================================  ================  ==============
registers on ``clk``                           19,839            19,839
slice registers, early arrival                 0.13 to 0.16 ps   (reference)
                                               later
top registers, early arrival                   exact             (reference)
mean clock arrival over all registers          338.92 ps         338.76 ps
register nearest the mean, early arrival       308.92 ps         307.50 ps
=============================================  ================  ==============

Every register stood within 0.2 ps, but which one is nearest the mean is
not a stable choice: the 485 registers within 0.25 ps of the flat mean had
early arrivals from 307.24 to 309.75 ps, since their early-to-late spreads
differ. The offset is therefore bounded by the earliest register within
0.25 ps of the estimated mean (307.38 ps there), which read 8.93 ps against
the flat 8.81 ps. A clock that reaches no slice register (``ring_clk``)
has the same registers in both readings, and its offset is exact (0 ps).

A first run of the slice session in the router stopped at the analysis
type command, after the router had warned that it guessed the layers'
resistance from their sizes; it runs in OpenROAD, as the ECO's timing does
(``tools/README.rst``). A first estimate that left out the SRAMs' clock
pins counted 19,762 registers against the flat timing's 19,839 and read an
offset of 6.89 ps. Fed malformed latency files (a row short of a value, a
missing header) or no latency file, the estimate stops with an error
instead of reading an offset of zero.

The targets are on the flat figure: the trim's 6.2 ps
(``PORT_HOLD_TRIM_TARGET`` in the top's configuration), the specification's
5 ps, 0.2 ps for the estimate and 1 ps of margin; the ECO's minimum 5.2 ps
and target 8.2 ps (``tools/eco.mk``). They replace 12, 11 and 14 ps on the
top alone.

4. The trim and the ECO on the new layout
=========================================

The top's layout is that of release 1.6 up to detailed routing; its wires
are the same, net for net, on the base and on the ECO. The trim's rounds
read, on the flat figure at FF aged with an ideal edge:

=========  ==========  ===========  ==========================================
Round      Offset      Worst input  Setup at SS, top alone
=========  ==========  ===========  ==========================================
1          8.94 ps     +0.56 ps     +11.17 ps (before any swap)
2          8.94 ps     +4.52 ps     +11.17 ps
3          8.94 ps     +6.66 ps     +7.89 ps, one swap at ``clockgate$_24``
                                    taken back under the 8 ps floor
final      8.94 ps     +5.56 ps     +8.19 ps
=========  ==========  ===========  ==========================================

It kept 18 swaps (8 in release 1.6, whose target lay 2.4 ps lower on the
flat figure) and left ``clockgate$_24/ENA`` under its 6.2 ps target at
5.56 ps. The ECO stage then found no input under its 5.2 ps minimum and
four ``rtx_ready`` endpoints under its 8.2 ps target, which no spare fit,
since their setup at SS (8.19 to 14.45 ps) is under the 30 ps that a spare
costs:

.. code-block:: text

   eco: no spare fits clockgate$_24/ENA (needs 2.64 ps, setup 14.45 ps at SS)
   eco: no spare fits u_rtx_output.rtx_valid$_SDFFE_PP0P_/D (needs 1.54 ps, setup 13.55 ps at SS)
   eco: no spare fits clockgate$_23/ENA (needs 1.22 ps, setup 8.19 ps at SS)
   eco: no spare fits u_rtx_output.skid_valid$_SDFFE_PP0P_/D (needs 0.06 ps, setup 10.11 ps at SS)
   eco round 1: 0 spares used, 0 nets rerouted

As in release 1.6, its router pass rerouted 20 nets of the base. On the
ECO's layout the top's own reference register moved from
``u_timer.now[6]`` (316.31 ps early) to ``g_rtx[3].u_queue.stage_data[37]``
(316.92 ps), the offset rose to 9.54 ps, and the top-alone figure rose by
about 0.56 ps, so that the flat figure read 5.52 ps.

=========================================  ==========  ==========
Worst input at FF aged, ideal edge         Base t25    ECO e06
=========================================  ==========  ==========
top alone (trim and ECO sessions)          +14.50 ps   +15.06 ps
offset, measured bound                     8.94 ps     9.54 ps
flat figure of the trim and the ECO        +5.56 ps    +5.52 ps
flat timing over both levels (check)       +5.7 ps     +6.0 ps
=========================================  ==========  ==========

On both layouts the flow's figure lies under the flat timing's, by
0.14 and 0.48 ps, as the bound intends. The trial of section 5 of
``runs/24_release_1_6.rst`` (trim 15 ps, ECO 14 and 17 ps on the top alone,
on the same layout up to the trim) gave the same four top-alone and flat
figures; its layouts were not kept, so they were not compared.

5. Figures of the top
=====================

====================================  =============  =============
Sign-off command                      Base (t25)     ECO (e06)
====================================  =============  =============
setup slack, func at SS aged          +8.186 ps      +9.388 ps
hold slack, worst mode and corner     +10.486 ps     +10.487 ps
worst data slew                       100.5 ps       100.5 ps
power at TT, workload                 371.60 mW      371.60 mW
IR drop, VDD / VSS (open, ``tool:``)  4.22 / 4.67 %  4.22 / 4.67 %
frozen against the base               n/a            8 of 8 items
====================================  =============  =============

The worst setup at SS on both is now ``rtx_ready`` into
``clockgate$_23/ENA``, where the trim stopped at its floor (+11.172 and
+12.371 ps in release 1.6, at ``u_ring_regs.count_retransmit``). The flat
timing's setup with the specified drivers fell from +21.9 to +18.2 ps on
the base. The top's SLVT share is 6.84 % (6.88 % in 1.6), its
idle-to-full cell power 16.55 % as in 1.6, and the flat clock insertion
552.1 to 628.0 ps with 75.9 ps of skew, as in 1.6.

6. Not run, and weaknesses
==========================

* The offset's estimate rests on two readings: the slice's latencies from
  the slice alone, with a set transition at its clock port in place of the
  top's net, and the slices' clock pins as the top alone times them. On
  release 1.6's layout that put each slice register 0.13 to 0.16 ps late
  at its early arrival; the 0.2 ps in the targets covers it. Another slice
  layout or clock tree may differ more, and only the flat check would show
  it.
* The 0.25 ps window was chosen from one layout, release 1.6's, where
  the estimate's mean lay 0.16 ps from the flat one. A larger error would
  let the flat timing pick a register outside it.
* The ECO again used no spare, and its router pass again rerouted 20 nets
  of the base; why it reroutes them with no spare to connect was not
  traced.
* The views' setup at ``ss_aged`` (+5.1 ps) lies 4.3 ps under the ECO's
  sign-off run (+9.4 ps); not traced, as in release 1.6.
* Still open as before: the top's IR drop (``tool:`` rows, tried again),
  the throughput goal (2.0016), the top's idle power (16.55 %), the
  surviving mutants at the top, and DRC on sampled windows only.
* No script or patch of an ECO or metal change became unneeded with this
  layout: the ECO stage still runs on it, and its scripts are those of
  release 1.6 but for the flat reference.
* No locked limit was found to misstate the requirements.
