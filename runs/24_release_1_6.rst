=====================
Run 24: Release 1.6
=====================

1. What ran
===========

Release 1.6 holds the slew on the top's clock paths to the SDC's 60 ps and
adds that limit to the project's flat timing, since the sign-off command's
electrical check does not apply it. ``make -k -j4 signoff SIGNOFF_J=6
CHECK_THREADS=2`` built design commit d42c1f2 in a clean clone beside the
locked folder, from an empty build folder, on 15 cores, from 04:47 to
08:20 UTC on 2026-12-26 (3 hours 33 minutes), with no change by hand. The layouts
reproduced those of the work build that the record runs read (t24 and
e05): the slice's final DEF is that of release 1.5, and the top's has the
same digest as the work build's. It gave:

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
   VERDICT check-flat-timing-base FAIL
   VERDICT check-power FAIL
   VERDICT check-reset PASS
   VERDICT check-scan PASS
   VERDICT check-flat-timing-eco FAIL
   VERDICT check-ir-top PASS
   VERDICT check-ir-eco PASS

Each level's ``record`` check passed, the top's and the ECO's against the
rows of the slack check written by ``--record`` runs on the work build's
layouts (commit d42c1f2); the other recorded figures are those of earlier
releases and stay within 2 %. Both top levels are open on ``ir`` (the
``tool:`` rows) and on the throughput goal. The flat timing steps failed
on the ideal-edge input hold at FF aged (section 5).

The own checks gave:

.. code-block:: text

   PASS vt_share: rmc_slice at 12.12% SLVT
   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: calella_rmc at 6.88% SLVT
   PASS clock_tree: latency 552.1 to 628.0 ps, skew 75.9 ps, trunks on their layers
   FAIL power_ratio: calella_rmc idle power is 16.55% of full load
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)      (base and ECO)

Every flat scene with the specified drivers passed on each layout, the
new clock-path slew included, and so did every ideal-edge scene but the
functional one at FF aged, which failed on both. Worst figures, in ps:

==========================================  ===========  ===========
Flat timing over both levels                Base (t24)   ECO (e05)
==========================================  ===========  ===========
setup, driven scenes (func at SS)           +21.9        +21.9
hold, driven scenes (func at FF)            +10.3        +10.5
clock-path slew at SS, top / slices         55.1 / 53.4  55.1 / 53.4
clock-path slew at FF, top / slices         48.1 / 43.2  48.1 / 43.2
input hold, ideal edge, FF aged             +3.6 (FAIL)  +3.8 (FAIL)
input hold, ideal edge, FF fresh            +21.8        +20.5
input hold, ideal edge, SS aged             +22.7        +24.0
==========================================  ===========  ===========

Every mode reads the same clock-path slew; 24,210 pins are on a clock path
over both levels. The shift modes' ideal-edge scenes are listed in the
verdict lines above.

After the sign-off runs had ended and while the flat scenes still ran,
``make views``, ``make pictures`` and ``make check-views`` ran on the same
build. ``make model`` stopped at first because the Rumur package was
missing on this machine; it passed once the package was installed. ``make
check-judged`` ran after ``make signoff`` had ended:

.. code-block:: text

   PASS views_timing: func at ss_aged, driver input edge, setup 7.6 ps, hold 32.6 ps
   PASS views_timing: func at ss_aged, ideal input edge, setup 15.4 ps, hold 32.6 ps
   PASS views_timing: func at ff_aged, driver input edge, setup 162.5 ps, hold 11.2 ps
   PASS views_timing: func at ff_aged, ideal input edge, setup 170.5 ps, hold 11.2 ps
   PASS views_timing: func_fresh at ss_fresh, driver input edge, setup 49.7 ps, hold 32.6 ps
   PASS views_timing: func_fresh at ss_fresh, ideal input edge, setup 57.0 ps, hold 32.6 ps
   PASS views_timing: func_fresh at ff_fresh, driver input edge, setup 186.4 ps, hold 15.2 ps
   PASS views_timing: func_fresh at ff_fresh, ideal input edge, setup 194.3 ps, hold 15.2 ps
   model: every protocol model passed
   PASS judged: 12 files as the sign-off runs judged them

The views' ideal-edge input hold at ``ff_aged`` is +18.7 ps
(``rtx_ready``; ``evt_data`` +18.8 ps). The pictures in ``runs/pictures``
and the excerpts in ``runs/excerpts/release_*.txt`` come from this build,
and ``flow/*/spares.txt`` from ``make spares-copy`` on it. CI (``.ci/run``
with ``CI=true`` and an empty home) passed on the design commit in 49
minutes, run beside this release run. ``make check-cases`` ran on the work
build with the top's power report of this run and every case failed as it
must, the new ``flat_clock_slew`` case included.

2. The clock-path slew
======================

The SDC limits slew to 120 ps on every pin and to 60 ps on clock paths
(``set_max_transition 60 -clock_path [all_clocks]``). The sign-off
command's ``electrical`` check read every pin of release 1.5's top against
the 120 ps alone, worst ``rebuffer1426/A`` at 110.6 ps, and passed. Timed
as sign-off times the top alone (the kit's extraction rules and the cut
resistances, SS, propagated clocks), the clock-path pins of release 1.5's
base read:

==============================================  =========  ==================================
Pin                                             Slew (ps)  Net and driver
==============================================  =========  ==================================
``g_rtx[1].u_queue.u_clock_gate.u_gate/CLK``    61.55      leaf of the output units' gate,
                                                           BUFx12 SLVT, 95 um away
``g_rtx[0].u_queue.u_clock_gate.u_gate/CLK``    60.71      the same leaf
``clkbuf_leaf_0_ring_clk/A``                    58.71      a ``ring_clk`` branch, 125 um
``clkbuf_2_0__f__05151_/A``                     54.80      a slice trunk's branch
``clkbuf_2_0_0__05152_/A``                      53.62      a slice trunk's branch
==============================================  =========  ==================================

The leaf buffer of the retransmit queues' clock gates stood at (313.5,
206.8) um beside the spine's SRAMs, while two of its four loads stood at
(289.8, 136.1) and (287.5, 128.0) um: the tree builder had put it where
there was room. Release 1.5's ECO had a third clock-path pin over the
limit; that layout was not kept, and the pin was not named. The placement estimate at the end of the tree read the same pins
53.8, 53.2 and 53.8 ps, 9 to 16 % under their routed figures; the global
route estimate read 93.7 and 91.1 ps at the two clock gates.

3. The clock slew buffers
=========================

``flow/scripts/clock_slew.tcl`` runs in the top's tree step, after the
SRAM clock buffers and before the repair. It times the tree with the
placement estimate at SS and feeds each clock-net load above
``CLOCK_SLEW_TARGET`` through SLVT BUFx4 buffers spread evenly from the
net's driver to the load, one for every 60 um of span, the loads within
20 um of each other sharing them. A span under 30 um is left alone.

The first layout with a target of 46 ps (run t24a) put 17 buffers on 14
loads, among them the trunk's first branches (``clkbuf_1_0_0_clk/A`` at
50.6 ps, two buffers over 120.7 um from ``clkbuf_0_clk``) and an SRAM's
clock pin, where three buffers in a row raised the estimate from 49.1 to
56.4 ps. The trunk buffers delayed part of the tree and moved the mean
clock arrival that the port budgets count from: the tree step's repair
ended at -84.1 ps of setup from ``evt_valid`` to ``u_issue.ring_turn``
(-51.8 ps at the same step of run t24, which the later repairs close), and
threshold recovery after detailed routing read -58.8 ps. The run was
stopped there. Short spans
have been left alone since.

With a target of 52 ps (run t24) the step put three buffers on the three
loads that read above it and left every other load as it was:

.. code-block:: text

   clock slew: g_rtx\[1\].u_queue.u_clock_gate.u_gate/CLK 53.8 ps on clknet_leaf_0__05159_
   clock slew: g_rtx\[0\].u_queue.u_clock_gate.u_gate/CLK 53.2 ps on clknet_leaf_0__05159_
   clock slew: clkbuf_leaf_0_ring_clk/A 53.8 ps on clknet_1_0__f_ring_clk
   clock slew: 1 buffers over 99.9 um from clkbuf_leaf_0__05159_ to 2 loads
   clock slew: 2 buffers over 125.4 um from clkbuf_1_0__f_ring_clk to 1 loads
   clock slew: 3 buffers; clock-net loads over 52.0 ps: 3 before, 0 after

Timed as sign-off times the top alone at SS, the routed base and ECO read:

==============================================  ==========  ==========
Pin                                             1.5 (ps)    1.6 (ps)
==============================================  ==========  ==========
``g_rtx[1].u_queue.u_clock_gate.u_gate/CLK``    61.55       49.97
``g_rtx[0].u_queue.u_clock_gate.u_gate/CLK``    60.71       49.00
``clkbuf_leaf_0_ring_clk/A``                    58.71       under 45
worst clock-path pin                            61.55       55.09
==============================================  ==========  ==========

The worst pin is now ``clkbuf_2_0_0__05152_/A``, a slice trunk's branch
that the step does not touch (53.62 ps in 1.5). The ECO reads the same pins
alike. The trim after detailed routing then made 8 swaps (19 in 1.5) and
left the worst input at 12.38 ps on the top alone; the ECO used no spare
(section 5).

4. The check
============

The flat timing scenes with the specified drivers (``scripts/flat_timing.tcl``)
now read the slew of every leaf pin that a clock reaches, in the top and in
the slices, and fail above ``MAX_CLOCK_SLEW_PS``, which the Makefile reads
from the top's SDC. Its failure case (``flat_clock_slew`` in ``make
check-cases``) times the flat stand-in at SS, whose clock root drives its
loads at 123.3 ps, and requires the FAIL line. The ideal-edge scenes, which
differ only in the data inputs' edge, leave it out.

5. The flat input hold
======================

With an ideal edge at FF aged, the flat timing over both levels read
``rtx_ready`` at 3.6 ps on the base and 3.8 ps on the ECO, against the
project's 5 ps, where the top alone read 12.38 and 12.94 ps; ``evt_data``
read 9.7 and 10.2 ps flat. The worst path, ``rtx_ready`` into
``clockgate$_23/ENA``, was written out in full in both readings of the
base (the flat scene, and a session of ``flow/scripts/eco_timing.tcl`` at
FF with an ideal edge on the release layout):

==========================================  ==========  =========
``rtx_ready`` to ``clockgate$_23/ENA``      Flat        Top alone
==========================================  ==========  =========
reference register's clock arrival          307.5 ps    316.3 ps
data arrival                                367.8 ps    376.6 ps
capture clock arrival                       367.9 ps    367.9 ps
hold slack                                  +3.6 ps     +12.4 ps
==========================================  ==========  =========

The data and capture delays are the same; only the port budgets'
reference register differs, as in release 1.4 (section 2 of run 23),
where it was 5.0 ps (307.7 against 312.7 ps). The flat reference stayed
within 0.2 ps; the top-alone one moved 3.6 ps later. The clock buffer that
now feeds the clock gates of retransmit queues 0 and 1 makes their
registers the block's latest (628.0 ps flat at SS, against 605.6 ps for
the latest register of release 1.5), and the mean over the top's 3,586
registers, which the top alone counts from, moved later with them. The
input hold trim after detailed routing (target 12 ps) and the ECO (minimum
11 ps, target 14 ps) allow a fixed 6 ps for that offset, so the layout
met them on the top alone and missed the 5 ps flat. The sign-off command
and the hand-off views time the top alone and pass.

A trial after the release run (t24b and e05b, on a work build of
d42c1f2 with ``PORT_HOLD_TRIM_TARGET = 15`` in the top's configuration and
``make eco ECO_HOLD_MIN=14 ECO_HOLD_TARGET=17``, that is 5 ps, 9 ps for the
offset and 1 ps of margin) gave:

==========================================  ==========  ==========
Trial, worst input at FF aged, ideal edge   Base t24b   ECO e05b
==========================================  ==========  ==========
top alone (trim and ECO sessions)           +14.50 ps   +15.06 ps
flat over both levels (func FF scene)       +5.7 ps     +6.0 ps
setup at SS, top alone                      +8.19 ps    +9.39 ps
==========================================  ==========  ==========

The trim made 18 swaps (8 on t24) and stopped at ``clockgate$_24/ENA``,
whose setup reached the 8 ps floor; the ECO used no spare, and its
router pass again moved the inputs about 0.56 ps up. Only the functional
ideal-edge scene at FF aged was run flat on the trial; the sign-off runs,
the other flat scenes and the views were not. The trial is not committed:
it needs its own release run.

6. Figures of the top
=====================

====================================  =============  =============
Sign-off command                      Base (t24)     ECO (e05)
====================================  =============  =============
setup slack, func at SS aged          +11.172 ps     +12.371 ps
hold slack, worst mode and corner     +10.486 ps     +10.487 ps
worst data slew                       100.5 ps       100.5 ps
power at TT, workload                 371.60 mW      371.60 mW
IR drop, VDD / VSS (open, ``tool:``)  4.22 / 4.67 %  4.22 / 4.67 %
frozen against the base               n/a            8 of 8 items
====================================  =============  =============

The worst setup at SS on both is still the ``rtx_ready`` path into
``u_ring_regs.count_retransmit``. The worst hold, at func FF, is now
``u_rtx_output.rtx_data[3]`` into the scan input of
``g_rtx[3].u_queue.stage_data[53]`` (+13.0 ps in 1.5).
The flat clock insertion is 552.1 to 628.0 ps (552.3 to 605.6 ps in 1.5):
the latest register, ``g_rtx[1].u_queue.write_pointer[2]``, is behind the
new clock buffer of its queue's clock gate, and the skew rose from 53.3 to
75.9 ps, against 120 ps. The top's idle-to-full cell power is 16.55 %
(16.49 % in 1.5; idle 1.141 mW, full 6.893 mW), and its SLVT share 6.88 %.

The ECO stage found no input path under its 11 ps minimum on the top
alone. Four ``rtx_ready`` endpoints were under its 14 ps target by 0.36 to
1.62 ps, and no spare fit them, since their paths keep 20.6 to 23.2 ps of
setup at SS against the 30 ps that a spare BUFx2 costs there:

.. code-block:: text

   eco: no spare fits clockgate$_23/ENA (needs 1.62 ps, setup 22.69 ps at SS)
   eco: no spare fits clockgate$_24/ENA (needs 1.54 ps, setup 22.48 ps at SS)
   eco: no spare fits u_rtx_output.skid_valid$_SDFFE_PP0P_/D (needs 0.73 ps, setup 23.15 ps at SS)
   eco: no spare fits u_rtx_output.rtx_valid$_SDFFE_PP0P_/D (needs 0.36 ps, setup 20.57 ps at SS)
   eco round 1: 0 spares used, 0 nets rerouted

The router's detailed pass of that round, run with no spare to connect,
still rerouted 20 nets of the base: the ECO's DEF differs from the base's
in those nets' wires alone (10 um more wire). After it the ``rtx_ready``
paths read 0.56 to 0.57 ps more hold on the top alone, worst 12.94 ps, and
setup at SS 12.37 ps. Why the pass rerouted them was not traced. Rounds 2
and 3 found the same paths and used no spare either.

7. Not run
==========

The bench in the four-state simulator apart from the sign-off command's
gate-level check and the project's reset, power and scan checks, and the
DRC deck outside the sampled windows, were not run. The clock-path slew of
the hand-off views read back was not checked.
