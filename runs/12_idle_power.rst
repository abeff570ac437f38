========================================
Run 12: Idle Power of the Standard Cells
========================================

1. What ran
===========

The idle-to-full power check (``make check-power``) and a breakdown of its
power report by instance group were run on the layouts that stood, slice s06
and top t16, and then on slice s07 (commit e764982) and top t17 (commit
63bc4b3), which carry the clock gates of this run. Both new layouts were built
with three threads. Every figure is at TT with the parasitics of the routed
layouts and the activity of the gate-level bench runs. The group figures are
sums over the leaf instances of each level, and the slice figures are those of
``u_slice0`` unless a copy is named.

2. Idle run
===========

The idle run wrote TIMEOUT as 1 and configured its groups, and a
configuration write disarms the timer. The walker therefore swept 2,048
disarmed entries, which is not the idle that the specification defines. The
run now sends four transmits to each of its 16 groups at the default TIMEOUT
of 28 laps and takes its window after the credits have left (commit 77ab95a).
With TIMEOUT left at 1, the run fails on the first expiry:

.. code-block:: text

   BENCH FAIL idle: credit with no event at cycle 10293, read as an expiry: group 2047 ...

The bench drove random ``evt_data`` whenever ``evt_valid`` was low, and the
idle run held the bus still only in its window. The power check takes the
activity of the whole run, and the buffers on the 128 ``evt_data`` wires took
0.306 mW of the top's 3.16 mW idle figure, from the reset, clear and
configuration phases. The idle run now holds the bus still from reset on
(commit f658e97). On t16 the two changes of the run moved the top's idle
figure from 3.163 to 2.923 mW.

3. Causes
=========

The instance groups of the top's idle power on t16 are given below, each
with its cause.

=====================  =========  ============================================
Group                  Idle (mW)  Cause
=====================  =========  ============================================
clock tree             1.273      0.96 mW in the branches that serve 838
                                  registers on the free clock, 0.14 mW in the
                                  trunk to the four slice pins, 0.05 mW in
                                  the walker's SRAM clock
timer walker           0.747      513 of its registers on the free clock
issue unit             0.223      103-bit event input register and 44 bits of
                                  reservation counts on the free clock
repair buffers         0.521      random ``evt_data`` outside the window
                                  (section 2)
ring registers         0.205      139 registers on the free clock, 123 of
                                  them in the request sequence
=====================  =========  ============================================

Synthesis keeps the multiplexer of an enable that is late or untimed, and the
top's run reported it for 1,044 bits:

.. code-block:: text

   42 clock gates for 1258 bits, of which 265 keep a multiplexer; no gate for
   482 bits in small sets and 1044 with a late or untimed enable

The walker's timer write holds, completion registers and the outstanding
table load from the slices' outputs, which the top's synthesis sees as untimed
because the slice is a black box there. The event input register loads on
``evt_valid``, which it judged late. The nomination FIFO and the clear index
fell into sets of their own. All of these loaded every cycle with their old
value while idle, and each leaf buffer of the tree toggled with them. The
walker's read side (pointer, lap counter, read and check registers) has to
load once a slot and stays on the free clock.

The slice's 15.08 % on s06 was the issue register. Its 105 field bits and
``issue_valid`` ran ahead of the root gate and loaded every cycle, 0.142 mW of
the slice's 0.384 mW idle, and most of the slice's 0.148 mW of clock tree fed
them. The lanes, update and result stages behind the root gate took
0.007 mW, and the rest was leakage and repair buffers.

A gate on the event input register opens from ``evt_valid`` for the event's
own capture edge. The gate is placed beside the register, so its clock leads
the register's by a few buffers and not by the depth of a whole tree. On t17
the path has 158.6 ps to spare at SS in the functional mode:

.. code-block:: text

   1253.6 ^ u_issue.u_input_gate.u_gate/CLK (ICGx8DC_ASAP7_75t_SL)
   1001.8   data arrival time
    158.6   slack (MET)

The clock reaches that gate at 399.6 ps, against 522.1 ps at the register
that the input budget is counted from. The slice's issue gate, enabled by
``sl_evt_valid`` from the top's issue register, has 239.5 ps to spare.

4. Changes
==========

Commit e764982 puts the slice's issue register fields behind a gate of their
own, enabled by ``sl_evt_valid``. The slice's clock pin now carries a second
gate beside the root gate, so the root gate is found by its name, in a flow
hook commit of its own (ba695c3).

Commit 63bc4b3 adds four gates at the top, each behind the rmc_clock_gate
wrapper:

* the walker's write side (holds, completions, write register, outstanding
  table, nomination FIFO and clear), open during reset and the clear, within
  the 16-cycle active window of an issue and while any of its state is
  pending. An assertion checks that no timer write or completion arrives
  while it is closed.
* the event input register, enabled by the accept.
* the reservation counts, open while an issue is in flight.
* the ring request sequence, open from a seen request until it is back in
  IDLE with nothing withdrawn.

Registers on ``clk`` ahead of any gate fell from 838 to 100 at the top and
from 108 to 3 in the slice.

5. Results
==========

The ratios are given below. The check was not run on t16 and s06 with the
new idle run, so that row gives ratios of the group sums, which came within
1 % of the check's level figures wherever both were taken.

===============  ================  ============  ============  ==========
Layouts          Idle run          Top           Slice         Source
===============  ================  ============  ============  ==========
t16, s06         before 77ab95a    41.83 %       15.08 %       check
t16, s06         from f658e97      38.4 %        15.7 %        groups
t17, s07         from f658e97      21.07 %       9.60 %        check
===============  ================  ============  ============  ==========

The groups of the top are compared below (mW). The first column is t16 with
the old idle run.

============================  ==========  ==========  ========  ==========  ========
Group                         t16 idle,   t16 idle    t16 full  t17 idle    t17 full
                              old run
============================  ==========  ==========  ========  ==========  ========
clock tree                    1.273       1.283       2.356     0.785       2.066
clock gates                   0.033       0.033       0.093     0.042       0.150
timer walker                  0.747       0.747       0.756     0.195       0.588
issue unit                    0.223       0.241       0.275     0.047       0.194
ring registers and node       0.205       0.210       0.587     0.054       0.435
credit merge                  0.022       0.034       1.043     0.034       1.044
retransmit queues and output  0.017       0.020       0.417     0.020       0.421
repair buffers                0.521       0.230       1.719     0.190       1.929
hold buffers                  0.003       0.003       0.028     0.009       0.022
other logic                   0.120       0.120       0.329     0.135       0.349
total                         3.163       2.923       7.602     1.513       7.199
============================  ==========  ==========  ========  ==========  ========

The groups of the slice (``u_slice0``) are compared below (mW).

============================  ==========  ==========  ========  ==========  ========
Group                         s06 idle,   s06 idle    s06 full  s07 idle    s07 full
                              old run
============================  ==========  ==========  ========  ==========  ========
clock tree                    0.148       0.152       0.862     0.100       0.877
clock gates                   0.008       0.010       0.252     0.011       0.246
issue registers               0.142       0.143       0.193     0.002       0.053
lanes and update              0.006       0.010       0.417     0.011       0.421
result and retransmit         0.001       0.002       0.131     0.002       0.131
repair buffers                0.025       0.027       0.362     0.037       0.320
hold buffers                  0.001       0.002       0.072     0.001       0.060
other logic                   0.053       0.053       0.259     0.059       0.226
total                         0.384       0.398       2.548     0.223       2.335
============================  ==========  ==========  ========  ==========  ========

The four slice copies of s07 lie between 9.4 % and 9.6 % by their groups.
Of the slice's 0.100 mW of clock tree while idle, 0.060 mW runs ahead of the
root gate: the trunk from the clock pin to the root gate and the reset
synchronizer, and the branch to the issue gate.
The gates also lower full-load power, by 0.40 mW at the top and 0.21 mW in
each slice, because the registers that they hold were idle for much of the
workload too.

The check's own lines on t17 and s07 are these:

.. code-block:: text

   u_slice3     idle     0.226 mW  full     2.350 mW  ratio   9.60%
   calella_rmc  idle     1.503 mW  full     7.136 mW  ratio  21.07%
   FAIL power_ratio: calella_rmc idle power is 21.07% of full load

The layouts stay clean, and the design keeps its function.

==========================  ==================================  ========
Check                       Figure                              Result
==========================  ==================================  ========
flow, slice s07             setup +15.69 ps, hold +12.19 ps,    PASS
                            0 router violations, 30,748 um2
flow, top t17               setup +19.11 ps, hold +10.28 ps,    PASS
                            0 router violations, overflow 82,
                            220,737 um2
flow gate, both levels      no unlisted miss                    PASS
clock tree, flat            insertion 543.8 ps, skew 42.9 ps    PASS
trunk on its layers         97.8 % slice, 97.1 % top            PASS
flat timing, 8 scenes       worst setup +20.1 ps (func SS),     PASS
                            worst hold +6.4 ps (func FF,
                            shift FF)
equivalence, both levels    routed netlists equal to the RTL    PASS
bench, RTL                  11 runs pass, and the loss,           PASS
                            retransmit and workload runs pass
                            with the assertions on
bench, netlists             idle and workload pass              PASS
scan shift, both levels     8 and 40 chains intact              PASS
reset, four-state           no unknown control output           PASS
utilization, slice          59.17 %                             PASS
SLVT share, slice / top     15.00 % / 11.61 %                   PASS
==========================  ==================================  ========

The worst flat hold fell from +9.4 ps to +6.4 ps at FF. No clock net of
either level exceeds the 60 ps transition limit in the flow's report.

6. What still misses
====================

The top misses the 15 % target at 21.07 %. Meeting it needs about 0.43 mW
less idle power at the top, against 7.14 mW at full load. The top's cells
take 1.503 mW over the whole idle run and 1.283 mW in the window alone, where
the clock tree takes 0.710 mW. That tree runs for the registers and gates that
need every edge: the walker's read side, the admission and pseudo-event
flags, the enable registers of the coarse gates and the gates' own clock
pins, spread along the 440 um spine. The trunk to the four slice pins takes
0.17 mW of it and the walker's SRAM clock 0.05 mW. The repair buffers take
0.19 mW, spread over many nets, among them ``evt_ready`` and ``phase``, which
toggle in every slot, and the ring input wires, which the bench drives with
random data while the ring is quiet (0.018 mW).

A gate on each slice's trunk at the spine branch, enabled from the top's
issue registers, would remove at most the trunk's 0.17 mW and has to keep the
60 ps clock slew on M6 and M7, so it alone would not close the gap.

7. Not checked
==============

The sign-off command was not run on s07 or t17, and neither was the top's
own IR-drop check, which reads the sign-off power report. The group
breakdowns were taken from the layout tool's own power report, whose totals
equal the timer's to four digits on t16. The idle run's window was measured
apart from the check by cutting its activity file at the window's two FIGURE
lines, which the check does not do. Both layouts have the outlines declared
at the RTL freeze, so a layout with other outlines needs the check again.
