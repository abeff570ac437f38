======================================
Run 16: Root Gates at the Spine Branch
======================================

1. What ran
===========

Release 1.0 left the top's idle-to-full cell power at 21.24 % (layout t19:
idle 1.478 mW, full 6.961 mW) against the specification's 15 %, and its flat
clock insertion at 487.4 to 531.2 ps against the window of 530 to 650 ps.
This run moves the top's clock gating towards the clock root, as the
requirements' known risks name it, and brings the insertion into its window.

Ten top layouts, L1 to L10, were built on the slice of release 1.0 (s09,
unchanged), each from an RTL or flow change that the previous one's reports
called for. Each was judged by the flow's final report and the flow gate,
and most also by the project's flat clock check, flat timing scenes and
power check, run on a copy of the layout's netlist, parasitics and DEF.
Power figures are at TT with the activity of the gate-level idle and
workload runs; group figures are sums over the top's leaf instances from the
same timer session, SRAM macros left out. Every layout used three threads.

2. Where the idle power went
============================

On t19 the top's free clock tree, the part of the tree that runs on every
edge, had 72 buffers and 130 sinks. Its trunk ran from the clock pin at the
west edge along the channel to the spine's middle and on to the four slice
clock pins, and its branches reached 115 registers and 15 clock gates spread
over the spine, with a 240 um branch along the channel to one counter source
register beside the east ports. Those top registers sit 300 ps deeper in the
tree than the slice pins, since a slice adds its own 300 ps inside, so most
of the branch buffers are delay stages that toggle in every cycle.

3. Changes
==========

RTL (each in the freeze table of the specification, section 12):

* b57bb46: a gate on each slice's clock trunk, open through reset and the
  slice's clear, on the issue's capture edge and for 12 edges after it; one
  root gate for the credit merge, the retransmit queues and the retransmit
  output, which their own gate registers, now behind it, hold open. Five
  RTL assertions check the gates in every bench run (section 5).
* cfa522b: each slice's hold count behind its own gate, the active count
  behind the output units' gate (which any issue opens), the ring counter
  sources and the counter gate's enable behind a source gate, and the
  queues' copy of the slot phase held low while their gate is closed.
* a96699e: the retransmit output and the counter gate back on gates of their
  own on the free clock, after L6 and L7 (section 4).

Flow (3725ea4, with e848c5a for the stamps):

* The five root gates are fixed before global placement: the slice gates
  50 um out along the spine towards their slices' pins, the output units'
  gate at the spine's middle, all as ICGx8DC, since a fixed cell is not
  resized later. The core request synchronizer stands beside them.
* One BUFx4 between the clock port and the tree's root buffer moves every
  register's insertion up by about 40 ps at SS.
* After the tree, each register data pin that misses hold by less than
  35 ps from an input port gets a buffer in front of it alone.

4. Layouts
==========

Flat figures are from ``make check-clock-tree`` and ``make check-flat-*``
on the layout named; empty cells were not run.

=====  ==========================  ==================  =================  ===============================
Run    Change                      Flow: setup / hold  Flat insertion,    Flat timing, power
                                   / slew              skew (ps)
=====  ==========================  ==================  =================  ===============================
L1     b57bb46 and the phase       +32.07 / met / 0    512.1 to 559.8,    top 17.89 % (idle 1.257 mW,
       copy; gates fixed, ICGx2                        47.6               full 7.027 mW), slices 6.38 to
                                                                          6.57 %
L2     every free register in a    slews to 73 ps      620.1 to 675.2,
       region at the spine; two                        55.1
       root trim buffers
L3     gates left out of the       -12.95 / 8 misses
       region; tree slew bound     / 2
       50 ps
L4     no region; ICGx8DC root     -6.30 / met / 0     574.8 to 627.6,
       gates                                           52.8
L5     no slew bound               +7.78 / 5 misses
                                   / 0
L6     cfa522b; BUFx4 SRAM clock   +29.64 / 6 misses   (not run)          FF hold -16.8 (rtx_ready), SS
       feeds                       / 7                                    setup -0.3 (scan_in[34]); top
                                                                          16.27 % (idle 1.107 mW, full
                                                                          6.807 mW)
L7     a96699e; BUFx12 SRAM        -2.07 / 1 miss / 0  601.6 to 656.6,    FF hold -16.7 (rtx_ready)
       feeds again                                     55.0
L8     one root trim buffer; port  -1.10 / 2 misses    566.1 to 626.1,    FF hold -7.6 (rtx_ready)
       hold at 15 ps               / 1                 60.0
L9     slice gates 50 um out;      +5.44 / met / 0     550.0 to 612.4,    func FF +178.0 / +9.4, func SS
       port hold at 35 ps                              62.4               +0.1 / +29.0, func_fresh FF
                                                                          +199.5 / +13.2, shift SS
                                                                          +573.8 / +35.7
L10    setup margin 30 ps          +27.65 / met / 0    547.9 to 610.7,    func FF +183.0 / +10.7, func SS
                                                       62.8               +11.3 / +33.3, func_fresh SS
                                                                          +57.9 / +36.8, shift_fresh FF
                                                                          +730.9 / +18.3
=====  ==========================  ==================  =================  ===============================

The findings that each layout gave:

* L1 took the top from 21.24 % to 17.89 %: the free clock tree fell from
  0.71 mW (t17 groups) to 0.474 mW of 0.586 mW of clock buffers, in 58
  buffers. The power report then named the sinks that still kept it busy:
  16 hold count bits, 5 active count bits and 14 counter source bits, which
  cfa522b moved behind gates, and the counter source's 240 um branch to the
  east ports.
* A placement region for the free registers (L2, L3) drew the event input
  gate away from its registers, whose clock pins then saw 73 ps of
  transition, and pulled the ring node and the walker out of place; the
  setup and hold misses of L3 followed. It was dropped.
* The root gates fixed as ICGx2 are not resized, and their trunks and the
  ring clock's branch into the spine reached 62 to 73 ps of transition;
  ICGx8DC and, for the slice gates, a position half way to the slice pin
  (L9) took every clock net under 60 ps. A 50 ps slew bound on the tree
  builder (L3, L4) moved the port registers' clocks instead and was dropped.
* BUFx4 SRAM clock feeds (L6) left 65 to 83 ps at the SRAM clock pins and
  went back to BUFx12.
* The slices' registers sit early in the tree and set the mean arrival that
  the port budgets count from; the top's registers sit 55 to 65 ps later.
  ``rtx_ready`` reaches the retransmit output's registers with a zero hold
  budget, and the flow's hold repair put its delay on the port's own net,
  shared with the setup-critical skid selects, and stopped short (L5 to
  L8). Moving the retransmit output back to the free clock (L7) did not
  change that, since the register stayed 67 ps after the mean. The port
  hold step closed it (L9: +9.4 ps flat at FF).
* L9's worst flat setup at SS, +0.1 ps, ran from ``scan_in[34]`` to the
  first flop of its chain among the ring counters. The flow times scan_in
  against the shift period, so it did not see that path; a setup margin of
  30 ps in place of 20 (L10) left +11.3 ps. L10 is the release layout's
  configuration.
* The insertion moved by up to 40 ps between layouts with the same tree
  settings. Two root trim buffers put L7 at 656.6 ps; one put L8, L9 and
  L10 inside the window.

5. Gate checks
==============

The assertions in ``calella_rmc`` are ``issue_opens_slice`` (no issue
reaches a closed slice), ``closed_slice_idle`` (a closed slice has no valid
output), ``closed_slice_still`` (no output of a closed slice changes),
``busy_slice_open`` (the slice's own ``busy`` flag, read through the
hierarchy where the slice is simulated as RTL, is never set on an edge that
the gate holds back; since b9abb21 only in the project's own bench runs,
which define ``RMC_SLICE_RTL_CHECKS``) and ``output_closed_no_result`` (no slice result arrives
while the output units' gate is closed). All twelve bench runs passed in
Verilator on each RTL commit, and the idle, workload, loss, core_reset,
retransmit and ring runs in the four-state simulator on cfa522b with no
assertion failure. With a hold of two edges in place of twelve, in a scratch
copy of the RTL, ``busy_slice_open`` fired at the first ring access to a
slice and the workload run failed:

.. code-block:: text

   ERROR: calella_rmc.sv:222: [ProcAssertFail] concurrent assertion failed
          Time: 7798301  Scope: calella_rmc_tb.dut.g_slice_busy[0].busy_slice_open
   BENCH FAIL workload: no ring response for tag 1 address 10c9 (time 7800.000 ns, cycle 9134)

The equivalence proof of L9's routed top against the RTL of a96699e gave
EQUIVALENT.

6. After L10
============

A release run started on commit dc84e0c was stopped when CI on the same
commit found that the sign-off command's slice mutants, which put a netlist
in the slice's place, could not build the bench around the hierarchical
read of the slices' ``busy`` flags; commits 94bf5e9 and b9abb21 confine that
read to the project's own bench runs. The release run on b9abb21 (L10's
layout configuration) passed the slice's sign-off and failed the top's
``electrical`` check:

.. code-block:: text

   FAIL  electrical   20 of 21 items passed, 378 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rtx_ready

The port's buffer was still there after the tree; timing repair after
global routing removed it, with a hold buffer the tree stage had put in
front of it, to win setup on ``rtx_ready``'s paths. L10's own checks had not
looked for it. The run was stopped, and commit 2018c8a marks each input
port's buffer do-not-touch after the tree. The top then ended as below in
the flow, with the slice of the same run; only the setup margin differs.

==============  ====================  ======================================
Setup margin    Flow: setup / hold    Note
==============  ====================  ======================================
20 ps           +9.54 / 1 miss        rtx_ready behind a hold buffer
25 ps           +3.35 / met           rtx_ready behind a hold buffer
30 ps           -14.11 / met          u_slice0 to scan_out[2]; the release
                                      run on 2018c8a, stopped here
35 ps           +20.92 / met          rtx_ready behind its own buffer
==============  ====================  ======================================

At 35 ps the sign-off command's ``electrical`` and ``slack`` checks passed
on that layout (21 of 21 and 70 of 70 items), and commit bc8000e is the
release's design commit (``runs/17_release_1_1.rst``).

7. Not run
==========

The sign-off command, the power check and the four remaining flat scenes
were not run on L1 to L10 beyond what the table shows; the release run of
1.1 runs all of them on the committed files (``runs/17_release_1_1.rst``).
