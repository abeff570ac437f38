=====================
Run 21: Release 1.3
=====================

1. What ran
===========

Release 1.3 recovers threshold voltage after the last repair at both
levels, moves the input hold fix from the ECO into the base, times the flat
scenes on the kit's extraction, writes the hand-off SDC per corner, and
makes the release run give its verdicts by itself. The layouts were built
on 15 cores with ``build`` linked to a folder that was empty when the
session's first build started (``make -j2 eco``); the top and the ECO were
built again, from the floorplan on, after each change to the top's port
hold (section 6). Every stage reran from its own committed inputs.

``make record SIGNOFF_J=8`` then ran the sign-off command once over each
level on those final inputs, with ``--record``, from 09:52 to about 14:10
UTC on 2026-12-23, and wrote each level's figures into
``runs/signoff.csv`` (commit b421131):

.. code-block:: text

   SIGNOFF PASS rmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN calella_rmc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN calella_rmc_eco (not signed off): 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record

The release run
---------------

The release run built design commit 29b74e0 from an empty build folder
with

.. code-block:: text

   make -k -j3 signoff SIGNOFF_J=8 CHECK_THREADS=2

from 15:51 to 21:14 UTC on 2026-12-23, with nothing else running on the
machine's 15 cores. It built every layout, the ECO stage included, ran the
sign-off command once over each level and the project's own checks, and
printed:

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN calella_rmc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN calella_rmc_eco (not signed off): 29 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults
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
   VERDICT check-eco-unchanged PASS
   VERDICT check-ir-top PASS
   VERDICT check-ir-eco PASS

The slice's sign-off run ended at 17:25, but the top's did not start: the
makes of the flat scenes, which shared the run's three job slots and
waited on them, took each slot that another step gave back. At 18:39,
with about half of the 32 flat scenes still to run, one job slot was
added to the running make by hand (the two flat makes were paused, one
token was written to the make's job server, and they were resumed), and the top's sign-off run started at once. The run then had
four slots; no file, target or option changed, and no step ran twice.
Commit 3289eed, after the release, runs each layout's flat scenes one
after another in their own step's slot (``FLAT_JOBS``), so that they hold
no more than one.

Each level's ``record`` check passed against the rows of the record run,
and its ``levels`` check against the slice's run of the same build.
The project's own checks in the same run gave:

.. code-block:: text

   PASS vt_share: rmc_slice at 12.12% SLVT
   PASS utilization: rmc_slice at 62.26%
   PASS vt_share: calella_rmc at 7.48% SLVT
   PASS clock_tree: latency 565.6 to 609.9 ps, skew 44.3 ps, trunks on their layers
   FAIL power_ratio: calella_rmc idle power is 16.51% of full load
   PASS reset_xcheck: control outputs known through reset and clear
   PASS scan_shift: 8 chains of rmc_slice shift intact
   PASS scan_shift: 40 chains of calella_rmc shift intact
   PASS eco_unchanged: the ECO layout's DEF, GDS and netlist equal the base's
   PASS top_ir: worst drop 1.136 % (at most 1.50 %)
   PASS flat_timing: 16 scenes of the base and 16 of the ECO layout; lowest input hold
        with an ideal edge 6.3 ps (func_ff_ideal, shift_ff_ideal)

The flat scenes ran in sta, on each level's parasitics extracted afresh
with the kit's rules (``make check-flat-timing``), for the base and the ECO
layout. ``make views``, ``make check-views``, ``make model``, ``make
pictures`` and ``make check-judged`` then ran on the same build, from
21:14 to 21:25 UTC. ``make model`` first stopped because Rumur was not
installed on the machine; after ``apt-get install rumur`` it passed, and
``make check-judged`` ran again after it:

.. code-block:: text

   PASS views_timing: func at ss_aged, driver input edge, setup 11.4 ps, hold 35.4 ps
   PASS views_timing: func at ff_aged, driver input edge, setup 169.1 ps, hold 14.1 ps
   PASS views_timing: func at ff_aged, ideal input edge, setup 177.1 ps, hold 12.1 ps
   PASS views_timing: func_fresh at ff_fresh, ideal input edge, setup 198.4 ps, hold 15.7 ps
   (four more scenes, each PASS)
   model: every protocol model passed
   PASS judged: 12 files as the sign-off runs judged them

Every figure of the record run that the release run repeats came out the
same, so the figures in the sections below, which were first taken on the
record run's build, hold for the release build. The layouts are s11 of
the slice, t21 of the base top and e02 of the ECO top, which equals t21.
The excerpts of each level's reports are in ``runs/excerpts``
(``scripts/release_excerpts.py``), and the pictures in ``runs/pictures``.

2. The slice's SLVT share of release 1.2
========================================

Release 1.2's slice had 22.74 % SLVT against 11.64 % in 1.1, and its idle
ratio rose from 6.38 to 6.57 % to 8.18 to 8.46 %. The slice's repairs were
read from both releases' logs:

* Placement's repair added 11,505 rebuffers in 1.2.
* The repair after the clock tree started from -297 ps on 1,352 endpoints.
  1,128 of them were the D pins of the lanes' update registers and two
  were scan outputs, so the scan ports' functional budgets are not what the
  repair spent on. Sign-off's functional mode times the scan ports at the
  same budgets, and both SDCs and the port constraints stay as they were.
* The repair at global route changed the threshold class of 21,238 cells
  in 1.2 against 39,852 in 1.1. In 1.1 that pass took SLVT cells back to
  RVT and LVT on paths with slack to spare, which left 11.64 %; in 1.2,
  with the placement that the spares changed, it took back about half as
  many.

At TT the library gives a BUFx2 0.14 nW of leakage in RVT, 1.36 nW in LVT
and 13.6 nW in SLVT, and the slice's idle power is mostly leakage, so the
SLVT cells left on paths with slack account for the rise.

3. Threshold recovery
=====================

``flow/scripts/power_recovery.tcl`` runs after detailed routing at both
levels (``POST_DETAIL_ROUTE_TCL``). It extracts the routed layout with the
kit's rules, moves each cell with slack to spare one threshold class up
(SLVT to LVT, LVT to RVT) in passes with falling guards (120 ps down to
2 ps), and takes back the slowest swaps of any path that falls under its
floor: setup 20 ps in the slice and the flow's setup margin at the top,
50 ps (slice) and 65 ps (top) on paths into SRAM and slice pins, and the
hold margin. A pass that still leaves a path under a floor, or raises the
slew violations, is taken back whole. Clock cells, port paths, spares and
port buffers keep their masters, so the routes and the slice's views stay
as the repairs left them. Run at global route instead, the recovery had the
slice routed again and moved its views enough to reopen the top's port
hold; at the routed stage the routes do not change, since the classes
share a footprint and pins.

The flow's logs of the final layouts give:

.. code-block:: text

   rmc_slice:   13362 cells to a higher threshold, setup 25.5 to 19.5 ps, into macros 105.2 to 49.6 ps, hold 11.5 to 11.5 ps, slew and capacitance violations 0 and 0
   calella_rmc:  2374 cells to a higher threshold, setup 13.7 to 13.7 ps, into macros 51.1 to 50.7 ps, hold 14.1 to 14.1 ps, slew and capacitance violations 0 and 0

SLVT share (``make check-vt``) and leakage at TT by threshold class
(``make power-groups``, ``scripts/power_groups.py``; the slice is
``u_slice0`` in the flat design):

==============================  ===========  ===========  ===========  ===========
Figure                          Slice 1.2    Slice 1.3    Top 1.2      Top 1.3
==============================  ===========  ===========  ===========  ===========
SLVT share of instances         22.74 %      12.12 %      12.72 %      7.48 %
leakage, SLVT (uW)              108          67           54           33
leakage, LVT (uW)               16           10           3            3
leakage, RVT (uW)               3            4            3            3
leakage, sum (uW)               126          81           60           39
==============================  ===========  ===========  ===========  ===========

Release 1.2's figures come from its base layouts rebuilt from design commit
77a2620 in a clean checkout (``make calella_rmc-final``, then the power
check's gate-level idle and workload runs), read with release 1.3's
``scripts/power_groups.tcl``.

4. Power by instance group and by part of the tree
==================================================

``make check-power`` on the final layouts (TT, the routed parasitics, the
gate-level idle and workload runs of the locked bench) gave:

==============  ==================  ==================  ==================
Level           Idle                Full                Ratio
==============  ==================  ==================  ==================
top, 1.2        1.141 mW            6.837 mW            16.68 %
top, 1.3        1.124 mW            6.810 mW            16.51 %
slices, 1.2     0.192 to 0.204 mW   2.343 to 2.413 mW   8.18 to 8.46 %
slices, 1.3     0.141 to 0.150 mW   2.279 to 2.348 mW   6.18 to 6.38 %
block, 1.2      1.934 mW            16.385 mW           11.80 %
block, 1.3      1.706 mW            16.106 mW           10.59 %
==============  ==================  ==================  ==================

The slices are back under release 1.1's 6.57 %. Full-load power fell at
both levels (top -0.027 mW, each slice -0.06 to -0.07 mW), since the
recovered cells leak less and switch the same nets; no change raised it.
The top stays above 15 % (section 5).

The tables below are sums over leaf cells by ``scripts/power_groups.py
1.2=... 1.3=...``, from ``make power-groups`` on release 1.3's build and
the same script on release 1.2's rebuilt base layouts (section 3); they
differ from the power check's figures, which subtract the slices and
macros from the design's total, by under 1 % (top, 1.2: 16.64 % here
against its release run's 16.68 %). The slice is ``u_slice0``.

calella_rmc (mW)

=============================  ========  ========  ========  ========
Group                          1.2 idle  1.2 full  1.3 idle  1.3 full
=============================  ========  ========  ========  ========
clock buffers                  0.571     2.140     0.569     2.105
timer walker                   0.191     0.582     0.192     0.583
repair and port buffers        0.166     1.736     0.156     1.754
unnamed logic                  0.047     0.191     0.041     0.174
issue unit                     0.044     0.160     0.044     0.167
clock gates                    0.040     0.171     0.040     0.168
credit merge                   0.032     1.031     0.032     1.035
ring registers                 0.023     0.415     0.023     0.415
retransmit queues              0.011     0.342     0.011     0.341
ring node                      0.010     0.010     0.010     0.010
top-level registers and logic  0.007     0.050     0.008     0.048
retransmit output              0.004     0.073     0.004     0.073
reset synchronizers            0.003     0.003     0.003     0.003
-----------------------------  --------  --------  --------  --------
sum                            1.149     6.904     1.134     6.876
idle / full                    16.64 %             16.49 %
=============================  ========  ========  ========  ========

rmc_slice (mW)

=============================  ========  ========  ========  ========
Group                          1.2 idle  1.2 full  1.3 idle  1.3 full
=============================  ========  ========  ========  ========
repair and port buffers        0.063     0.483     0.034     0.448
unnamed logic                  0.061     0.179     0.038     0.156
clock buffers                  0.042     0.863     0.042     0.863
clock gates                    0.010     0.229     0.010     0.229
lanes                          0.009     0.281     0.009     0.281
top-level registers and logic  0.009     0.017     0.007     0.015
update unit                    0.005     0.147     0.005     0.147
result unit                    0.002     0.098     0.002     0.098
issue unit                     0.001     0.054     0.001     0.054
minimum tree                   0.000     0.010     0.000     0.010
retransmit unit                0.000     0.024     0.000     0.024
clear unit                     0.000     0.006     0.000     0.006
reset synchronizers            0.000     0.002     0.000     0.002
bitmap banks                   0.000     0.000     0.000     0.000
-----------------------------  --------  --------  --------  --------
sum                            0.201     2.393     0.148     2.332
idle / full                    8.39 %              6.34 %
=============================  ========  ========  ========  ========

calella_rmc clock cells by part of the tree (mW)

===========  ========  ========  ========  ========
Group        1.2 idle  1.2 full  1.3 idle  1.3 full
===========  ========  ========  ========  ========
free branch  0.321     0.321     0.323     0.323
trunk        0.132     0.132     0.130     0.130
gated        0.100     1.730     0.101     1.700
free gates   0.030     0.056     0.029     0.054
root gates   0.004     0.029     0.004     0.032
gated trunk  0.001     0.019     0.001     0.013
-----------  --------  --------  --------  --------
sum          0.588     2.287     0.589     2.253
===========  ========  ========  ========  ========

calella_rmc leakage by threshold class (mW)

=====  ========  ========  ========  ========
Group  1.2 idle  1.2 full  1.3 idle  1.3 full
=====  ========  ========  ========  ========
SLVT   0.054     0.054     0.033     0.033
RVT    0.003     0.003     0.003     0.003
LVT    0.003     0.003     0.003     0.003
-----  --------  --------  --------  --------
sum    0.060     0.060     0.039     0.039
=====  ========  ========  ========  ========

rmc_slice leakage by threshold class (mW)

=====  ========  ========  ========  ========
Group  1.2 idle  1.2 full  1.3 idle  1.3 full
=====  ========  ========  ========  ========
SLVT   0.108     0.108     0.067     0.067
LVT    0.016     0.016     0.010     0.010
RVT    0.003     0.003     0.004     0.004
-----  --------  --------  --------  --------
sum    0.126     0.126     0.081     0.081
=====  ========  ========  ========  ========

5. The top's idle power: the fifth attempt
==========================================

Measured on release 1.2's layout at idle, the top's clock cells drew
0.321 mW in the free branch (the registers that need every edge, with the
delay stages that hold them at the slices' insertion), 0.132 mW in the
trunk from the clock pin to the root gates, 0.100 mW in the gated
branches, 0.030 mW in the free branch's gates and 0.004 mW in the root
gates' clock pins; the top's leakage was 0.060 mW, 0.054 mW of it SLVT.
The trunk was the largest part that a gate near the root could stop, so
the fifth attempt gated the trunk at its root: a gate at the west clock
pin, a light branch of its own for the event input register with its
accept gate, the issue and pseudo-event flags and the root gate's enable
registers, and the enable from a register one edge ahead of the first
register behind the gate.

Its best layout, an experiment whose RTL and scripts were not kept, cut the
always-on clock from 0.533 to 0.502 mW, but:

* the flat insertion rose to 650.6 to 707.4 ps against the 530 to 650 ps
  window, since the gate and the branch that carries the free registers to
  the slices' insertion added stages to every path;
* the gate's enable missed setup by 45.1 ps at SS against the gate's own
  early clock;
* the top's power check read 1.189 mW idle and 7.162 mW full, 16.60 %,
  no better than the base, since the added stages draw at full load too.

It was not kept. Two smaller leads remain, the walker SRAM's clock fed
through its chip enable (about 0.025 mW) and a registered copy of
``evt_ready`` (about 0.019 mW), which together fall short of the 0.103 mW
that the target needs at 1.3's full load. The pending row
``power_ratio_calella_rmc`` lists the five attempts.

6. Input hold in the base
=========================

The base now repairs port hold again after the global-route repair
(``flow/scripts/late_port_hold.tcl``), to 35 ps as the flow measures it
with the driver, under a setup floor. Two findings shaped it.

* The port paths of ``rtx_ready`` have a narrow window between setup at SS
  and hold with an ideal edge at FF, because the derates count on the
  reference register's and the capture register's whole clock paths and
  no reconvergence credit applies to a reference pin. On the first routed
  top of the session, the sign-off timing of the ECO stage put
  ``rtx_valid`` at -6.86 ps of setup and +12.70 ps of hold. Swapping its
  hold buffers in that session showed that a BUFx2 in RVT costs 26 ps of
  setup at SS for 12 ps of hold at FF and one in SLVT 16 ps for 9 ps; all
  four in SLVT read +32.93 ps and +1.11 ps. The top's port-hold buffers
  are now SLVT (``PORT_HOLD_BUFFER``).
* The global-route estimate put the clock behind ``rtx_output``'s gate
  late against the port budgets' reference register: at SS the reference
  register's clock fell from 607.6 to 579.9 ps from global route to the
  routed extraction, and the capture register's early clock from 532.3 to
  468.0 ps. The port paths behind that gate read 27 to 29 ps more setup at
  global route than routed, on two tops (``rtx_valid`` 21.1 and 10.2 ps
  against -6.9 and -18.6 ps, ``skid_valid`` 13.8 against -13.6 ps, the
  gates' enables 31.2 against 4.3 ps), while ``count_retransmit`` behind
  the ring registers' gate read 28.2 against 28.7 ps. The setup floor of
  endpoints behind that gate is 28 ps higher
  (``LATE_PORT_SLOW_GATES``, ``LATE_PORT_SLOW_ALLOWANCE``).

The input hold of the final base with an ideal edge, hold uncertainty in:

==================================================  ==============  ===========
Measure                                             Worst input     Hold (ps)
==================================================  ==============  ===========
ECO stage's timing at FF (sign-off's extraction     ``rtx_ready``   +8.42
and set-up), ``count_retransmit``
flat timing, func and shift at FF aged              ``rtx_ready``   +6.3
flat timing, fresh modes at FF                      ``rtx_ready``   +22.0
flat timing, SS aged and fresh                      ``evt_data``    +30.4, +57.6
view read-back, ``ff_aged`` (``make check-views``)   ``evt_data``    +12.1
==================================================  ==============  ===========

The ECO stage's timing at SS with the driver read +14.68 ps of setup. The
flat timing of the release run, in sta, reads 2.1 ps below the ECO
stage's session at FF; both read
the kit's extraction, and they differ in the reference register, which
the flat scenes choose over both levels' registers.

7. The ECO stage
================

``make eco`` ran the stage on the final base. Its first round timed the
base at FF with an ideal edge and found no input under its 8 ps target:

.. code-block:: text

   eco FF input hold: rtx_ready           8.42 ps at u_ring_regs.count_retransmit$_SDFF_PP0_/D
   eco round 1: no input path under 8 ps, layout unchanged
   eco SS driven: worst setup 14.68 ps, worst hold 35.37 ps

It left the layout as it was: the ECO's DEF, GDS and routed netlist equal
the base's byte for byte (``make check-eco-unchanged``). The sign-off
command's ``frozen`` check refuses a final layout equal to its start
(``error run: frozen.start is the final layout itself``), so the ECO
level's ``frozen`` is a ``tool:`` row of ``signoff/pending`` with the byte
comparison standing in; ``make check-eco-unchanged-case`` shows that check
failing on a moved cell.

8. Figures of the release run
=============================

The release run repeated every figure of the record run below.


==========================================  ===============  ===============
Figure (sign-off command)                   rmc_slice        calella_rmc
==========================================  ===============  ===============
setup slack, func SS aged                   +21.9 ps         +14.7 ps
hold slack, worst mode and corner           +11.5 ps         +13.4 ps
worst data transition                       115.6 ps         105.2 ps
IR drop (limit 1.5 %)                       0.327 %          4.21 % VDD,
                                                             4.67 % VSS
power at TT, workload                       84.24 mW         371.43 mW
mutants caught, all / control               100 / 100 %      28 of 30 /
                                                             17 of 20
coverage, lines / branches                  100 / 99.18 %    99.22 / 98.00 %
cycles per event, credit latency            2.0, 11          2.0, 11
utilization                                 62.26 %          87.20 %
clock insertion and skew (own level)        278.3, 32.7 ps   543.9, 44.2 ps
==========================================  ===============  ===============

The slice's worst transition rose from 97.3 ps in release 1.2 to 115.6 ps,
inside the 120 ps limit: the recovered cells drive more slowly, and the
recovery takes back any swap that breaks a limit. The slice's power at TT,
84.24 mW, lies 0.2 % under the 84.4 mW that the top's configuration gives
each slice, so that figure stays. The top's survivors are those of release
1.2 (``runs/20_release_1_2.rst``, section 7). The ECO level passed the same checks as the base with the same figures, and ended open on ``ir`` and ``frozen`` (section 7).

9. The earlier releases' lock check
===================================

With the sign-off command 1.6d and the locked folder beside each checkout,
``signoff run signoff/LEVEL.toml --only lock`` passes on release 1.2's
design commit 77a2620, and fails on release 1.0's 61e2da6 and 1.1's
94db710: three of the five locked files are missing there or differ, the
ECO level's limits (``calella_rmc_eco.limits.toml``) and the two testbench
files (``tb/calella_rmc_tb.sv``, ``tb/rmc_counter_tb.sv``), which release
1.2 changed.

10. CI
======

A clean clone of commit f539df2 with ``CI=true`` and an empty HOME ran
``.ci/run`` to ``CI PASS`` in 52 minutes, on a machine that the record run
and the checks shared; the first try, on 7b1e073, failed the ECO's flow
gate, which looked for a router report that an unchanged ECO does not
write, and f539df2 fixes that. The 30 minutes that CI aims at were not
shown on an idle machine.

11. What was not run, and weaknesses
====================================

* CI on the design commit 29b74e0 and on the commits after it; the last
  CI run is the one on f539df2 (section 10), whose build inputs differ
  from 29b74e0's only in the records of ``runs/signoff.csv`` and in
  ``signoff/pending``.
* The top's mutant draw reads the unchanged RTL; release 1.3 changes no
  RTL, so the survivors are those of release 1.2.
* The DRC deck outside the sign-off command's sampled windows.
