Protocol models
---------------

The replay and ordering rules of the tracker are checked by two Murphi
models before the slice RTL is written. The message model follows one group
through the transport engine, the slice, the retransmit queue and the timer
walker, and treats every message that arrives in a state that does not expect
it as an error. The pipeline model follows the slice pipeline edge by edge
with its tables, its read and write schedule and the one same-group bypass.
Both run under Rumur with ``make model``, which generates the C verifier,
compiles it with ``-O2 -mcx16`` and runs it in ``build/model/``. The target is
not part of CI. It fails when Rumur is missing, when a model reports an error
or a broken invariant, and when a run passes five minutes.

Message model
~~~~~~~~~~~~~

The model (``model/messages.m``) holds the sequence entry and bitmap rows of
one group, two receivers with their own record of what they received, one
acknowledgment in the network, the issues between admission and the result
stage, the retransmit queue, the timer entry with the timer write in flight,
the nomination and the outstanding-expiry entry. Receivers send cumulative
ACKs and NACKs anchored at the highest PSN they have seen, and the network
may hold or lose them. A granted transmit and a resent request reach each
receiver or are lost. The walker may nominate an armed entry at any time, so
every timeout and back-off value is covered.

The model is sized as listed below. Slots and PSNs both wrap at this size.

===========================================  ===============  ====================
Item                                         Design           Model
===========================================  ===============  ====================
Groups                                       2,048            1
Receivers per group                          16               2
Window slots                                 64               2 (4, depth-bounded)
PSN width                                    24 bits          3 bits
Retransmit mask                              29 bits          1 bit
Retransmit queue entries per slice           256              1
Issues between admission and result stage    pipeline depth   2
Acknowledgments in the network               any              1 (2, depth-bounded)
Retry count saturates at                     7                1
Timer deadline                               TIMEOUT laps     any time
===========================================  ===============  ====================

The checks are listed below. The deadlock check is Rumur's own, which fails
on a state whose every transition leads back to itself.

=============================================  ==========================================================
Check                                          Meaning
=============================================  ==========================================================
No packet leaves tracking unacknowledged       Every receiver's first missing PSN lies between the base
                                               and the next PSN
Bitmap acknowledges only received packets      An outstanding packet reads 1 only for a receiver that
                                               holds it
Settled timer guards the base                  With no timer write in flight, the entry is armed exactly
                                               while a packet is outstanding, and guards the base
Request names outstanding PSNs                 Every PSN of a retransmit request lies from the base to
                                               the next PSN when the request is made
Request finds a queue entry                    A request never meets a full queue
Expiry has a pending entry                     ``sl_tmr_done`` never arrives for a group without an
                                               outstanding-expiry entry
Credit base never moves back                   No credit of the group shows an older base than the one
                                               before it
Packet delivered was sent                      No receiver gets a PSN above the next PSN
=============================================  ==========================================================

The timer invariant is what makes every loss requested while it is
outstanding. An armed entry that guards the base leads to an expiry that
requests the base and, within the mask, the unacknowledged packets after it.
Once the base is acknowledged the entry guards the new base, and a NACK
requests the lost packets that it reports. Rumur's own liveness check was tried at this
size and proved fewer than 400 properties per second against 3.6 million
states, so it is not run.

The results of ``make model`` are listed below (8 threads).

==================================  ==================  =========  ======
Run                                 States              Time (s)   Memory
==================================  ==================  =========  ======
Message model, 2 slots              3,566,960 (all)     18 to 47   172 MB
Message model, 4 slots, depth 22    8.0 to 8.8 million  58 to 116  378 MB
Message model, 2 in network,        4.7 to 8.6 million  26 to 49   189 MB
depth 40
Pipeline model                      202,752 (all)       under 1
==================================  ==================  =========  ======

The whole of ``make model`` took 148 s. The four-slot run and the run with
two acknowledgments in the network are cut at a fixed depth, because neither
space finished in five minutes (the second passed 23 million states). With
several threads the cut is not exact, since a state first reached on a longer
path is left unexpanded, so the state count of a cut run varies from run to
run.

Pipeline model
~~~~~~~~~~~~~~

The model (``model/pipeline.m``) clocks the issue register, the SRAM read,
the read data register and the update register U on every edge, and keeps the
phase bit. Two groups share one bank in different rows, so that every issue
uses the same macros. Each table row is reduced to a bitmap value and a
sequence value, and the event update depends on what was read, so that a
stale read changes what is written. Issues are transmit (both tables, or the
sequence entry alone when refused), ACK (bitmap, or the sequence entry alone
when ignored), CNP (sequence entry), group read (nothing) and configuration
(both). Any mix of the two groups and five kinds arrives at most once per
slot. A copy of the tables is updated one issue at a time as the issues
arrive, and serves as the sequential reference.

The checks are listed below.

===========================================  ======================================================
Check                                        Meaning
===========================================  ======================================================
Issue sees the sequential state              The word that U takes in, after the bypass, equals the
                                             reference before that issue
One access per bank and edge                 No bitmap or sequence macro is read and written on the
                                             same edge
Reads on odd edges, writes on even edges     Every access keeps the schedule
Settled tables equal sequential execution    With the pipeline empty, every row equals the reference,
                                             so writes land in issue order
===========================================  ======================================================

The pipeline never stalls and the clock rule is always enabled, so the
deadlock check cannot fail in this model and shows only that no state is
stuck.

Design rules
~~~~~~~~~~~~

The models settled the rules listed below. Each is a rule of the RTL.

1.  ``evt_ready`` is high only while every retransmit queue has more free
    entries than the requests that issues in flight could still make. The
    issue being accepted may be a NACK, so it needs an entry of its own. A
    pseudo-event is issued under the same test.
2.  An expiry whose guarded PSN differs from the base writes nothing. Only an
    expiry that guards the base backs off, and it writes that same PSN.
3.  A granted transmit that found nothing outstanding arms the timer, although
    the base did not move.
4.  Every bit of a NACK is clipped to the 64 PSNs below the next PSN before it
    sets a bitmap bit. A NACK whose anchor is in the window can still reach
    below it.
5.  The window test of a transmit reads the 65 - W slots from the slot of the
    next PSN in the merged word of the update stage.
6.  The walker never nominates a group that has an expiry pending, and
    ``sl_tmr_done`` frees the entry. A done without an entry is a fault.
7.  An issue enters a slice only in the first cycle of a slot (phase bit 0).
    A spacing of two cycles is not enough, because an issue that arrives one
    cycle off the phase reads the bank on the edge on which an earlier issue
    writes it. The top never delays an accepted event, so ``evt_ready`` is
    high only in one phase and accepted events are always an even number of
    cycles apart.
8.  The bypass select is the group compare, registered at issue, with the
    issue one slot ahead, qualified by that issue's valid.
9.  U is loaded by every issue, including those that write nothing (group
    read, refused transmit, ignored ACK or NACK), because the next issue of
    the group may select it.
10. U holds its value in the cycle between two issues. The next issue selects
    it one cycle after its write-back edge.
11. Each table is written only by an issue that changes it, from U, on the
    edge after U is loaded.

Limits of the models
~~~~~~~~~~~~~~~~~~~~

The message model decides one issue at a time, so the order of credits and
timer writes follows from its queues, and the pipeline model checks that the
slice keeps that order. It leaves out configuration writes, group reads,
inactive groups and resets, more than one group, slice or queue, and the
credit merge. In the complete run the network holds one acknowledgment, so
two acknowledgments of one receiver are reordered only in the cut run,
although in both runs either can be held or lost while transmits go on. The
model holds back a transmit that would bring a PSN still in flight within
reach of a new one, because the design's 24-bit PSN does not alias. At two slots a NACK can report only one lost packet, so a NACK never
fills the retransmit mask and a NACK that reaches below the window cannot
occur. The four-slot run covers both, to depth 22 only.

Copies of the message model with an error at a chosen branch confirm that
the branches that matter are reached. They reach an ACK outside the window
(2,024 states), an expiry whose guard is no longer the base (61,889), an
expiry with nothing outstanding (35,366), a refused transmit (1,490) and an
expiry request with a mask bit set (1,150). At four slots they reach a NACK
request with a mask bit set (8,589).

The pipeline model stops at U and its write-back. The first-zero, minimum,
base and result stages hold no table state and are not modelled, and neither
are the credit merge, the event contents, the window test or the clear
sequence.

Counterexamples
~~~~~~~~~~~~~~~

Rules 1 to 10 were each broken once on a copy of the model, and the
violation found is listed below with the bench case that covers it. The
copies are not kept.

======================================  ======================================  =========  ==================================================
Rule broken                             Reported                                States     Bench case
======================================  ======================================  =========  ==================================================
Ready when free entries equal the       Request finds no queue entry            12,815     ``+test=backpressure``, case
requests in flight (1)                                                                     ``queue_last_entry``: with ``rtx_ready`` low, fill
                                                                                           a slice's queue to one free entry, offer two NACKs
                                                                                           and let an expiry of that slice fall due. No
                                                                                           request is lost or doubled.
Expiry backs off on a stale guard (2)   Settled timer guards the base           80,008     ``+test=retransmit``, case
                                                                                           ``expiry_races_progress``: TIMEOUT = 1, one packet
                                                                                           lost to one receiver, an ACK that advances the base
                                                                                           in the slots after the nomination. The later expiry
                                                                                           requests the new base.
Transmit from empty does not arm (3)    Settled timer guards the base           13         ``+test=retransmit``, case ``single_lost_packet``:
                                                                                           one transmit to an idle group, no ACK. The expiry
                                                                                           request for it follows.
NACK not clipped to the window (4)      Bitmap acknowledges only received       14,970     ``+test=window``, case ``nack_below_window``: a
                                        packets (4 slots)                                  NACK anchored in the window with 0 bits below
                                                                                           next - 64. Base and outstanding count are
                                                                                           unchanged, and the expiry still requests the base.
Window test one slot short (5)          No packet leaves tracking               1,490      ``+test=window``, cases ``full_window_w64`` and
                                        unacknowledged                                     ``full_window_w2``: the transmit is refused.
No outstanding-expiry table (6)         Expiry has a pending entry              17,401     ``+test=loss``, case ``repeated_nomination``:
                                                                                           ``rtx_ready`` low for a whole walker lap while an
                                                                                           expiry waits. EXPIRIES counts one per period.
Issue off the slot phase (7)            One access per bank and edge            527        ``+test=backpressure``, case ``ready_off_phase``:
                                                                                           ``rtx_ready`` pulses that drop ``evt_ready`` for
                                                                                           one and for two cycles. Accepted events are an
                                                                                           even number of cycles apart.
Bypass removed (8)                      Issue sees the sequential state         198        ``+test=hot``, case ``hot_mixed_kinds``: one group
                                                                                           every slot, CNP then transmit then ACK. Credits
                                                                                           match the reference model.
U loaded only by writing issues (9)     Issue sees the sequential state         2,404      ``+test=ring``, case ``read_in_hot_group``: a
                                                                                           GROUP_STATE read of a hot group one slot before its
                                                                                           transmit, and a refused transmit followed by a CNP.
U not held between issues (10)          Issue sees the sequential state         160        ``+test=hot``, case ``hot_mixed_kinds`` as for
                                                                                           rule 8.
======================================  ======================================  =========  ==================================================

The cases for rules 1, 2 and 9 depend on when the walker or the ring issues
its pseudo-event, so the bench drives them at several offsets between the
pseudo-event and the events around it. The states are those explored until
the fault was found, with the two-slot message model unless marked. For rule
7 the parity checks were removed as well, so that the bank access check is
the one that fails (with them, the parity check fails after 32 states).
