===========================
Calella-RMC Design Review
===========================

1. First review
===============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults they could show.
The findings and their fixes are listed below. Every fix is part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 28 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A transmit into a full window is granted. With W = 64, base 1000,
       next 1064 and receiver 0 owing 1000, the base is known only at
       edge 8. The update grants 1064 and clears slot 40, the slot of 1000,
       so PSN 1000 leaves tracking unacknowledged. A hot group with W = 2
       after CNPs fails the same way.
     - serious
     - The window test reads the merged word in the update stage (AND over
       the active receivers of the 65 - W slots from the next PSN's slot).
       A refused transmit changes only its counter. The U loop is timed
       with this logic in it.
     - ``+test=window`` (cases ``full_window_w64`` and
       ``full_window_w2``), ``+test=hot`` at W = 64 and W = 2 in a hot
       group, placed timing of the U loop
   * - 2
     - The credit does not fit 64 bits and can be negative. Group, base and
       next PSN take 59 bits, the credits left range from -63 to 64 and
       need 8 signed bits, and the refused flag brings the total to 68.
     - serious
     - The credit carries the outstanding count (7 bits) in place of the
       next PSN and the credits left as a signed 8-bit value, 51 bits in
       all.
     - ``+test=window`` with a CNP while packets are outstanding checks a
       negative credit
   * - 3
     - Expiries bypass the retransmit queue reservation. ``rtx_ready`` held
       low fills slice 0's queue and ``evt_ready`` falls, so every slot is
       free. An expiry for slice 0 enters, finds no progress, and its
       request has no queue entry.
     - serious
     - Pseudo-events reserve queue entries exactly as events do, and wait
       in the nomination FIFO otherwise.
     - ``+test=backpressure`` with expiring groups, no request lost or
       duplicated
   * - 4
     - Expiries eat the 0.7% slot margin. Slots run at 585.5 M/s against
       581.4 M/s, about one spare slot in 143. With busy groups re-armed
       only by expiries, 2,048 busy groups at a 100 us timeout take
       20.5 M slots/s and leave 564.5 M/s. A loss burst of more than 14
       expiries per walker lap does the same.
     - serious
     - Events re-arm the timer on progress, using the base before the event
       from the registered per-slot AND. A pseudo-event shares a slot with
       an event for another slice and takes a slot of its own only after
       256 slots, at most one in 256 (583.2 M/s).
     - ``+test=loss`` prints its rate for the goal of 2.0 cycles per event
       (2.0000), and ``+test=hot`` that of a hot group (2.0016, a miss
       while every event targets one slice, listed in ``signoff/pending``), with
       no nomination in a long busy run
   * - 5
     - A stale nomination re-arms an idle group and requests an unsent PSN.
       With guard 1000 and next 1001, the walker nominates while the last
       ACK is in flight. The ACK disarms, the expiry sees base 1001 as
       progress and re-arms, and one timeout later it requests PSN 1001,
       which was never sent.
     - serious
     - An expiry that finds nothing outstanding disarms. One that guards
       the current base retransmits and backs off. Any other expiry writes
       nothing.
     - ``+test=retransmit`` with the last ACK racing a nomination (and
       case ``expiry_races_progress``), message model
   * - 6
     - SRAM contents are undefined after reset, and a reset in mid-traffic
       leaves torn state. At power-on the timer array is X, so nominations
       and ``evt_ready`` are X in four-state simulation, and in silicon
       half the groups read as active and armed. A core reset after a
       transmit's write but before its arm leaves a packet outstanding with
       no timer.
     - serious
     - A core reset deconfigures every group. A clear sequence writes every
       sequence entry inactive and every timer entry disarmed before
       ``evt_ready`` rises. The SRAM wrappers carry their own models,
       because the kit's models OR writes into the array.
     - four-state reset run, ``+test=core_reset`` with an access in the
       first cycle after it
   * - 7
     - A stale ACK or NACK sets bits of live packets. With base 1000 and
       next 1064, a reordered NACK with PSN 999 reports 991 to 999 as
       received and sets slots 31 to 39, now the slots of unacknowledged
       PSNs 1055 to 1063. Its lost bit for PSN 990 asks for a PSN behind
       the base.
     - serious
     - ACKs and NACKs act only on PSNs in window (the 64 below the next
       PSN), and the rest are counted. Requests name only lost PSNs from
       the base to the next PSN.
     - ``+test=retransmit`` with a reordered NACK behind the base and a
       NACK reaching past the next PSN
   * - 8
     - The sequence macros do not fit the centre band. The slice is 214 um
       tall, and two rows of 84 um macros leave 46 um, less than an upright
       macro. Turned by 90 degrees, its M4 pins lie along the M4 direction.
     - serious
     - The sequence macros stand upright in the lane rows, nine macros
       (150 um) to a row, with their pins facing logic.
     - floorplan script and the CI placement check of macro orientation
   * - 9
     - The locked cell count is twice the planned size. A slice limit of
       120,000 cells allows 180,000 synthesized cells, above the about
       110,000 that sign-off runs on the build machine.
     - serious, not adopted
     - Kept. The figure is a ceiling of twice each level's estimate,
       because synthesis settings alone move the count by about half. The
       size is set from the first synthesis, and a slice above 110,000
       cells takes RECEIVERS below 8.
     - first synthesis record in runs/
   * - 10
     - The SRAMs get no aging derate. The macros carried 1.10 late where
       every cell carries 1.113, so 218 ps of access time was timed as
       240 ps instead of 254 ps.
     - minor
     - 1.166 late in the aged modes, 1.10 in the fresh modes, 0.90 early.
     - sign-off sdc check per mode

The review also recomputed the slice and top outlines, the channel tracks,
the slice edge pins, the SRAM read edge, the bypass select, the port budgets,
the 11-cycle credit latency, the clock insertion lower bound and the IR-drop
split, and found them within their limits. A retransmit output register in
the spine had only about 30 ps to spare, so the output registers sit at the
east end of the east channel.

2. Second review
================

A second review worked the event rules and the top's interfaces through
further cases. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 28 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The NACK anchor was undefined. If bit i of a NACK with PSN 1010
       described PSN 1010 + i, with next 1064, its clear bits would mark
       PSNs up to 1063 received that the receiver has not seen, and its
       bits above 1063 would fall on the slots of live packets.
     - serious
     - The NACK's PSN is the highest PSN the receiver has seen, bit i
       describes PSN - i, and a NACK changes no bit above its PSN.
     - ``+test=retransmit``
   * - 2
     - An ACK outside the window was clipped. With base 1000 and next 1064,
       an ACK for 1070 clipped to 1063 acknowledges every outstanding
       packet for that receiver, including those it never got.
     - serious
     - An ACK outside the window (modulo 2^24) is ignored as a whole and
       counted.
     - ``+test=window``
   * - 3
     - The window never grew back. After three CNPs W is 8, and the group
       stays at an eighth of its window for good.
     - serious
     - W grows by 1, up to 64, after W granted transmits without a CNP.
       The grant count is kept in the sequence entry.
     - ``+test=window``
   * - 4
     - The top's IR-drop analysis saw the slices as no load. Given only its
       own 8 mW of SRAM and its cells, the top grid's 1.5% share is
       checked against a fraction of the current that crosses it.
     - serious
     - The top's sign-off configuration gives each slice 45 mW of SRAM
       plus the slice's measured full-load cell power, 84.4 mW in all.
     - static IR-drop check of the top in sign-off, which lumps each
       slice's current and is open on a ``tool:`` row, and the project's
       ``make check-ir-top``, which spreads it (1.229 %)
   * - 5
     - A group could be nominated twice. With a timeout of one lap and an
       expiry waiting more than a lap for a queue entry, the walker meets
       the still-armed entry again. Both expiries guard the base, so two
       requests and two back-offs follow.
     - serious
     - An outstanding-expiry table of 8 entries holds each group from
       nomination until its expiry is decided and its timer write applied,
       and the walker does not nominate a group in it.
     - ``+test=backpressure`` and ``+test=loss`` (case
       ``repeated_nomination``), which read EXPIRIES while an expiry waits
       laps for a queue entry
   * - 6
     - Two credits can leave in consecutive cycles. An event for slice 0
       and an expiry for slice 1 issued in one slot make two credits in
       one cycle, and a scheduler that takes one credit every two cycles
       loses one.
     - serious
     - ``crd_valid`` may be high in every cycle and the scheduler takes
       one credit per cycle. A four-entry FIFO per slice and a round-robin
       merge send them one per cycle.
     - ``+test=loss``, where expiries share slots with events and an
       expiry's credit must leave next to an event's, ``+test=hot``

Later work that changes the architecture gets the same review before it is
built, and its findings are added here.

3. Changes after the first layouts
==================================

The first layouts moved the event input registers, the slice's root gate
enable, the test pins of the inferred clock gates, the reset bounds and the
top's clock gating. These changes were reviewed in the same way, and the
findings and the faults that led to them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - From input registers at the west end of the west channel, the issue
       wire to the east slices is about 450 um and took 1.28 ns at
       placement (-548 ps).
     - serious
     - The input registers sit at the spine end of the channel, so the
       489 ps input budget covers the channel wire and the issue wire is
       at most about 254 um (about 270 ps of the slice's 400 ps).
     - top placement and flat timing, ``runs/01_top_event_registers.rst``
   * - 2
     - The slice's root gate took its enable straight from ``sl_evt_valid``,
       which arrives 400 ps into the cycle at a gate clocked about 300 ps
       early, and missed by 2.6 ps after the clock tree.
     - serious
     - The issue register runs on the free clock and the gate opens from
       registers only. The edge schedule and latency are unchanged.
     - slice sign-off slack, ``+test=latency``
   * - 3
     - Synthesis ties the test pins of its clock gates low, so the flops
       behind them do not shift: 144 wrong bits in the slice and 1,342 in
       the top.
     - serious
     - The flow connects each such pin to ``scan_en`` after the floorplan.
     - scan shift check of both levels
   * - 4
     - The slice reset bound named the slice reset pins with ``-to``, which
       matches nothing in a flat netlist, so flat timing never applied it.
       The written reason for the core reset's two-period bound named a
       bypass that the functional modes cut.
     - minor
     - Flat timing names the pins with ``-through``, and the reason now
       names the shift modes and the flow, where the bypass is live. A
       reset pulse lasts at least three cycles.
     - flat timing check, early sign-off of the top
   * - 5
     - A gate on the dispatch logic cannot open a cycle ahead of an event,
       because ``evt_valid`` is an input. Closed while idle it either
       freezes ``evt_ready`` low and deadlocks, or high and admits two
       events in consecutive cycles.
     - serious
     - The input stage, admission and issue stay on the free clock, as the
       plan says. Only the credit merge, the retransmit queues and output
       and the counters are gated.
     - every bench run, with the check that ``evt_ready`` is never high
       twice in a row
   * - 6
     - The slice's IR-drop run was fed only at the bump positions over one
       copy, and read 3.19% on VSS, although the top joins every slice M6
       pin through its M7 straps.
     - minor
     - The slice is fed at each of the top grid's 920 vias a rail onto its
       pins, and the top judges its own drop above them.
     - slice IR-drop check, ``runs/slice_signoff_second.rst``


4. Findings after the RTL freeze
================================

The findings below came from the top's sign-off crossing check, the
equivalence proof of the routed top, and an analysis of the ring reset that
a bench case then confirmed. Each one is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Synthesis mapped the reset synchronizer's test bypass with a
       consensus term that does not depend on ``test_mode``. In the
       functional modes the raw ``ring_rst_n`` pin then still reached the
       synchronously reset ring node registers.
     - serious
     - The bypass select is built from an inverter and an OA22 kit cell,
       which case analysis cuts (commit ef92b7b).
     - sign-off ``crossings`` check of the top
   * - 2
     - The flow hung the SRAM of retransmit queue 2 on the free clock above
       the queue's clock gate, because it took the gate for one of the
       SRAM's registers. The SRAM then saw every edge while its registers
       were gated.
     - serious
     - Only the loads of an SRAM's clock net count, and the flow stops if an
       SRAM would end under another clock head (commit 156cc7b,
       ``runs/10_sram_clock_gate.rst``).
     - equivalence proof of each level's routed netlist
   * - 3
     - A ring reset while a group request waits up to 256 slots behind a
       busy slice leaves the core executing it. The first request after the
       reset was then answered with the old request's answer, and was never
       executed: a TIMEOUT write returned the group entry and was lost.
     - serious
     - The core notes that the request fell and ends its execution without
       an acknowledge; the next request waits for its own execution.
     - ``+test=ring_reset`` (case ``withdrawn_request``), assertion
       ``no_answer_when_withdrawn``

5. Review of release 1.0
========================

The review of release 1.0 raised the findings below. Each is fixed in
release 1.1 or stays open with its figure.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The flat clock insertion of release 1.0 ran from 487.4 to 531.2 ps,
       while section 13 puts every register from 530 to 650 ps, and the
       README's table marked it met against 650 ps alone.
     - serious
     - The flat clock check holds the lower bound too (``MIN_LATENCY_PS``)
       and fails on an input below it. The root gates of release 1.1 and a
       buffer at the trunk's root bring the insertion into the window.
     - ``make check-clock-tree``; failure case ``clock_tree_early`` in
       ``make check-cases``
   * - 2
     - The README named release 1.0 by a tag that the repository does not
       hold.
     - minor
     - Each release is named by its design commit and its documents
       commit, with its verdict lines, in the README's release history.
     - README, section 1
   * - 3
     - The pending row for the top's idle power counted three attempts,
       but the second corrected the idle run and lowered no power; gating
       near the clock root, which the requirements' known risks name, had
       not been tried.
     - serious
     - Release 1.1 gates each slice's trunk and the output units at the
       spine branch and moves the gates' enable registers off the free
       clock (``runs/16_root_gates.rst``). The pending row lists the
       attempts as they were.
     - ``make check-power``; RTL assertions ``issue_opens_slice``,
       ``closed_slice_idle``, ``closed_slice_still``,
       ``output_closed_no_result`` in every bench run, and
       ``busy_slice_open`` in the project's own bench runs
   * - 4
     - ``make signoff`` let a failing own check skip the top's IR check.
     - serious
     - Every step runs to its own verdict and the target fails at the end
       if any step failed. Since release 1.1's design commit, a sign-off
       step that ends OPEN also fails and reads OPEN, since an open level
       is not signed off.
     - ``make signoff-verdict-case`` in ``make check-cases``

6. Review of release 1.1
========================

The review of release 1.1 raised the findings below. Each is fixed in
release 1.2 or stays open with its figure.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Input hold rested on the chip's driver. With an ideal edge at
       ``rtx_ready`` the top's ``ff_aged`` view session read -1.6 ps of
       hold to ``u_rtx_output.rtx_valid``, and the integration notes asked
       the chip to drive the port no faster than BUFx2.
     - serious
     - Every data input holds with an ideal edge, hold uncertainty in, with
       at least 5 ps to spare on the top alone, as sign-off and the views
       time it. The metal-only ECO of release 1.2 adds delay from spare
       cells where an input path falls short, and the requirement on the
       chip's driver is withdrawn. The flat timing's port budgets count
       from a register at the mean over the slices' registers too, earlier
       than the top's. A fixed 6 ps for that offset held until release 1.6,
       whose offset of 8.8 ps left 3.6 and 3.8 ps flat. Since release 1.7
       the top's route stage, which trims port-path cells to a higher
       threshold, and the ECO, which adds spares, measure the offset on the
       layout that they time and judge each input by the flat figure: 5.7
       ps on the base and 6.0 ps on the ECO flat, 18.8 ps in the views.
     - ``make eco`` (session ``eco_hold_ff_ideal``); ideal-edge scenes of
       ``make check-flat-timing-base`` and ``-eco``;
       ``flow/scripts/port_hold_trim.tcl``, ``flow/scripts/flat_reference.tcl``;
       ``scripts/views_timing.tcl`` on the ECO's views;
       ``runs/20_release_1_2.rst``, ``runs/23_release_1_5.rst``,
       ``runs/24_release_1_6.rst``, ``runs/25_release_1_7.rst``
   * - 2
     - Two timing gaps at ``rtx_ready`` were not traced: the flow repaired
       port paths to 35 ps of hold margin and sign-off read +1.7 ps, and
       the view read-back and sign-off differed by 5.7 ps on one path.
     - moderate
     - Both are traced to their causes in the run record. The ECO's own
       timing is set up as sign-off's and agrees with it at the ports.
     - ``runs/20_release_1_2.rst``, section 3
   * - 3
     - The README's layout pictures were those of release 1.0, drawn
       before its design commit, while the top's layout changed in 1.1.
     - minor
     - ``make pictures`` draws every picture from the build's own final
       layouts, and each release copies them from its own run. A picture
       of each level's placement by unit and one of the top's clock tree
       were added.
     - ``make pictures``; failure cases in ``make pictures-case``
   * - 4
     - Eight tie-low cells at the top drove nets with no load.
     - minor
     - Scan stitching left the tie cell behind each ``scan_out`` port
       buffer that it removed. It now removes the dead net back to its
       tie cell, at both levels.
     - ``make equivalence``; the routed netlists of release 1.2
   * - 5
     - Seven mutants survived release 1.1: the carry into CREDITS bits
       31:24 and the release of expiry entry 7 had no test, and five
       changed no port.
     - moderate
     - The backpressure run holds the last outstanding-expiry entry over a
       lap. RTL checks follow the slices' resets and clears, each bitmap
       read and the walker's and update stage's valid flags, with resets
       placed on a walker decision and behind a slice read. The counter
       has a bench of its own for the upper bytes.
     - ``+test=backpressure`` (case ``full_table_wait``),
       ``+test=core_reset``, ``tb/rmc_counter_tb.sv``,
       ``make bench-mutant``

7. Review of release 1.2
========================

The review of release 1.2 raised the findings below. Each is fixed in
release 1.3 or stays open with its figure.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The release run did not give the release's verdicts. The ECO level
       failed ``record``, since its rows came from a run of some checks
       only, and its repeat failed ``levels``, since ``make views`` and
       ``make pictures`` had merged the slice's GDS again with only its
       date fields changed.
     - serious
     - ``make record`` writes every level's rows from one whole sign-off
       run on the final inputs before the design commit, and ``make
       signoff`` never records. A merged GDS gets fixed dates, a merge runs
       only when its inputs' content changed, and the final DEF, GDS and
       the slice's views are copied only when their content differs. ``make
       signoff`` keeps the checksums of every file that its runs judge, and
       ``make check-judged`` fails if a later step changed one.
     - ``make record`` (``runs/21_release_1_3.rst``, section 1); failure
       case ``check-judged-case`` in ``make ci``; release 1.3's release
       run, whose ``record`` and ``levels`` checks passed at every level,
       and ``make check-judged`` after its ``make views``, ``make model``
       and ``make pictures`` (``runs/21_release_1_3.rst``, section 1)
   * - 2
     - The slice's SLVT share doubled (11.64 % to 22.74 %) and its idle
       ratio rose by about 2 points, untraced.
     - serious
     - Traced in the run record: the global-route repair of 1.2 changed
       21,238 cells' threshold against 39,852 in 1.1, and the slice's
       repair after the tree started from -297 ps on 1,352 endpoints, 1,128
       of them the lanes' update registers and two the scan outputs, so the
       scan budgets are not its cause and the port constraints stay as
       they are. A power recovery step after the last repair, on the routed
       layout of each level, moves cells to a higher threshold voltage where
       the slack allows, with the setup, macro-pin and hold margins that
       sign-off needs.
     - ``flow/scripts/power_recovery.tcl`` in each level's route stage;
       ``make check-vt``; ``make check-power``; ``runs/21_release_1_3.rst``
   * - 3
     - The flat timing read input hold 1 to 6 ps above sign-off on the
       flow's extraction, and the views' SDC kept the port budgets'
       reference register chosen at SS, 2 to 4 ps optimistic at FF.
     - moderate
     - The flat scenes read each level's parasitics extracted from its
       final DEF with the kit's rules, as the ECO's timing does. The
       hand-off SDC is written per mode and corner, each in a session of
       its corner, so that each corner's budgets count from that corner's
       reference register.
     - ``make check-flat-timing-base``, ``make check-flat-timing-eco``;
       ``make views`` and ``make check-views``; ``runs/21_release_1_3.rst``
   * - 4
     - The input hold fix lived in the ECO, not in the base.
     - serious
     - The base repairs port hold again after the global-route repair.
       Its hold buffers are SLVT, which cost less setup at SS for their
       hold at FF, and behind ``rtx_output``'s clock gate the setup floor
       allows for the global-route estimate's late clock. The ECO stage
       runs on the new base in ``make signoff`` and leaves it unchanged
       when every input holds by its target.
     - all sixteen scenes of ``make check-flat-timing-base``; the ECO
       stage's sessions; ``make check-eco-unchanged``;
       ``runs/21_release_1_3.rst``, section 6
   * - 5
     - Stale lines: the ECO's sign-off configuration spoke of spare delay
       cells and of an estimated slice power beside its measured figure.
     - minor
     - The configurations, scripts and documents that 1.2 touched were
       read for such lines and corrected.
     - ``signoff/calella_rmc_eco.toml``, ``flow/calella_rmc/config.mk``,
       ``doc/integration.rst``, ``runs/20_release_1_2.rst``
