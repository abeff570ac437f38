===============================================
Run 11: The Project's Own Checks on s06 and t16
===============================================

1. What ran
===========

``make -k checks CHECK_DIR=build/checks/final`` ran on the layouts that
stand, slice s06 and top t16 (commit 48bb4bf), with four threads. The
top's own IR check (``make check-ir-top``) ran on t16 by hand with the
power report of the top's first sign-off run; it joined the ``checks``
target at commit 058338d. Each check was seen to fail on its bad input in
``make check-cases``, the IR check with one feed point a rail.

2. Results
==========

=============================  ===============================  ==============  ======
Check                          Figure                           Limit           Result
=============================  ===============================  ==============  ======
utilization, slice             59.27 %                          57 to 67 %      PASS
utilization, top               87.55 %                          (none)          PASS
SLVT share, slice / top        10.01 % / 17.21 %                35 %            PASS
clock insertion, flat          497.7 ps                         650 ps          PASS
clock skew, flat               43.4 ps                          120 ps          PASS
trunk on its layers            98.6 % slice (M5-M6),            90 %            PASS
                               96.2 % top (M6-M7)
flat timing, 8 scenes          worst setup +8.7 ps (func SS),   0               PASS
                               worst hold +9.4 ps (func FF,
                               shift FF)
reset, four-state              no unknown control output,       0               PASS
                               ready at cycle 2,100
scan shift, slice              8 chains, 4,042 flops intact     no error        PASS
scan shift, top                40 chains, 20,163 flops intact   no error        PASS
IR drop, top, load spread      1.178 % VDD, 1.229 % VSS         1.5 %           PASS
idle-to-full power, slice      15.08 % (worst of four copies)   15 %            FAIL
idle-to-full power, top        41.83 %                          15 %            FAIL
=============================  ===============================  ==============  ======

The flat timing scenes are given below (ps).

===================  ======  =====
Scene                Setup   Hold
===================  ======  =====
func SS              +8.7    +32.1
func FF              +171.6  +9.4
func_fresh SS        +42.1   +32.1
func_fresh FF        +190.6  +14.3
shift SS             +656.2  +32.1
shift FF             +760.8  +9.4
shift_fresh SS       +665.7  +32.1
shift_fresh FF       +765.2  +15.3
===================  ======  =====

3. Idle power
=============

Both levels miss the 15 % target. The attempts so far are listed below.

=======  ==============================================  ===========  ==========
Attempt  Change                                          Top ratio    Slice
=======  ==============================================  ===========  ==========
0        slice root gate only                            84 %         n/r
1        coarse gates on the credit merge, retransmit    47.3 %       14.9 %
         queues, output unit and counters (c36de64)
2        idle run holds ``evt_data`` still, as an idle   41.83 %      15.08 %
         link does (baa0c93), measured on t16
3        idle run with armed timers and a still bus      21.07 %      9.60 %
         (77ab95a, f658e97), gates on the registers
         that loaded every cycle at both levels
         (e764982, 63bc4b3), measured on t17 and s07
=======  ==============================================  ===========  ==========

The figures of attempts 0 and 1 were measured on earlier layouts (t13, s05),
and only their figures remain; n/r marks one that was not recorded. The slice's ratio moved from 14.9 % to
15.08 % with the rebuilt layout s06, with no logic change.

The top's idle power on t16 is 3.16 mW of cells, against 7.54 mW at full
load. A breakdown by instance (OpenSTA, TT, idle activity) gives the clock
tree 1.27 mW, the timer walker 0.75 mW (it sweeps all 2,048 timers whether
any is armed), repair buffers 0.49 mW, the issue unit 0.22 mW and the core
side of the ring registers 0.20 mW. The tree and the issue unit run on the
free clock because an input event cannot open a gate a cycle ahead (finding
5 of section 3 of ``doc/design_review.rst``). The next attempt was to stop the walker, and gate its part of
the tree, while no timer is armed; it was not made in this run, since it
changes the top after its sign-off run had started.

Attempt 3 keeps the walker walking over armed timers, as the specification's
idle requires, and is described in ``runs/12_idle_power.rst``. The slice
meets the target there, and the top still misses it.
