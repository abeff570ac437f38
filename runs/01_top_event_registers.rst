==========================================
Run 01: Top Event Registers and Test Paths
==========================================

1. Cause
========

The first placement of the top missed the core clock by 548 ps at SS aged.
The event input registers (edge 1) were fenced at the west end of the west
channel, so every issue bit crossed the whole channel and the spine to the
slice pins in one cycle. The worst path ran from ``u_issue.issue_event[2]``
to ``u_slice2/sl_evt_bitmap[24]`` through about 20 buffers:

.. code-block:: text

   1278.7   data arrival time
    730.8   data required time
   -547.9   slack (VIOLATED)

The next paths were constraint faults of the flow's own mode, in which
``scan_en`` and ``test_mode`` are left free. The reset bypass of the
synchronisers let ``rst_n`` reach register data pins and the slice reset pins,
and these were bounded to one functional period (``u_slice2/rst_n`` at
-417 ps). ``test_mode`` into the slices missed by 329 ps, although sign-off
holds it by case analysis in every mode.

2. Fix
======

The event registers are now fenced at the spine end of the west channel
(``flow/scripts/io_registers.tcl``). This changes the floorplan of the
specification, which placed them at the west end. The 340 ps input budget
leaves about 490 ps for the channel wire of about 285 um, and the wire from
the register to any slice issue pin stays under about 260 um, inside the
400 ps that the slice budget leaves the top. The output registers stay at the
east end of the east channel.

In the constraints, the slice reset pins are bounded to three functional
periods. Each slice synchronises the reset again through two stages, and
``evt_ready`` stays low until every slice reports ``sl_evt_ready``, so a late
release only delays that slice's own clear sequence. In the flow's own mode,
setup from ``scan_en``, ``test_mode`` and ``scan_in`` into the core clock is
timed against eleven functional periods (9.39 ns, inside the 10 ns shift
period) with hold on the launching edge, and ``rst_n`` into register data pins
and slice reset pins, which only the test bypass connects, against the 10 ns
shift period. No sign-off mode reads these exceptions.

3. Result
=========

The figures below are from the placed design at SS aged, with ideal clocks
and before timing repair.

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
WNS (ps)                   -547.9       -135.2
TNS (ps)                   -21,122.9    -2,000.5
Worst path                 issue bus    issue bus
=========================  ===========  ===========

The remaining misses were the issue selects into the east slices, the skid
register of the retransmit output, and the slice scan outputs to the south
edge. Before the tree, the slice views time their clock pins with the internal
latency removed, so these figures are pessimistic. Sign-off was not run.
