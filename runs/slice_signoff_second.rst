============================================
Second sign-off run of the slice
============================================

The second full run (``signoff run signoff/rmc_slice.toml -j 6 --record``)
took the slice after the clock-tree rebuild of run 08, the registered root
gate enable of commit 0fc5a03 and the reconnected clock-gate test pins of
commit 108362a, with the bump feed points then in the configuration. It was
stopped after 26 checks, once its one failure had been diagnosed and the
final run had started. The report's lines are in
``runs/excerpts/slice_signoff_second.txt``.

Results
=======

The table compares the checks that the first run failed.

============  ===========================  ===========================
Check         First run                    Second run
============  ===========================  ===========================
electrical    FAIL, 7 clock pins at        PASS, 21 of 21
              214 ps
mutants       FAIL, 23 of 30               PASS (26 of 30, 18 of 20
                                           in control)
slack         PASS, 70 items               PASS, 70 items
drc, lvs      PASS                         PASS
ir            PASS, ideal supplies at      FAIL, 1.92 % on VDD and
              every pin                    3.19 % on VSS
============  ===========================  ===========================

Diagnosis
=========

The first run fed the slice's grid at all 40 of its M6 pin shapes a rail,
which overstates the feed. The second took the bumps of the top's array
over one slice copy, 75 points on VDD and 60 on VSS, as if each bump fed
the slice's M6 straps directly. That understates it: the top joins every
slice M6 pin through its M7 straps at a 10.8 um pitch, and the drop from
the bumps down to those vias belongs to the top's 1.5 % share. The worst
point sat at the pins of the macro gen_bank[0].gen_pair[4], far from any
bump.

Fix
===

``scripts/slice_feed_points.py`` reads the top's floorplan and writes every
M6-to-M7 via over u_slice1 into ``signoff/rmc_slice_sources.toml``, 920
points a rail. A run of only the power and IR checks
(``--only power,ir``) then gave 0.344 % (2.4 mV) on the worse rail and a
slice power of 84.4 mW at TT, of which 80.6 mW are the macros (their
Liberty power plus the specification's 2.5 mW each). The top's analysis
takes 84.4 mW for each slice copy.
