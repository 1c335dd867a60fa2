Testbench on the RTL
====================

``signoff run signoff/icm_top.toml --only bench`` at commit ``43e7bdd``
(Verilator, seed 1, all runs at 6.667 ns).

===========  =========  ==========  ========  ==============================
run          cycles     CPU time    result    figures
===========  =========  ==========  ========  ==============================
workload     7,844      0.67 s      pass      updates_per_kcycle 4,000
newcomplete  7,173      0.59 s      fail      updates_per_kcycle 3,810,
                                              burst 2,700
latency      3,605      0.19 s      pass      latency_cycles 9
bist         86,018     4.60 s      pass      mbist_cycles 2,828 and 2,829
ordering     46,668     2.22 s      pass
wheel        49,883     2.16 s      pass
timer        137,919    5.99 s      pass
limits       12,238     0.93 s      pass
reset        4,530      0.53 s      pass      credits back 259 cycles after
                                              release
===========  =========  ==========  ========  ==============================

The nine runs take 18 s of CPU time together, within the 40 s that the
sign-off command allows.

Before this run, ``bist`` failed at commit ``719e36e`` on five of the eight
banks: the BIST start packet was answered before the run, with a status word
that showed the run busy. The top raises ``mbist_hold`` two edges after its
station sees the packet, and a bank whose issue cycle fell in between took the
packet from its queue. The partition now holds its banks from the queue write
of a BIST start packet until the top's hold has risen and fallen, and the run
passes.

``newcomplete`` still fails. With NEW and COMPLETE alone each bank needs
four link SRAM accesses for a NEW and a COMPLETE in two windows, so a slot
that a NEW leaves idle while the link write queue is empty is lost. The
arbiter does not yet choose between heads by write-queue fill, which the
second design review asks for. The miss is listed in ``signoff/pending``, and
coverage and mutants cannot be judged until it passes, because both need every
run to pass without a mutant.

Throughput fix
--------------

At commit ``1c7b35b`` ``newcomplete`` passes at 3,994 updates per 1,000 cycles
(mean over seeds 1 to 8, least 3,991), and all nine runs pass. The arbiter
already chose between heads by write-queue fill. Counting the empty windows of
a bank showed two causes: the release queue (a freed tag waits there until its
unlink writes land) was full in about 3.8% of windows at four entries, and the
unlink nominee moved on every window, so a passed-over COMPLETE aged to the
limit and then waited for write-queue room. The nominee now stays with its head
until it is popped, and the release queue has six entries.

==============================  ===========  =====================
write queue / release queue     newcomplete  note
==============================  ===========  =====================
6 / 4, moving nominee           3,810        before
6 / 4, sticky nominee           3,833
4 / 8, sticky nominee           3,345
5 / 8, sticky nominee           3,990
6 / 6, sticky nominee           3,994        committed
8 / 8, sticky nominee           3,998
==============================  ===========  =====================

The completion burst reports 2,692, above the two updates in three windows
(2,667) that the specification allows for it.

Mutants
-------

The sign-off mutant check caught 21 of 30 mutants over all modules at commit
``1c7b35b`` (26 needed). The survivors sat in per-slot successor flops, the
link write queue's second push, the tick period's upper bits and one slot's
clear. The ``wheel`` run now fills every level-0 slot of every bank with
four-tag lists, cascades level-1 lists into occupied slots, removes heads,
successors and middle tags in batches, and allocates and completes every index
of every bank; the ``timer`` run writes a tick period with bit 26 set. At
commit ``de34276`` the check catches 28 of 30. The two survivors change only
the arbiter's rotation among requesters (an order that the specification
leaves free) and a free-list SRAM's read flag, which reloads the capture
register with the value it already holds.

Mutant survivors of the partition's draw
----------------------------------------

The sign-off mutant check on the partition, at the RTL of ``d94631c`` and the
bench of ``1efb444``, catches 23 of 30 (85% needed); the control draw passes,
and so does the top's draw over the same RTL. The ``bist`` run now gives every
level-0 slot a tag before a pin start and checks that none of them times out a
new owner afterwards, which caught the slot-clear mutant. The ``wheel`` run
queues twelve RELEASEs behind middle removals in every bank and then allocates
each bank until it refuses. The survivors that remain:

=================================================  ===========================================
mutation                                           why the bench does not see it
=================================================  ===========================================
``key_next_index`` bit 6 in the wheel lookup       only in level-1 slot 53, walked after about
(and ``key_next_valid`` in the control draw)       670 ticks, far beyond the bench's run time
``release_index`` write address bit 2              needs a fifth release-queue entry; the
                                                   bench reaches four, because link writes
                                                   drain one a window
``release_sequence`` bit 3                         frees an index a few cycles early in the
                                                   same order, which the specification leaves
                                                   free
``hold_seen`` in ``icm_part``                      needs a start packet in the last cycle of a
                                                   hold; not attempted
``OP_RELEASE`` bit 0 in ``new_successor_valid``    RELEASE and CONFIG give the same value, so
                                                   by reading no port shows it (not proved)
``form[53]`` in ``write_head_index``               a tick decoded as opcode 0 falls to the arm
                                                   that writes nothing (not proved)
``written_target_head_index[6]``                   needs a COMPLETE in the window after its
                                                   tag's cascade step; not attempted
``drained`` stuck at 1 (control draw)              the link write queue never holds more than
                                                   three writes, which the four-edge wait covers
=================================================  ===========================================
