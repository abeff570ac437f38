==========================================
Run 10: SRAM Clocks Under Their Clock Gate
==========================================

1. Cause
========

Both levels were rebuilt from commit ceec3c1 (runs s06 and t14). The slice's
routed netlist was proved equal to its RTL, but the top's failed:

.. code-block:: text

   Found difference for PO: g_rtx[2].u_queue.u_sram.u_macro.clk (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

In the routed top, the SRAM of retransmit queue 2 was clocked from
``clknet_7_1__f_clk``, a branch of the free clock, while its registers sat
below the queue's clock gate ``g_rtx[2].u_queue.u_clock_gate.u_gate``. The
SRAM would then see every clock edge while the gate was closed.

The flow takes the SRAM clock pins off the tree before it is built and hangs
each one afterwards on the branch of the register nearest to it that shared
its clock net (``cts_prepare.tcl``, ``cts_finish.tcl``). The list of such
registers took every sequential cell on the net, the net's driver included.
The driver was the queue's clock gate, which is sequential too, and its own
clock pin sits on the free clock above the gate. In queue 2 the gate was the
nearest of them to the SRAM's pin. In queues 0, 1 and 3 a register was
nearer, so they were right by chance.

2. Fix
======

Commit 156cc7b takes only the net's loads. The hook also stops the flow
with an error if an SRAM would end under another head of its buffer chain
(the clock gate's output or the clock port's net) than before the tree.
``clock_head.tcl`` finds that head. On the faulty layout of run t14 it gave
the two heads below, so the hook would have stopped that run.

.. code-block:: text

   g_rtx[0].u_queue.u_sram.u_macro: head _05131_, before the tree _05131_
   g_rtx[2].u_queue.u_sram.u_macro: head clk, before the tree _05129_

3. Result
=========

========  ======  ==========  ==================  ===========  ==============
Run       Level   Commit      Setup (ps, flow)    Overflow     Equivalence
========  ======  ==========  ==================  ===========  ==============
s06       slice   ceec3c1     +10.0               32           equal
t14       top     ceec3c1     +34.0               149          not equal
t15       top     156cc7b     +23.9               156          equal
t16       top     48bb4bf     +18.1               81           equal
========  ======  ==========  ==================  ===========  ==============

Run t16 is the top built again after the ring register change of commit
48bb4bf, which the bench case ``withdrawn_request`` asked for.

The slice was built again from commit 156cc7b in a separate folder. Its final
DEF and netlist were identical to those of run s06, so the fix leaves the
slice as it was, and the slice's sign-off run on s06 stands for it. Neither
level had any router violation.
