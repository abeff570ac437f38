=========================
Run 17: Release 1.1 Run
=========================

1. What ran
===========

Release 1.1 is built from its design commit bc8000e. On that commit, with
``build`` linked to an empty folder on a 15-core machine, the release run
was:

.. code-block:: text

   make -k -j3 signoff SIGNOFF_J=8 CHECK_THREADS=2
   make model
   make views

It ran from 08:22 to 09:47 UTC on 2026-12-22 (1 h 25 min). An earlier
release run on the same commit was cut off by a machine stop before the
top's verdict; its layouts gave the same clock figures. The excerpts of the sign-off
reports of both levels are ``runs/excerpts/release_rmc_slice.txt`` and
``runs/excerpts/release_calella_rmc.txt``, written by
``scripts/release_excerpts.py`` from this run's build and log, as committed
in b6a5767; run 18 has since written them anew from the final run. The layouts
are s09 of the slice, unchanged since release 1.0, and the top's layout of
``runs/16_root_gates.rst`` at a 35 ps setup margin.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL calella_rmc (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults
   VERDICT signoff-rmc_slice PASS
   VERDICT signoff-calella_rmc FAIL
   VERDICT check-utilization PASS
   VERDICT check-vt PASS
   VERDICT check-clock-tree PASS
   VERDICT check-flat-timing PASS
   VERDICT check-power FAIL
   VERDICT check-reset PASS
   VERDICT check-scan PASS
   VERDICT check-ir-top PASS

The top failed ``record``: ``excepted_endpoints: 4768, recorded as 4520``.
The figure counts the endpoints that the SDC's exceptions cover, and
``runs/signoff.csv`` held release 1.0's. The sign-off command's exception
audit, run with ``--only timing`` on a rebuild of 1.0 (commit 61e2da6) and
read from this run, gives the same coverage in both functional modes; in
each shift mode the bound and hold exception on ``rst_n``
(``constraints/calella_rmc.sdc`` lines 162 and 163) cover 943 endpoints in
place of 881. The 62 new endpoints are the registers that 1.1 added (the
slices' hold counts, the active count, the gates' enable registers and the
phase copy), whose synchronous reset comes from ``rst_n`` through the
synchroniser's bypass in shift, as every other register's does: 2 lines x 2
modes x 62 = 248. The exceptions are unchanged. A full sign-off run of the
top with ``--record`` on the same build then wrote the top's rows of
``runs/signoff.csv`` and ended:

.. code-block:: text

   SIGNOFF OPEN calella_rmc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in the run that records. No release run from
an empty build was made after the new record; the next one compares with
it. The slice's rows stay those of release 1.0, within 2 % of this run.

3. Figures
==========

===============================  ===================  ==================
Figure                           rmc_slice            calella_rmc
===============================  ===================  ==================
Setup slack, SS aged (func)      +22.4 ps             +26.0 ps
Hold slack, worst                +11.4 ps             +1.7 ps (func FF)
Clock slew, worst                34.6 ps              31.7 ps
Static IR drop (sign-off)        0.357 %              4.67 % (open)
Own IR check, load spread        -                    1.082 % VDD, 1.136 % VSS
Power at TT, workload            84.29 mW             371.64 mW
Mutants caught, all / control    100 % / 95 %         93.3 % / 80 %
Lines / branches covered         100 % / 99.2 %       99.2 % / 98.0 %
Global routing overflow          1 track, 1 edge      0
===============================  ===================  ==================

Flat clock tree over both levels at SS aged (``make check-clock-tree``):
insertion 550.6 to 612.4 ps against 530 to 650 ps, skew 61.8 ps against
120 ps, the top's trunk 857.5 um with 98.3 % on M6-M7 and the slice's
22.2 um with 96.6 % on M5-M6 (at least 90 %).

4. Idle power by instance group
===============================

Release 1.0 was rebuilt from its design commit 61e2da6 in a clean clone
(``make layout``, then ``make check-power``); its layouts and its power
check reproduced the release figures exactly (top 21.24 %, slices 8.93 to
9.11 %). ``scripts/power_groups.tcl`` then wrote each leaf instance's power
of the top and of ``u_slice0`` for both builds, and
``scripts/power_groups.py 1.0=... 1.1=...`` gave the tables below (TT, the
routed parasitics, the gate-level idle and workload runs). The group sums
are sums over leaf cells; the power check's figures, which subtract the
slices and macros from the design's total, differ from them by under 1 %.

calella_rmc (mW)

=============================  ========  ========  ========  ========
Group                          1.0 idle  1.0 full  1.1 idle  1.1 full
=============================  ========  ========  ========  ========
clock buffers                  0.774     2.084     0.573     2.186
repair and port buffers        0.238     1.938     0.177     1.798
timer walker                   0.191     0.583     0.190     0.580
unnamed logic                  0.073     0.196     0.044     0.181
issue unit                     0.043     0.162     0.042     0.158
ring registers                 0.043     0.424     0.023     0.417
clock gates                    0.041     0.139     0.034     0.169
credit merge                   0.034     1.034     0.032     1.031
top-level registers and logic  0.017     0.032     0.007     0.049
retransmit queues              0.016     0.346     0.011     0.341
ring node                      0.010     0.010     0.010     0.010
retransmit output              0.004     0.074     0.004     0.074
reset synchronizers            0.003     0.003     0.003     0.003
-----------------------------  --------  --------  --------  --------
sum                            1.488     7.024     1.150     6.999
idle / full                    21.18 %             16.43 %
=============================  ========  ========  ========  ========

rmc_slice (mW)

=============================  ========  ========  ========  ========
Group                          1.0 idle  1.0 full  1.1 idle  1.1 full
=============================  ========  ========  ========  ========
clock buffers                  0.100     0.900     0.042     0.870
unnamed logic                  0.040     0.162     0.040     0.162
repair and port buffers        0.039     0.474     0.039     0.473
clock gates                    0.011     0.218     0.010     0.218
lanes                          0.008     0.281     0.008     0.281
top-level registers and logic  0.006     0.013     0.006     0.013
update unit                    0.005     0.147     0.005     0.147
reset synchronizers            0.003     0.003     0.000     0.001
issue unit                     0.002     0.053     0.001     0.053
result unit                    0.002     0.099     0.002     0.099
retransmit unit                0.000     0.023     0.000     0.023
clear unit                     0.000     0.006     0.000     0.006
minimum tree                   0.000     0.010     0.000     0.010
bitmap banks                   0.000     0.000     0.000     0.000
-----------------------------  --------  --------  --------  --------
sum                            0.217     2.389     0.153     2.356
idle / full                    9.06 %              6.50 %
=============================  ========  ========  ========  ========


Idle-to-full ratios by the power check (``make check-power``):

=========================  ===================  ===================
Level                      1.0 (61e2da6)        1.1 (bc8000e)
=========================  ===================  ===================
calella_rmc                21.24 %              16.45 %
                           (1.478 / 6.961 mW)   (1.141 / 6.935 mW)
rmc_slice, worst copy      9.11 %               6.57 %
Block, top and slices      14.18 %              10.71 %
                           (2.338 / 16.487 mW)  (1.748 / 16.327 mW)
=========================  ===================  ===================

The top misses 15 % by 0.10 mW of idle power. The root gates took 0.20 mW
off the top's clock buffers and 0.06 mW off the repair buffers; the gated
trunks took 0.06 mW off each slice's clock buffers. What stays at the top
is the free tree to the registers that need every edge and the root gates'
clock pins (most of 0.573 mW of clock buffers), the walker's read side
(0.190 mW) and repair buffers on nets that toggle in every slot
(0.177 mW).

5. Own checks
=============

Utilization of the slice 62.26 %; SLVT share 11.64 % (slice) and 11.99 %
(top); the clock tree as in section 3; flat timing in all eight scenes
(worst setup +16.4 ps at func SS, worst hold +7.9 ps at func FF); reset
X-check PASS; scan shift through 8 and 40 chains PASS; the power check
FAIL at 16.45 % (section 4); the top's IR check with spread load PASS at
1.136 %. Every step ran to its verdict although the power check and the
top's sign-off failed.

6. Models and views
===================

``make views`` ran on this build after the release run and wrote every
view (rc 0). ``make model`` failed at first on this machine, whose
installation lacked the model checker's Debian package (``rumur``); with
the package installed it ended ``model: every protocol model passed``.

7. CI
=====

A clean clone of bc8000e with ``CI=true`` and an empty HOME ran ``.ci/run``
to CI PASS in an earlier session on this commit. CI was not run again
after the documents commit.

8. Not run
==========

* A release run from an empty build after the top's record was written
  (section 2).
* The slice's sign-off with ``--record``.
* CI on the documents commit.
* A further power attempt at the top after this run.
