=====================================
Run 09: Top Flat Timing Across Levels
=====================================

1. Cause
========

Flat timing of both levels (``make -f tools/checks.mk check-flat-func-SS``,
both final netlists with their extracted parasitics) on runs t11 and s05
failed by 315 ps:

.. code-block:: text

   u_slice2/gen_lane[1].gen_used.u_lane.data_bits[44]$_DFFE_PP_/SI  1199.07 1513.66 -314.59 (VIOLATED)
   set_false_path: no path can end at 'u_slice0/scan_in[7]' or at 31 more of the list.

The functional-mode exception for ``scan_in`` into the slices named the slice
pins with ``-to``. In the flat netlist these are hierarchical pins where no
path ends, so the exception matched nothing, and the scan flops' SI setup
arcs are timed whatever ``scan_en`` holds. With the exception given as
``-through`` the same pins, the worst flat path was ``rtx_ready`` into
``u_rtx_output.skid_valid`` at -0.8 ps. The flow's own report had +5.0 ps on
it, since the mean clock arrival that the port budgets count from takes in
the slices' registers only in the flat netlist.

2. Fix
======

The exception names the slice scan pins with ``-through``, which serves both
the slice's view and the flat netlist (the view-based report was unchanged,
+6.2 ps in the functional mode). The top's setup repair aims 20 ps past zero
(``SETUP_SLACK_MARGIN``).

3. Result
=========

The table gives the worst flat slack at each scene for the three pairs of
layouts. Run t12 is t11 with the ``-through`` exception (the flow's own report
did not change), and t13 adds the setup margin.

========================  ===========  ===========  ===========
Scene (setup / hold, ps)  t11 and s05  t12 and s05  t13 and s05
========================  ===========  ===========  ===========
func SS                   -314.6/36.7  -0.8/36.7    +14.9/36.7
func FF                   +65.3/12.4   not run      +187.3/12.3
func_fresh SS             not run      not run      +66.2/36.7
func_fresh FF             not run      not run      +205.3/14.2
shift SS                  not run      +475.4/36.7  +470.4/36.7
shift FF                  not run      not run      +671.0/12.3
shift_fresh SS            not run      not run      +490.2/36.7
shift_fresh FF            not run      not run      +680.4/14.2
========================  ===========  ===========  ===========

In the flow's own report t13 has +47.7 ps of setup slack and +12.3 ps of
hold slack at the final stage, with no router or slew violation, and global
routing over the adjusted capacity by 91 tracks on 88 edges. The flat clock
check passes at 502.7 ps of latency and 42.4 ps of skew, with 99.4% of the
slice trunk and 99.3% of the top trunk on their layers. The typical corner
and the whole sign-off command were not run.
