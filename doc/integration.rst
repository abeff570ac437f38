==============================
Calella-RMC Integration Notes
==============================

1. Design
=========

Calella-RMC is the reliable-multicast tracker of one 400 Gb/s port. The NIC
places one copy of the top ``calella_rmc`` for each port. The top holds four
copies of the hardened slice ``rmc_slice`` and five SRAMs of its own, and it
is handed over as one hard block on ASAP7 with its supply straps on M8 and
M9. Its function, ports and registers are given in the specification and in
the interface description, and this note covers what the chip needs to
place, clock, power, test and time it.

The block is not signed off. In the release run of release 1.7 (design
commit 3392a83) the slice passed the sign-off command's full run, and the
base top and the ECO top, which is handed off, passed every check of it but
their IR drop, which is open as a fault of the command, and the throughput
goal, which is missed while every event targets one slice (section 10). The
ECO found no spare that fit and reroutes 20 nets of the base, and the
command's frozen check judged it against the base and passed. The figures
come from that run, the project's checks of the same build and ``make
views`` and ``make check-views`` after it (``runs/25_release_1_7.rst``;
layouts s11 of the slice, t25 of the base top and e06 of the ECO top),
unless a section names
another run. Figures that rest on the typical-only SRAM models are
estimates.

2. Outline, Pins and Layers
===========================

2.1 Outline
-----------

The outlines of both levels are listed below.

===========  =====================  ==========  ===================================
Level        Die (um)               Area (um2)  Contents
===========  =====================  ==========  ===================================
top          551.12 x 442.80        244,038     four slices in two columns, an
                                                80 um spine with five SRAMs, two
                                                11.88 um channels
slice        234.47 x 214.92        50,392      18 SRAMs in two rows, eight lanes,
                                                46 um centre band
===========  =====================  ==========  ===================================

The origin is the lower left corner of the die, and the block is delivered
in orientation R0. Its abstract has the class BLOCK.

2.2 Pins
--------

Every signal pin of the top lies on the die edge. The pins are listed below
by edge, with their extent along the edge.

======  ==================================  =====  ============  ====================
Edge    Ports                               Pins   Layers        Extent along edge
======  ==================================  =====  ============  ====================
west    ``clk``, ``rst_n``, ``evt_*``,      168    M4 (96),      y = 215.5 to 227.3
        ``ring_*``                                 M6 (72)
east    ``crd_*``, ``rtx_*``                131    M4 (78),      y = 215.5 to 227.2
                                                   M6 (53)
south   ``test_mode``, ``scan_en``,         82     M5 (50),      x = 235.6 to 315.5
        ``scan_in``, ``scan_out``                  M7 (32)
======  ==================================  =====  ============  ====================

The west and east pins sit at the mouths of the two 11.88 um channels, so the
chip's wires to them arrive on M4 and M6 at those places only. The supply
pins are the M9 straps, 28 for VDD and 28 for VSS.

Inside the top, each slice has its 333 pins on the edge that faces the
spine, from y = 43.0 to 171.9 um in the slice's own frame. ``clk`` is on M6
and every other signal pin on M4. The slices of the east column are
mirrored about the vertical axis.

2.3 Keep-outs and layers above the block
----------------------------------------

The abstract of the top blocks every layer from M1 to M9 over the whole die,
because the top routes signals up to M7 and carries its grid on M8 and M9.
The chip can route no wire over the block and must reach its pins from
outside the outline. The block's rows end 1.08 um inside its left and right
edges and 0.54 um inside its bottom and top edges.

The abstract of the slice blocks M1 to M6 and leaves M7 to M9 free. The top
uses M7 over the slices for its signals and for the straps that join its
grid to each slice's M6 supply pins, and M8 and M9 for its own grid. Each
slice keeps a 1 um halo inside the top.

3. Clock
========

``clk`` enters on the west edge, on M4 at y = 227.34 um. ``ring_clk`` enters
on M4 at y = 215.82 um and is asynchronous to ``clk``. The core tree of the
top runs on M6 and M7 to the four slice clock pins, and each slice's trunk
runs on M5 and M6 from its pin to its first branch.

The core tree's trunk runs from the clock pin along the channel between the
slice rows to the spine's middle, where the top's root gates stand: one
gate on each slice's clock trunk, 50 um out along the spine towards the
slice's pin, and one for the credit merge and the retransmit queues. A
slice's gate is closed whenever that slice has no event in flight, so while
the block is idle its four slices and their trunks take no clock edge, and
of the top's tree only the trunk, the branch to the registers that need
every edge (specification, section 11) and the gates' own clock pins run.
For the chip's tree this means two things: the block's clock pin sees a
load that does not change with the gates, since the gates stand behind the
trunk, and the block's clock current falls by the gated part when idle
(section 6.3). One buffer between the clock pin and the tree's root buffer
sets the whole tree about 40 ps later at SS. ``scan_en`` or ``test_mode``
opens every gate.

The chip must balance the block's registers against its neighbors on the
same root. The budget and the measured figures from the top clock pin are
given below. The measured ones come from the project's flat clock check in
the release run of 1.7 over every register of the top and the four slices,
in the functional mode at SS aged with the extracted parasitics of both
levels.

======================================  ==================  ==============
Figure                                  Budget              Measured
======================================  ==================  ==============
insertion delay, every register         530 to 650 ps       552.1 to
                                                            628.0 ps
skew over every register                120 ps              75.9 ps
trunk on its layers, top / slice        M6-M7 / M5-M6       95.3 % / 98.0 %
slew on clock paths, top / slices       60 ps               55.1 ps /
                                                            53.4 ps
======================================  ==================  ==============

Every register lies inside the window, so a chip root balanced to the
window's middle (590 ps) sees the block's registers within 38 ps of it. The
slices' registers come earliest and the top's latest. Timed flat, the port
budgets count from the mean arrival, which the slices' registers set; timed
on the top alone, as sign-off and the views time it, from the mean over the
top's registers, about 5 ps later at FF (section 7). The timing views
carry the insertion at each corner (section 8.3). ``ring_clk`` has no
insertion target.

The slew on clock paths is the worst over every pin that ``clk`` or
``ring_clk`` reaches, at SS aged in each mode, from the flat timing of the
same run. Three clock buffers at the top feed loads that the tree left far
from their leaf: the clock gates of retransmit queues 0 and 1, and a leaf
of ``ring_clk``.

4. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer. All other logic resets
synchronously, so each clock must run while its reset is low, and each
reset must stay low for at least three cycles of its clock. No port accepts
a transfer while the logic behind it is in reset. The two resets are
described below, each asserted alone.

A core reset (``rst_n``) returns every core register outside the ring
handshake to its reset value, TIMEOUT, GROUP_MASK and the counters included,
and empties every queue. No credit or retransmit request leaves during the
reset, and requests waiting in the queues are lost. After the release, the
clear sequence writes every sequence entry to 0 in 256 cycles and every
timer entry disarmed in 2,048 cycles. ``evt_ready`` stays low until both
have ended, at most 2,100 cycles after ``rst_n`` rises, and the four-state
reset check of the release run measured 2,100. The ring node and the core
side of the ring handshake keep running. A ring request that reaches the
core during the reset is answered with error at once, one that reaches it
during the clear is answered with error, and a response that the core gave
before the reset is kept until the node has read it.

A ring reset (``ring_rst_n``) returns the ring node to idle. Frames inside
the node are lost, ``ring_out_valid`` is low and ``ring_in_valid`` is
ignored. The core keeps running and keeps its registers. A request that the
node had already taken is still executed but not answered. The node takes
a frame whose first word arrives in the cycle after the second rising edge
of ``ring_clk`` after ``ring_rst_n`` rises.

In the shift modes ``test_mode`` bypasses both synchronizers, so that the
reset pins drive the registers directly.

5. Scan
=======

The block is fully scanned with mux-D flops, and every chain stays inside
one clock domain. The chains of the release layouts are listed below.

======================  ======  ========  ===============  ==============
Ports                   Chains  Clock     Flops per chain  Polarity
======================  ======  ========  ===============  ==============
``scan_in[8i+6:8i]``    7 x 4   clk       506              non-inverting
``scan_in[8i+7]``       1 x 4   clk       500              non-inverting
``scan_in[38:32]``      7       clk       512              non-inverting
``scan_in[39]``         1       ring_clk  427              inverting
======================  ======  ========  ===============  ==============

Bits ``8i+7:8i`` (i = 0 to 3) pass straight through the top to slice i. The
40 chains hold 20,179 flops. The SRAMs, the flops of the reset
synchronizers and the spare flops are outside the chains.

Both clocks shift at 100 MHz, so the longest chain loads in 512 cycles
(5.12 us). ``test_mode`` and ``scan_en`` are both 1 in the shift modes and both
0 in operation, and both are static. Either one holds every clock gate open.
The scan shift simulation of the release run passed every chain of both levels.

6. Power
========

6.1 Grid
--------

The block has one supply pair, VDD and VSS. The straps of both levels are
listed below.

=====  ========  ==========  ===========  =====================================
Level  Layer     Width (um)  Pitch (um)   Use
=====  ========  ==========  ===========  =====================================
both   M1, M2    0.018       0.54         rails along the rows
both   M5        0.12        5.4          straps
both   M6        0.288       5.4          straps, the slice's supply pins
top    M7        0.544       10.8         straps over the slices, landing on
                                          their M6 pins
top    M8, M9    1.6         21.6         straps, M9 the supply pins
=====  ========  ==========  ===========  =====================================

Over each SRAM a finer M5 grid at a 2.7 um pitch joins the macro's M4
supply pins to the M6 straps.

6.2 Bumps and IR drop
---------------------

The top's analysis assumes a staggered bump array in which each rail's bumps
stand 43.2 um apart in both directions, every bump over an M9 strap of its
own net. A bump's 16 um pad is taken as three feed points, 6 um apart along
the strap under it.

The specification allows a static drop of 3 % per rail, shared as 1.5 %
inside the slice and 1.5 % in the top grid, since a slice cell sees both.
The figures used are listed below.

=======================  ===============  ==========  ==================================
Part                     Budget           Measured    Run
=======================  ===============  ==========  ==================================
slice grid               1.5 %            0.327 %     release run, slice sign-off (VDD,
                                                      0.288 % on VSS)
top grid, own check      1.5 %            1.136 %     release run, make check-ir-top
                                                      (VSS, 1.129 % on VDD)
top grid, sign-off       1.5 %            4.67 %      release run, top sign-off (open,
                                                      section 10)
block, bump to cell      3 %              1.463 %     sum of the first two rows
=======================  ===============  ==========  ==================================

On the project's own figures the block uses 1.424 % of the 3 % on its worse
rail (VSS), and 1.576 % is left for any drop above the bumps. With the
sign-off command's figure for the top nothing would be left. That figure
places each slice's whole current at the middle of the slice's supply
stripes and is open as a fault of the command.

6.3 Power figures
-----------------

The SRAM power used in every IR analysis is the specification's estimate,
listed below with the count of each macro.

==================  =======  ==========  ==========
Macro               Count    Each        Total
==================  =======  ==========  ==========
fakeram_256x128     72       2.5 mW      180 mW
fakeram_256x64      4        1.5 mW      6 mW
fakeram7_2048x39    1        2 mW        2 mW
==================  =======  ==========  ==========

The idle-to-full cell power from the project's power check on the layouts
of release 1.7, at TT with the activity of the bench's idle and workload
runs, is given below (``runs/25_release_1_7.rst``). The block figure sums
the top and its four slices.

=================  ==================  ==================  ==================
Level              Idle                Full                Ratio
=================  ==================  ==================  ==================
top                1.141 mW            6.893 mW            16.55 %
each slice         0.141 to 0.150 mW   2.279 to 2.348 mW   6.18 to 6.38 %
whole block        1.723 mW            16.189 mW           10.64 %
=================  ==================  ==================  ==================

Both levels move cells back to a higher threshold after the last repair,
which holds the slice at 12.12 % SLVT and the top at 6.84 %.

While idle, the slices' trunk gates hold each slice's whole clock, so a
slice draws little beyond leakage, and the top's clock tree runs only on its
free branch.

The top's analysis gives each slice 84.4 mW, the slice's own figure for its
18 SRAMs and its cells at TT under the bench's sustained workload (84.24 mW
in the release run). The whole block draws 371.60 mW at TT under the same
workload (release run, top sign-off). These figures rest on the SRAM estimates and are estimates too.

7. Port Timing
==============

Port delays count from the clock at the registers of the neighboring blocks,
which share the clock root and its 650 ps insertion delay. Every minimum
delay is 0 and every output is driven straight from a register. Inputs are
driven by BUFx2_ASAP7_75t_R, ``crd_*`` and ``rtx_*`` drive 8 fF and the other
outputs 4 fF. The budgets in the functional modes are listed below with the
time left inside the block.

=======================================  ==========  ===========  =========
Ports                                    Delay       Left inside  Clock
=======================================  ==========  ===========  =========
``evt_valid``, ``evt_data`` (in)         340 ps      489 ps       clk
``evt_ready`` (out)                      340 ps      489 ps       clk
``crd_valid``, ``crd_data`` (out)        385 ps      444 ps       clk
``rtx_valid``, ``rtx_data`` (out)        470 ps      359 ps       clk
``rtx_ready`` (in)                       470 ps      359 ps       clk
``ring_*`` (in and out)                  4 ns        5.975 ns     ring_clk
``scan_in``, ``scan_out`` (shift modes)  4 ns        5.975 ns     both
=======================================  ==========  ===========  =========

In the functional modes the scan ports carry no data and are timed like the
events. ``rst_n`` and ``ring_rst_n`` are bounded to two core periods and one
ring period from the pin and have no hold check. ``test_mode`` and
``scan_en`` are static.

Every data input holds with an ideal edge at the port, with the hold
uncertainty in, by at least 5 ps, so the block's input hold does not rest on
the chip's driver. The port budgets count from the register at the mean
clock arrival. Timed on the top alone, as the sign-off command and the
views time it, that register is one of the top's; timed flat over both
levels, the slices' registers count too and the reference falls earlier,
by about 9.1 ps at FF aged on release 1.7's ECO layout (15.06 ps on the top
alone, 6.0 ps flat at ``rtx_ready``), so every input reads that much less
hold there. The offset follows the layout: it was 5.0 ps on
release 1.4's and 8.8 ps on release 1.6's. The flow repairs port hold after
the clock tree and again after the global-route repair, with SLVT hold
buffers. After detailed routing it times input hold with an ideal edge on
the top alone, one corner a session as sign-off times it, and judges each
input path by that slack less the offset measured on the same layout: the
slices' registers stand at the arrival on each slice's clock pin plus
their latencies from the slice's own layout, and the earliest register
within 0.25 ps of the mean over both levels bounds the flat reference. It
moves the cells that serve each input path under 6.2 ps so judged to a
higher threshold, keeping 8 ps of setup at SS (18 cells on release 1.7).
The metal-only ECO stage (section 9) then adds spare buffers on paths
under 8.2 ps where setup allows, and stops on any under 5.2 ps. The
figures of release 1.7, in ps, for the worst input at FF aged:

=====================================  ==========  ==========
Measure                                Base        ECO
=====================================  ==========  ==========
sign-off's timing, ideal edge, worst   +14.50      +15.06
input (the ECO stage's session)
offset of the flat reference,          8.94        9.54
measured bound
the flow's estimate of the flat        +5.56       +5.52
figure
flat timing over both levels, ideal    +5.7        +6.0
edge, worst input
view read-back, ideal edge, worst      n/a         +18.8
input
sign-off run, worst hold, BUFx2        +10.5       +10.5
driver (any path)
=====================================  ==========  ==========

The top's sign-off timing met every mode and corner of the ECO layout, with
+9.4 ps of setup slack at SS aged and +10.5 ps of hold slack at FF aged.
Flat timing over both levels left +18.1 ps of setup and +10.5 ps of hold
with the specified drivers. The worst setup is now the ``rtx_ready`` path
into ``clockgate$_23/ENA``, where the input hold trim stopped at its 8 ps
setup floor; ``rtx_ready``'s window is narrow: the derates count
on the reference register's and the capture register's whole clock paths,
and a BUFx2 in front of the register cost about 16 ps of setup at SS in
SLVT for 9 ps of hold at FF, and each threshold step up of one of its
buffers 3 to 4 ps of setup for about 1 ps of hold.

8. Hand-off Views
=================

8.1 Building
------------

``make views`` writes the views of both levels from their final databases,
the top's from its ECO layout, into ``build/views/rmc_slice`` and
``build/views/calella_rmc``. Each mode and each corner is written in a
session of its own, and the top's sessions read the slice's views of the
same corner. Both levels take about a minute and a half once their layouts
exist. The views are build products and are not kept in the repository.

8.2 Contents
------------

The files of each level are listed below, with LEVEL the module name.

==========================  ===============================================
File                        Content
==========================  ===============================================
``LEVEL.gds``               final layout, with the slices' layout merged at
                            the top
``LEVEL.lef``               abstract, pins and full-die obstructions
``LEVEL.v``                 routed netlist, proven equal to the RTL
``LEVEL.spef``              parasitics of the final layout
``LEVEL_MODE_CORNER.sdc``   constraints of each mode (func, func_fresh,
                            shift and shift_fresh) at each corner (ss, ff,
                            tt)
``LEVEL_CORNER.lib``        timing view of each corner (section 8.3)
==========================  ===============================================

The SDC files are written from the level's constraints with every helper
resolved, so they name only ports, pins and clocks, one for each mode and
corner (``LEVEL_MODE_ss.sdc``, ``_ff`` and ``_tt``), each in a session of
its corner. Their port delays refer to the register whose clock arrival lies
nearest the mean at that corner, so each corner's budgets count from that
corner's reference register.

8.3 Timing views
----------------

Each timing view is written with one corner loaded, from the level's
constraints in the mode listed below without their input drivers, so that
the clock port's driver is not counted into every arc.

============  =====  ===========  ================  ============
View          Cells  Mode         Cell derate       SRAM derate
                                  late / early      late / early
============  =====  ===========  ================  ============
``ss_aged``   SS     func         1.113 / 0.95      1.166 / 0.90
``ss_fresh``  SS     func_fresh   1.05 / 0.95       1.10 / 0.90
``ff_aged``   FF     func         1.113 / 0.95      1.166 / 0.90
``ff_fresh``  FF     func_fresh   1.05 / 0.95       1.10 / 0.90
``tt_aged``   TT     func         1.113 / 0.95      1.166 / 0.90
============  =====  ===========  ================  ============

The aged derate covers the clock path too, so ``ff_aged`` checks hold with
the clock-path cells 6 % late. Net delays take 1.05 late and 0.95 early in
every view.

A view models the following.

* The setup and hold checks of every input against its clock, computed
  through the block with the derates of its row above.
* Clock-to-output arcs of every output, each with a late group and an early
  group. The early group is the one marked with ``sdf_cond`` "1'b1".
* The shortest and longest clock tree path of each clock, the minimum period
  and pulse width, pin capacitances and the limits of each pin.

A view leaves the following out.

* Derates on its delay arcs. The clock-to-output arcs and the clock tree
  paths are written without derates, so the aged and fresh views of one corner
  differ only in their checks, minimum period and pulse width. The
  integrating level must derate the block's arcs with its own
  ``set_timing_derate -cell_delay``, as the top's constraints do for each
  slice.
* Path exceptions given with ``-through`` or ``-to``. At the top these are
  the functional false path from ``scan_in`` through the slice scan pins and
  the bounds on the slice reset pins, so those arcs are tighter than the
  constraints.
* The shift modes. ``scan_en`` and ``test_mode`` are held at 0 and have no
  arcs. Shift timing at the chip comes from the shift SDC with the netlist
  and SPEF.
* Power. The power figures are those of section 6.3.

The SRAM timing rests on typical-only models with the derates above, so
every figure through an SRAM is an estimate.

The clock tree paths of ``clk`` in the aged views of the release run are
given below, from the shortest to the longest, for the rising edge,
without derates, at the smallest input transition of the view's table.
The top's paths run through its tree into the slices'. The rows were
read from the views of release 1.6; release 1.7's clock tree is the same,
wire for wire.

=========  ==============  ==============
Corner     Top (ps)        Slice (ps)
=========  ==============  ==============
SS         410 to 571      172 to 265
TT         312 to 438      131 to 205
FF         259 to 365      108 to 173
=========  ==============  ==============

8.4 What was run
----------------

``make views`` ran on release 1.7's release build after the sign-off runs
of ``make signoff`` and wrote every file of section 8.2 for both levels,
the top's from its ECO layout, with each level's spare list, each timing
view in a session of its own corner. ``make check-views``
(``scripts/views_timing.tcl``) then read the top's netlist, SPEF and the
SDC of each corner with the slice's Liberty view and the kit's cells of the
same corner, linked them without an error and reported +5.1 ps of setup
slack with the ``ss_aged`` view and +11.2 ps of hold slack with the
``ff_aged`` view, against +9.4 ps and +10.5 ps in the ECO top's sign-off
run. With an ideal edge at the data inputs it read +18.8 ps of hold at
``ff_aged`` (``evt_data``; ``rtx_ready`` +20.8 ps), against +15.06 ps at
``rtx_ready`` in sign-off's timing of the ECO stage, and +36.1 ps at
``ff_fresh`` (``runs/25_release_1_7.rst``). Why the views read setup 4.3 ps
under the sign-off run was not traced. The top's sign-off run
compares the slice's LEF, Liberty and netlist that it reads with the
slice's own run in its check ``levels``; the hand-off copies are written
from the same final databases. ``make check-judged`` confirmed after
these steps that no file the sign-off runs judged had changed.

9. Spare Cells and Metal-only ECOs
==================================

9.1 Spare cells
---------------

Both levels carry spare cells for metal-only changes: 440 in the slice and
404 at the top, in small clusters placed after global placement and kept
from repair and resizing (specification, section 15). Each spare's inputs
are tied low and its output is open. The spare flops are scan flops on no
chain, with the clock pin tied low. Each level's list of spares (cell,
instance, location in um and use) is handed off beside its views as
``LEVEL_spares.txt`` by ``make views``, and the lists of the current
release are kept in ``flow/rmc_slice/spares.txt`` and
``flow/calella_rmc/spares.txt``. The top's list comes from its ECO layout
and names the net that each spare in use drives.

9.2 Making an ECO
-----------------

A metal-only ECO leaves the base's RTL, scripts and database as they are,
so that make rebuilds the base exactly. It starts from the base's routed
database, connects spare cells in metal and routes the changed nets again,
and the flow's final report and GDS merge then run on its database as the
variant ``eco`` in ``build/calella_rmc_eco``. ``make eco`` runs it after
the base's layout, and it is redone only when the content of one of its
inputs changes.

The ECO stage adds hold delay on input paths. Each round times the
current layout in openroad at FF with an ideal edge at the data inputs, on
an extraction with the kit's rules and the SDC sourced on that extraction,
which is how the sign-off command times the top. Flat over both levels the
same paths read less, because there the port budgets' reference register
is the one nearest the mean clock arrival over the slices' registers as
well (section 7). Each session therefore measures that offset on its
layout and judges every input by the top-alone slack less it. The stage's
minimum is 5.2 ps on that figure, the specification's 5 ps and 0.2 ps for
the estimate, and its target 8.2 ps. Every input path under the target
takes a spare in front of its endpoint.
The spare kinds are tried in order of the hold they add (BUFx2, then
HB1xp67 to HB4xp67). A kind that covers the shortfall offers its nearest
free spare within 40 um, and the first offer whose setup cost at SS, taken
from a session at SS on the same layout, leaves 8 ps of setup slack is
taken. A path under the minimum that no spare fits stops the stage. The
router then connects the spares, removes the wires of the changed nets and
routes them again, with the base's layer settings. Sessions at SS and FF
on the result must show no negative slack and no input under the minimum.

On release 1.7's base no input path was under the minimum (worst 5.56 ps
on the flat figure, with an offset of 8.94 ps). Four ``rtx_ready``
endpoints were under the target by 0.06 to 2.64 ps (``clockgate$_23/ENA``,
``clockgate$_24/ENA``, ``u_rtx_output.skid_valid`` and
``u_rtx_output.rtx_valid``), and no spare fit them: those paths keep 8.2
to 14.5 ps of setup at SS, under the 30 ps that a spare BUFx2 costs there.
The router's detailed pass of the first round, run with no spare to
connect, rerouted 20 nets of the base, whose wires alone differ in the ECO;
after it the ``rtx_ready`` paths read about 0.56 ps more hold on the top
alone, and the top's own reference register moved 0.61 ps later (offset
9.54 ps), worst 5.52 ps on the flat figure and 6.0 ps in the flat timing.
Why that pass rerouted them was not traced. The top's list of spares names none in use.

A functional change would be kept as a patch to the RTL and the testbench
in ``eco/``, applied by make to a copy, and synthesized into the ECO's
netlist. The ECO changes no logic, so the stage has no such step
and the ECO's configuration reads the base's RTL and synthesized netlist.

9.3 Checks of an ECO
--------------------

The ECO layout has its own sign-off configuration,
``signoff/calella_rmc_eco.toml``, with the top's limits and its own level
name. Its ``[frozen]`` table compares the ECO's DEF with the base's routed
DEF and keeps the base layers (every cell in its place, fill included),
placement, the clock tree, the logic up to buffers, the ports, the pin
shapes, the pin order and the outline. On release 1.7's ECO the check passed 8 of 8 items, each with no change. ``make signoff`` runs the
ECO's sign-off run beside the base's, with the flat timing over both levels
(section 7) and the IR check of the ECO layout. CI builds the ECO through
detailed routing, holds its router report and slack to the pending list and
proves its netlist equal to the RTL. The hand-off views of the top are
written from the ECO layout.

``make check-eco-unchanged``, which compares the ECO's DEF, GDS and routed
netlist byte for byte with the base's, judged the ECO of release 1.3 (design
commit 29b74e0), which left the base unchanged. It stays in the Makefile,
outside ``make signoff`` and CI, and fails on an ECO that changes the base,
as those of releases 1.4 to 1.7 do.

10. Known Limits and Open Items
===============================

The block is not signed off. The items below are open, each with its
figure and the run that gave it.

==========================  =====================================  ==================
Item                        Figure                                 Run
==========================  =====================================  ==================
top IR drop, sign-off       4.22 % VDD, 4.67 % VSS against 1.5 %;  release run of
command                     a fault of the command, with the own   release 1.7
                            check standing in (1.136 %)
event rate while every      below one event every two cycles,      run hot of the
event targets one slice     since each expiry or group access of   testbench
                            that slice costs one slot; 2.0016
                            cycles per event for the hot group
idle-to-full cell power     top 16.55 % against 15 %, after five   check-power in the
at the top                  attempts; the slices meet it (6.38 %)  release run of
                                                                   release 1.7
uncaught mutants            top: 28 of 30 and 17 of 20 in control  release run of
                            caught (bars 26 and 14); of the rest,  release 1.7
                            the command proves one and three
                            equivalent at the ports and sets one
                            aside
DRC coverage                the kit's deck on a sample of each     release run of
                            die's 10 um windows                    release 1.7
timing views                delay arcs without derates, and the    section 8.3
                            exceptions with -through or -to left
                            out
==========================  =====================================  ==================
