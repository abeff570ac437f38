===============================
Run 13: Surviving Mutants Again
===============================

1. Cause
========

The sign-off runs on commit 93516cf left nine survivors at the top (run 3)
and three at the slice (run 4). Four of the top's were missing tests: the
walker's check against a timer write in the same cycle, bit 11 of EXPIRIES,
the carry into the upper byte of CREDITS and the release of entry 7 of the
outstanding-expiry table. At the slice, bit 51 of the configuration range
had no test. The other seven changed nothing that a port had shown so far.

2. Tests
========

The bench gained the run ``timers`` and two rounds of
``configure_beside_events`` in the run ``ring``.

* ``expiry_every_lap`` (run ``timers``) configures 128 groups spread over the
  first 1,700 walker positions, with a one-lap timeout, and leaves the oldest
  packet of each unacknowledged. Every expiry is answered at once with an ACK
  of the base, whose arm lands in the same lap after the walker has passed
  the entry, so each group must expire again exactly one lap later. The
  other groups' back-off and arm writes fall around every read. A gap of more
  than 1.5 laps between two expiries of a group fails. The run stops after
  2,112 expiries, settles every group and reads EXPIRIES exactly.
* The two new hot rounds of ``configure_beside_events`` configure W = 13
  from slot 0 and W = 37 from slot 24 while the group's transmits take every
  slot. The first refused transmit behind the configuration then reads the
  far end of the configured range, at slot 51, through the bypass.

Each test was run on a copy of the RTL in which every survivor can be
switched on by itself, and every run passed on the design, in ``make bench``
as well as in the mutant check. The lines below are from the runs with one
survivor switched on.

.. code-block:: text

   survivor 4:  BENCH FAIL timers: expiry_every_lap: group 34 expired 8208 cycles after its last expiry
   survivor 18: BENCH FAIL timers: counter 0013 read 69, expected 2117 to 2125
   survivor 30: BENCH FAIL ring: credit of the reconfigured group at cycle 54078: got group 16 base 49152 outstanding 15 credits -1 refused 0 ...

On the design the longest gap of ``expiry_every_lap`` was 4,110 cycles over
1,984 gaps. The twelve runs took 16.6 s together in ``make bench`` and
23.1 s in the mutant check, of which ``timers`` took 2.2 s and 3.9 s for
105,468 cycles.

3. Proofs
=========

A survivor that no port can show needs a proof that the mutated RTL equals
the design. ``make equivalence-mutant MUTANT=NAME LEVEL=LEVEL`` applies the
patch ``tests/cases/mutants/NAME.patch`` to a copy of the RTL, synthesizes it
and proves the netlist equal to the design's RTL, with the job of the
level's own equivalence check. The results are listed below.

==================  ======  ========  ===================================================
Patch               Level   Survivor  Result
==================  ======  ========  ===================================================
nominate_reset      top     99        not equal: differs at ``u_slice0.sl_evt_group``
data_valid_reset    slice   106       not equal: differs at a bitmap macro's write data
held_reset          slice   100       not equal: ``sl_evt_ready`` falls a cycle later
gate_test_enable    slice   104       not equal: differs at a sequence macro's clock
==================  ======  ========  ===================================================

The check leaves the reset pins free, so it also drives a reset of a single
cycle, shorter than the three cycles that the specification requires. With
``nominate_q`` not reset, such a pulse lets a nomination of the cycle before
the reset reach the emptied FIFO, which is the likely cause of the first
difference. A second run, with the job changed by hand to apply a reset of
three cycles first, still left later pulses free and gave no answer in 15
minutes. For ``data_valid``, the extra cycle of the update stage at a reset
is the likely source of the bitmap write, since the check compares the
macros at their pins. With ``held``
not reset, the slice's reset takes hold one cycle after the pin falls, so
``sl_evt_ready`` falls a cycle later, which the top hides because its own
logic is already in reset. With the root gate's test enable inverted, the
gate stays open and the macros see every clock edge. None of these four is
shown at a top port in the bench, but none is proved.

4. Result
=========

The scores of the mutant check (``--only mutants``) before and after are
listed below.

=======  =======  ====================  ====================
Level    Draw     Before (93516cf)      After
=======  =======  ====================  ====================
top      all      26 of 30              28 of 30
top      control  15 of 20              15 of 20
slice    all      29 of 30              30 of 30
slice    control  18 of 20              18 of 20
=======  =======  ====================  ====================

5. Still surviving
==================

The survivors below stay listed as missing tests.

* Survivor 105 (top, control), ``rmc_counter.sv:40``. The inverted term
  gates the carry into bits 31:24 of CREDITS, which depends on bits 23:16
  being all ones. The change shows only once CREDITS has reached
  16,711,680, which takes more than 16 million cycles at one credit a
  cycle, far beyond the bench's 40 s.
* Survivor 110 (top, control), ``rmc_timer_walker.sv:373``. Entry 7 is only
  taken while seven other expiries are in the table, so the nomination FIFO
  must be full and expiries in flight in the slices. Its loss shows only when
  that group then waits more than a lap for its queue while no other entry is
  due, so that the walker reads it again. No test builds that state yet.
* Survivor 5 (top), ``u_slice1.u_reset_sync.meta`` stuck at 1. The slice's
  reset ends one cycle early, and its 256-cycle clear still ends inside the
  top's 2,048-cycle timer clear. The core reset run reports the clear
  ending 2,053 cycles after the reset with and without the change.
  A proof of the slice alone cannot pass, since ``sl_evt_ready`` moves, and
  one of the top would have to follow both clears.
* Survivor 9 (top), the read enable of one bitmap pair of ``u_slice3`` stuck
  on. The macro also reads in cycles whose data no stage takes. The
  equivalence check compares macros at their pins, so it cannot prove this.
* Survivor 109 (slice, control), the reset value of ``u_clear.ready``. It
  raises ``sl_evt_ready`` during the clear, which the top hides behind its
  own clear, as for survivor 5.
* Survivors 99, 100, 104 and 106, as section 3 describes.
