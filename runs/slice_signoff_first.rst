==========================================
First full sign-off run of the slice
==========================================

The first routed slice was run through every check of the sign-off command
(``signoff run signoff/rmc_slice.toml -j 6``), on the RTL of commit 62511b7
and the first routed layout of the flow (netlist sha b8e1c018cd5c). The bench
was the draft that later landed unchanged in its first commit. The verdict was
SIGNOFF FAIL with 24 checks passed and four failed.

Results
=======

The failed checks are listed below with the report's own lines.

============  ==================================================================
Check         Report
============  ==================================================================
mutants       76.7 % caught (at least 85), 23 of 30; survivors in the issue
              unit's read-slot decode, a lane's first-zero index, a lane's
              set mask, the reset synchronizer and the configuration window
clocks        slew/func/TT 70.53 ps (at most 60) at
              u_update.update_refused_count[0]/CLK, 8 of 4,044 pins over
electrical    slew/func/SS 7 pins over, worst clockgate$_65/CLK 0.2142 ns
              (at most 0.12), behind clkbuf_leaf_31
record        runs/signoff.csv has no row for rmc_slice yet
============  ==================================================================

Every other check passed, among them slack in all four modes (70 items,
setup +4.5 ps and hold +11.3 ps), DRC, LVS, equivalence, rtl, bench (2.000
cycles per event, 11-cycle credit latency), coverage, gate simulation,
crossings, grid and IR drop. The full list is in
``runs/excerpts/slice_signoff_first.txt``.

Diagnosis
=========

The two slew misses are one fault of the clock tree. One leaf buffer drives a
branch that holds an inferred clock gate and its registers, and at SS its
output reaches 214 ps. The gated branch below it is then over the 60 ps
clock-pin limit at TT as well.

The mutants that survived change a lane or a decode in a way that no run
makes visible at an output. They call for directed cases in the bench, not a
change of the design.

Fix
===

The clock tree step gets a leaf fan-out and slew target that keeps every
gated branch within the limit, and the bench gets directed cases for each
survivor. The next full run is recorded with ``--record``.
