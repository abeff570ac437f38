==============================================
Fourth sign-off run of the slice: SIGNOFF PASS
==============================================

The fourth full run (``signoff run signoff/rmc_slice.toml -j 6 --record``)
took the same slice layout as the third (s06), on commit 93516cf. Since the
third run, ``rtl/rmc_slice.sv`` gained a simulation-only guard on one
assertion (commit 44ea1c0), and the bench gained the cases
``test_mode_reset``, ``config_window_sizes`` and the hot rounds of
``configure_beside_events``. The slice netlist is the same. The top's
``levels`` check needs the slice's report to be newer than every input, so
the run was made again. It ended in:

.. code-block:: text

   SIGNOFF PASS rmc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The verdict lines are in ``runs/excerpts/slice_signoff_fourth.txt``, and the
figures are the ``rmc_slice`` rows of ``runs/signoff.csv``. They equal the
third run's (``runs/slice_signoff_third.rst``) but for these:

==================  ==========================  ==========================
Figure              Third run                   Fourth run
==================  ==========================  ==========================
mutants, all        26 of 30 (86.7 %)           29 of 30 (96.7 %)
mutants, control    18 of 20 (90 %)             18 of 20 (90 %)
coverage, lines     427 of 427                  431 of 431
coverage, branches  119 of 120                  121 of 122
==================  ==========================  ==========================

The three survivors are those that the third run's record leaves open:
bit 51 of the configuration range, and the two control mutants that no
port can show.
