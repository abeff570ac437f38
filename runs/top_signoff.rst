==============================
Sign-off Runs of the Top Level
==============================

The top ``calella_rmc`` was run through the whole sign-off command three
times on layout t16 (commit 48bb4bf), with the slice s06 as its hardened
block. The verdict lines of the first two are in
``runs/excerpts/top_signoff_first.txt`` and
``runs/excerpts/top_signoff_second.txt``, those of the third in
``runs/excerpts/top_signoff_third.txt``, and the third run's figures are the
``calella_rmc`` rows of ``runs/signoff.csv``.

1. First run (commit 09a4ef9)
=============================

``signoff run signoff/calella_rmc.toml -j 6 --record``. It was stopped
during the DRC windows and the mutants, once its two failures were known, so
that a run on the fixed commit could start.

* ``gatesim`` failed 11 of 22 items. From the second random start, the
  slice's RTL assertion that issues keep one slot apart fired at time 0 in
  every run of the synthesized top, since the slice's reset and issue
  registers held random values before any reset. Commit 44ea1c0 makes the
  check wait until the slice's reset has acted; it is simulation only, and
  the slice netlist is unchanged. A run of ``gatesim`` alone then passed
  22 of 22.
* ``ir`` failed at 3.98 % on VDD and 4.38 % on VSS, both at the centre of
  ``u_slice3``. The command places each slice's whole current at the middle
  of the slice's M6 supply stripes: the largest M6-M7 via currents (2.7 mA)
  lie on the slice's centre column and fall to 1e-7 A at its edges. The
  item is listed with a ``tool:`` reason, and the project's own check
  ``make check-ir-top``, which spreads the current across each slice,
  reads 1.229 % (``runs/11_own_checks.rst``).

Every other check it reached passed, crossings included, after the reset
bypass fix of commit ef92b7b.

2. Second run (commit 11a2372)
==============================

``signoff run signoff/calella_rmc.toml -j 8 --record`` ran every check,
DRC on 522 of the die's 2,610 windows, in 95 minutes. It ended in:

.. code-block:: text

   SIGNOFF FAIL calella_rmc (not signed off): 27 passed; failed: levels; open: ir

The ``levels`` check failed because the slice's own sign-off report was
older than a change to ``rtl/rmc_slice.sv`` (the simulation-only assertion
guard above). All other checks passed, and ``ir`` was open on its pending
row. Its figures: setup slack +27.9 ps at SS aged, hold slack +10.1 ps,
371.8 mW at TT with the four slices, 14,293 synthesized cells.

3. Third run
============

``signoff run signoff/calella_rmc.toml -j 8 --record`` on commit 93516cf
ran every check in 90 minutes. It was started together with the slice's
fourth run (``runs/slice_signoff_fourth.rst``) on the same commit, and ended
in:

.. code-block:: text

   SIGNOFF FAIL calella_rmc (not signed off): 27 passed; failed: levels; open: ir

``levels`` reported that no run of the slice's own had judged its GDS: the
slice's run had emptied its report folder when it started, and had not yet
written it again. Once the slice's run had ended in SIGNOFF PASS, a run of
``levels`` alone (``--only levels``) passed on the same GDS and RTL. So
every check of the top has passed on commit 93516cf but ``ir``, which is
open on its ``tool:`` row, but not within one full run: a full run would
end in SIGNOFF OPEN, and none was made after the slice's run ended.

=============================  ====================================  ===========
Figure                         Result                                Limit
=============================  ====================================  ===========
setup slack, func SS aged      +27.9 ps                              >= 0
hold slack, worst (func FF)    +10.1 ps                              >= 0
output setup, func SS          +76.2 ps                              >= 0
max slew                       93.3 ps at func SS                    120 ps
power at TT, workload          371.8 mW with the four slices         (none)
cells                          14,283, buffers and ties aside        70,000
mutants                        26 of 30 (86.7 %), control 15 of 20   85 %, 70 %
                               (75 %)
coverage                       lines 99.2 %, branches 98.0 %         90 %
IR drop (sign-off)             3.98 % VDD, 4.38 % VSS                1.5 %
DRC, LVS                       no marker on 522 of 2,610 windows,    0
                               no difference
=============================  ====================================  ===========

Surviving mutants
-----------------

The run names nine survivors, four among all mutants and five in control.
Each is given with the reason found by reading the RTL; no run has tested
these reasons.

* ``rmc_timer_walker.sv:277``, ``write_group == check_group`` inverted in
  the logic of ``expired``. It blocks an expiry whenever another group's
  timer is written in the cycle of the check, which only delays that
  nomination by one walk and so stays inside the bench's tolerance for
  expiry timing, and it lets an expiry pass when its own group is written in
  that cycle, which no run aims at. Open as a missing test.
* ``rmc_reset_sync.sv:16``, ``meta`` of ``u_slice1`` stuck at 1. That
  slice's reset then releases one cycle early; its 256-cycle clear still
  ends inside the top's 2,048-cycle clear, so no port shows it.
* ``rmc_slice.sv:163``, the read enable of one bitmap SRAM pair of
  ``u_slice3`` stuck at 1. The SRAM then also reads in idle cycles, whose
  data no stage takes. No port shows it.
* ``rmc_counter.sv:37``, bit 11 of the EXPIRIES counter stuck at 0. No run
  counts 2,048 expiries before a read. Open as a missing test.
* ``rmc_timer_walker.sv:284`` (control), ``nominate_q`` not reset.
  ``expired`` is low while the walker is in reset, so the register takes 0
  either way.
* ``rmc_slice.sv:72`` (control), the test enable of ``u_slice2``'s root
  gate inverted. The gate is then always open in the functional modes,
  which costs power and changes no value.
* ``rmc_counter.sv:40`` (control), the carry into the third byte of the
  CREDITS counter inverted. No run counts 65,536 credits. Open as a
  missing test.
* ``rmc_slice_update.sv:99`` (control), ``data_valid`` of ``u_slice2`` not
  reset. A write left in that stage at a core reset lands on a sequence
  entry that the clear then writes again. No port shows it.
* ``rmc_timer_walker.sv:373`` (control), the release of entry 7 of the
  outstanding-expiry table inverted. No run fills all eight entries while
  entry 7 waits for its write. Open as a missing test.

