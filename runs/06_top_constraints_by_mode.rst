=========================================
Run 06: Top Constraints in Sign-off Modes
=========================================

1. Cause
========

The routed top of run 05 met setup in the flow's own mode, so it was timed
again in the functional sign-off mode (SS aged, its extracted parasitics, the
slice view of run 04). Three groups of paths missed there:

.. code-block:: text

   u_slice1/rst_n (rmc_slice)                   448.4  990.2 -541.8 (VIOLATED)
   u_slice0/scan_in[4] (rmc_slice)             1079.0 1446.2 -367.2 (VIOLATED)
   u_timer.entry_rank[11]$_DFFE_PP_/D           825.4  991.8 -166.4 (VIOLATED)

The slice reset pins took the one-period bound of the ``rst_n`` port, which
outranks a bound given only to the pins. The slice views time ``scan_in``
into the slices' SI pins, which ``scan_en`` deselects in the functional
modes. ``rst_n`` reached the top's register data pins within the same
period, through the asynchronous clear of the reset synchroniser and through
the redundant term of its bypass multiplexer, which case analysis cannot cut.
The flow's exception of run 01 had timed that path against the shift period
and hidden it.

2. Fix
======

The slice reset pins are bounded to three periods from ``rst_n`` too. In the
functional modes, setup from ``scan_in`` to the slice scan pins is false, with
hold still checked, since ``scan_en`` is held low there. ``rst_n`` is bounded
to two core periods: its assertion reaches the synchronously reset registers
at any time within a cycle, so the first edge after it resolves either way in
any case, and the reset takes hold from the third edge. The flow's exception
for ``rst_n`` is gone, so the flow times these paths as the functional mode
does.

3. Result
=========

The table gives the worst setup slack at SS aged on the routed top of run 05.

=========================  ===========  ===========
Mode                       Before       After
=========================  ===========  ===========
func (WNS, ps)             -541.8       +25.0
func (TNS, ps)             -20,397.6    0
shift (WNS, ps)            +484.3       not read
=========================  ===========  ===========

The next run of the top was made with these constraints and the slice of
run 04 (last column). The FF corner, the fresh modes and the whole sign-off
command were not run.
