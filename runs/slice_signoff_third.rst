=============================================
Third sign-off run of the slice: SIGNOFF PASS
=============================================

The third full run (``signoff run signoff/rmc_slice.toml -j 4 --record``)
took the slice of run s06, built from commit ceec3c1 with the reset bypass
of commit ef92b7b. It ran every check in every mode and corner and ended in:

.. code-block:: text

   SIGNOFF PASS rmc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The report's verdict lines are in ``runs/excerpts/slice_signoff_third.txt``,
and the recorded figures are the ``rmc_slice`` rows of ``runs/signoff.csv``.
The whole run took 55 minutes.

The slice was built again from commit 156cc7b, which changed the hook that
hangs the SRAM clocks on the tree, and gave the same final DEF and netlist
(``runs/10_sram_clock_gate.rst``). No slice RTL changed after commit
ceec3c1, so this run stands for the slice as it is now.

Figures
=======

===========================  ====================================  ===========
Figure                       Result                                Limit
===========================  ====================================  ===========
setup slack, func SS aged    +19.9 ps                              >= 0
setup slack, func_fresh SS   +74.8 ps                              >= 0
hold slack, worst (func FF)  +12.2 ps                              >= 0
output setup, func SS        +76.8 ps                              >= 0
max slew                     109.6 ps at func SS                   120 ps
IR drop (static)             0.299 % VDD, 0.404 % VSS              1.5 %
power at TT, workload        84.39 mW, macros included             (none)
cells                        29,967 synthesized                    120,000
mutants                      26 of 30 (86.7 %), control 18 of 20   85 %, 70 %
coverage                     lines 100 %, branches 99.2 %          90 %
DRC, LVS                     no marker, no difference              0
===========================  ====================================  ===========

Surviving mutants
=================

The run names six survivors. The bench gained cases for four of them after
the run, and a run of the mutants alone on commit 7bb52fd
(``--only mutants``) caught 29 of 30, with 18 of 20 in control.

* ``rmc_slice_issue.sv:137``, bit 2 of the constant in ``issue_kind ==
  KIND_CONFIG`` inverted, in the logic of ``read_slots``, and
  ``rmc_slice_issue.sv:107``, bit 2 of ``config_window`` stuck at 0 in the
  logic of ``config_last``. These change the window slots that a
  configuration passes to a transmit of its group in the very next slot, the
  only place where a configuration's own slots are used, since the slots are
  decoded afresh at every read. Four rounds of ``configure_beside_events``
  (``+test=ring``, commit 7bb52fd) now send the group's transmits in every
  slot, and catch both.
* ``rmc_slice_slot_range.sv:18``, bit 51 of ``from_first`` stuck at 0. It
  still survives: the rounds above do not leave an outstanding PSN in slot
  51 while that slot is in a bypassed window range. It is open as a missing
  test.
* ``rmc_reset_sync.sv:38``, ``rst_n_in`` inverted at the bypass cell. The
  bypass acts only with ``test_mode`` high, which no bench run set. The
  bench case ``test_mode_reset`` (``+test=core_reset``, commit 36e36ef)
  resets the design in test mode and waits for the clear that follows, and
  catches it.
* ``rmc_reset_sync.sv:16``, ``held`` never reset (control). The reset then
  reaches the logic one edge later, which the specification's bound (low
  from the third edge) still allows, so no test of the specification can
  tell it apart.
* ``rmc_slice_clear.sv:16``, ``ready`` reset to 1 (control). The slice then
  reports ready during its 256-cycle clear, but ``evt_ready`` also waits for
  the top's 2,048-cycle timer clear, so no port of the block shows it.
