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
bench of ``1efb444``, caught 23 of 30 (85% needed). The ``bist`` run gives
every level-0 slot a tag before a pin start and checks that none of them times
out a new owner afterwards, and the ``wheel`` run queues twelve RELEASEs behind
middle removals in every bank and then allocates each bank until it refuses.

The bench of ``04ef511`` adds the runs ``slots`` and ``hold`` and a lone
cascade in ``timer``. ``signoff run signoff/icm_part.toml --only mutants -j 4``
(output ``build/signoff/mutants-part-bench``) then catches 27 of 30 (90%) and
18 of 20 in the control draw:

.. code-block:: text

   {'name': 'all', 'status': 'pass', 'text': '90 % (at least 85), 27 of 30 caught (3 others proved equivalent); ...'}
   {'name': 'control', 'status': 'pass', 'text': '90 % (at least 70), 18 of 20 caught (4 others proved equivalent, 1 set aside); ...'}

=====================================  ===========  ===========  ==========
mutation                               ``1efb444``  ``04ef511``  caught by
=====================================  ===========  ===========  ==========
``key_next_index`` bit 6               survived     caught       ``slots``
``release_index`` entry 3 address      survived     caught       ``slots``
``hold_seen`` in ``icm_part``          survived     caught       ``hold``
``written_target_head_index[6]``       survived     caught       ``timer``
=====================================  ===========  ===========  ==========

The check itself still ends FAIL, because the row for this miss in
``signoff/pending`` no longer fails and must be removed. The top's draw over
the same bench (``build/signoff/bench-top-bench``) stays at 26 of 30 and 18 of
20.

The lookup mutation sets bit 6 of the successor index that the partition's
bank 1 reads for the head of wheel slot 54 (level-1 slot 22, reached by
timeouts of 704 to 735 ticks from tick 0). The earlier record named slot 53.
The slot need not be walked, because removing a head reads the link word at
that index. The ``slots`` run gives every level-1 slot from 33 to 63 a head
and a successor whose index has bit 6 clear, and one level-0 list holds the
twin of every successor (the same index with bit 6 set) behind another tag.
The heads are completed first and then the tags behind the twins. With the
mutation a level-1 slot takes the tag behind the twin as its successor, that
tag's removal leaves the level-0 list pointing at it, and the walk at tick 2
times out its next owner early.

The release-queue mutation moves the write port of entry 3, the fourth entry,
out of the queue in the partition's bank 1. The ``wheel`` run writes that
entry in bank 4 only twice, during its last release burst, and the mutation
escaped it. The ``slots`` run builds four-tag lists in eight level-1 slots of
every bank, sends five middle removals and, four cycles later, eight head
removals. A head removal reads a link word and writes none, so the middle
removals' writes drain at one a window while every removal frees a tag. A
probe of the RTL outside the bench saw four or five entries in every bank.
Each bank is then allocated until it refuses, which hands out an index twice
under the mutation.

The ``hold_seen`` mutation changes the partition only when a start packet
reaches it in the last cycle of a hold. The ``hold`` run measures a pin run,
starts a second one and sends a start packet that the station samples at the
edge that raises ``mbist_done``. The run fails if the packet misses that edge,
which it did with the send moved one or three cycles early and one cycle late
(edits not committed). The packet starts its own run. A request waits in each
bank of partition 0, and after the pin run and after the packet's run each
must be taken within three cycles of the edge that raised ``mbist_done`` (one
cycle, and one more for the bank whose issue cycle comes second). With the
mutation bank 4 takes its request four cycles after the packet's run.

After an ordinary packet start the packet's partition stays held until it has
seen the top's hold low, one edge later than after a pin run. In ``hold`` bank
0 takes the packet 3 cycles and bank 4 a STATUS 4 cycles after ``mbist_done``
rises, against 3 and 2 after the pin run. This misses "the banks take requests
again one cycle later" (interface specification, Memory BIST) by one cycle.
The RTL is frozen, so the run only reports these two figures and does not
apply the three-cycle limit to this case. The catch of ``hold_seen`` rests on
that limit, because the mutation makes the last-cycle case behave like the
ordinary one. The miss is open. By reading of ``icm_part``, the packet's hold
clears one edge after ``hold_seen`` is set once the top's hold has fallen, so
releasing the banks with the top's hold once it has been seen
(``mbist_hold || (packet_hold && !hold_seen)``) would remove the extra cycle;
that change needs an ECO on the frozen RTL and has not been made.

The target mutation holds bit 6 of the cascade target's registered head index
at 0 in the partition's bank 0. The ``timer`` run now places one tag with
index bit 6 set alone in the level-1 slot of bank 0 that tick 32 moves, and
sends its COMPLETE five cycles after the tick. Sends from three to eight
cycles after the tick wait in the queue during the cascade step and issue in
the first window after it. With the mutation the tag stays head of its level-0
slot, and the walk at tick 40 answers it with DROPPED (requester 15).

The scoreboard holds a start packet that the station samples while another
start is pending until the end of that run is seen, because ``mbist_done`` is
seen one edge after it rises. A packet sampled at or after that edge starts
the next run. One sampled earlier fails the run, because the interface
specification does not say what a start packet does during a run.

The eleven runs take 27.7 s of CPU time together in
``signoff run signoff/icm_part.toml --only design,bench,coverage``
(``build/signoff/bench-part-bench``), of which ``slots`` takes 0.69 s and
``hold`` 1.00 s. Coverage passes at both levels, and the four-state bench
passes with the two new runs. The gate-level runs (sign-off ``gatesim``) were
not repeated with the new bench. The survivors that remain:

=================================================  ===========================================
mutation                                           why the bench does not see it
=================================================  ===========================================
``release_sequence`` bit 3                         frees an index up to eight link writes
                                                   early, in the same order; the wait is not
                                                   seen at the ports, because none of those
                                                   writes is to the freed tag's own word
``OP_RELEASE`` bit 0 in ``new_successor_valid``    RELEASE and CONFIG give the same value, so
                                                   by reading no port shows it (not proved)
``form[53]`` in ``write_head_index``               a tick decoded as opcode 0 falls to the arm
                                                   that writes nothing (not proved)
``key_next_valid`` stuck at 1 (control draw)       a head with no successor reads a link word
                                                   that nothing uses; not attempted
``drained`` stuck at 1 (control draw)              no run starts BIST while a bank's link
                                                   write queue is full; not attempted
=================================================  ===========================================

Resume after a packet start, RTL of ``3c8e569``
-----------------------------------------------

At commit ``3c8e569`` the partition releases the banks that a start packet
holds together with the top's hold, as after a pin start. Only a packet that
arrives while the previous run's hold is still high keeps the extra edge,
because that hold can fall for one cycle before the packet's own run raises it
again. The ``hold`` run of ``fb1225a`` applies the three-cycle limit after
the ordinary packet start as well, and notes the resume of every request that
it measures. The figures below are cycles from the edge that raises
``mbist_done`` to the take, with a limit of three.

================================  ======  ======  ======
case in ``hold``, RTL             bank 0  bank 4  result
================================  ======  ======  ======
pin start, either                 3       2       pass
packet in the hold's last cycle,  3       2       pass
either
ordinary packet start, old        3       4       fail
release
ordinary packet start,            3       2       pass
``3c8e569``
================================  ======  ======  ======

The old release (``assign bank_hold = mbist_hold || packet_hold;`` in
``icm_part``) was run once in a copy of the RTL outside the repository, with
the same bench, and fails the run:

.. code-block:: text

   note cycle 11725: after an ordinary packet start: bank 4 took its request 4 cycles after mbist_done rose
   BENCH FAIL cycle 11725: after an ordinary packet start: STATUS #29 requester 2 bank 4 address 0x00 data 0x00000000 taken at cycle 11719, 4 cycles after mbist_done rose

The late resume recorded above is therefore closed on the RTL of
``3c8e569``. The partition's draw on a clean copy of ``fb1225a``
(``signoff run signoff/icm_part.toml --only mutants -j 4``) catches 27 of 30
and 18 of 20 in the control draw, with the same five survivors as before. The draw now
takes its ``icm_part`` mutation from the condition that sets ``hold_seen``
(``start_packet`` inverted), which ``hold`` catches.

Parity errors in the top-level bench
------------------------------------

Design review R9 is about link words whose fields are written separately. The
``parity`` run now builds a list of five tags in bank 0, flips a bit of the
previous field of the third tag and of the slot field of the fourth, and
removes the head's successor twice. The first removal rewrites the third
tag's previous field, so its own removal must complete. The second rewrites
the fourth tag's previous field, and its slot field must still give PARITY.

``parity`` reaches into the SRAM models, which the sign-off bench runs may
not do, and a parity error cannot be caused at the ports, so it stays in the
four-state bench target. Its run time is not the limit: in Verilator, with
the fault injector bound in, it passes in 1,281 cycles and 0.08 s of CPU
time. That build needed the stale-event helper of the run to pass its
generation and epoch through locals, because Verilator passed the sums to the
constructor unmasked and a generation of 8 spilled into the tag. Two bad
inputs were run once in Verilator: with no fault injected the run fails, and
with the previous field's write enable tied off in a copy of the RTL the
removal of the third tag is dropped with PARITY and the run fails.

Early release of a freed index
------------------------------

The surviving mutation of ``release_sequence`` lowers the recorded sequence
of a release by eight when bit 3 of the partial sum is set, so that index
goes back to the allocator at once instead of after the link writes ahead of
it have landed. The link write queue is in order and every link read merges
the pending writes, newest first, so a write that lands late is never read in
place of a newer one. A reused tag's own link word is read only once another
tag has been inserted ahead of it, and that insertion writes the whole word
behind the late writes. No response, state or context at the ports changes.

What changes is when the index can be handed out. A probe outside the bench,
with the mutation in a copy of the RTL, sent eight middle removals to the full
bank 4 with NEW requests waiting. The first removal was taken at cycle 935.
Its index was handed out at cycle 941 with the mutation and at 947 without.
In a second probe with seven removals two indices were handed out in the
other order, so the survivors' table above is wrong to say that the order is
kept. The specification gives no cycle bound and no order for this,
and the earliest landing that one link access per cycle allows for that index
is cycle 937, before both. A bench limit that sees the mutation would have to
take the release and allocator latency from the RTL, so none is added and the
mutation stays a survivor. The bank's unit bench counts the link SRAM writes
inside the bank and fails five of its twelve runs on the same mutation
("released before its link writes landed"), but the partition's draw counts
only benches of ``icm_part``.

The eleven runs, run one after another from the build of
``signoff run signoff/icm_top.toml --only design,bench``, take 25.3 s of CPU
time with the bench of ``fb1225a`` and 25.1 s with the bench before it. The
same command gives 23.7 s. The partition's run
(``signoff run signoff/icm_part.toml --only design,bench,coverage``) gave
43.6 s for the same cycle counts while the machine was loaded, above the 40 s
that the sign-off command asks for, and 29.1 s when repeated on a clean copy
of ``fb1225a`` with ``--only design,bench``. Coverage passes at both levels (98.8% of
lines and 98.6% of branches at the top, 98.5% and 98.3% in the partition),
and ``make four-state-bench`` passes every run, ``parity`` included.

Unit benches on the RTL of ``ca98c95``
--------------------------------------

The unit benches were written for the RTL before ``ca98c95`` and did not
follow its 69-bit packed requests, its merge without a response register or
its slots without a successor valid bit. They were brought to
that RTL at ``8c5d854``, and ``make unit-bench`` now runs the four groups of
``tests/unit`` one after the other. Each group lints its units, reads them
with the synthesis front end and runs its benches in Verilator. The fabric
group also builds five broken copies of its units, which its benches must
reject. The target fails if any group fails or times out.

================================  ==============================================
bench                             change
================================  ==============================================
``icm_bank_tb``                   queue heads are packed as the station packs
                                  them, and the scoreboard unpacks the popped
                                  head, so a NEW is modelled from its device
                                  handle alone; a slot's list ends where its
                                  successor equals its head
``icm_control_config_tb``         the snoop word is the packed request, with the
                                  opcode at bits [68:65]
``icm_fabric_queue_tb``           entries are packed requests, steered on tag[2]
                                  at bit 64
``icm_fabric_merge_tb``           a response leaves one edge after its bank
                                  forms it (two before), and with ``rsp_ready``
                                  held low five responses are held, four in the
                                  FIFO and one in the output register (six
                                  before)
fabric lint waivers               the waiver on the queue's request struct goes
                                  with the struct, and the station's request
                                  struct is waived below bit 64, because the
                                  packing takes those fields from the raw word
================================  ==============================================

One check of the bank bench is gone. It failed a slot that had a successor and
no head, a state that the slot registers can no longer hold, since every read
of a successor is qualified by the slot's head valid bit. The end of a slot's
list is still checked when the bench walks every list at rest, and the walk
fails on a tag met twice, a tag on the wrong slot and a wrong back pointer.
The top unit bench drives the top's 84-bit ports and needed no change. Its
largest latency from the station edge to the east sample is 9 cycles.

``make unit-bench UNIT_BENCH_DIR=build/unit-bench/target`` at ``26683c1``:

=======  ======  ========
group    items   run time
=======  ======  ========
leaf     42      37.0 s
control  16      29.1 s
bank     15      30.1 s
fabric   29      74.8 s
=======  ======  ========

Every item passes. The target took 2 min 52 s of wall time and 341 s of user
CPU time, since each bench build uses four threads.

The target was run once on a copy of the project outside ``rtl/`` in which
``icm_wheel`` stores the successor index of a write as it is, rather than the
head, when the slot is left without a successor. The bank group failed nine of
its twelve runs, and the target failed. The first failure of ``r3`` is the
list walk:

.. code-block:: text

   BENCH FAIL r3 old head: tag 0 twice on the wheel at cycle 424

Bench runs for the third design review
--------------------------------------

The third design review (Design review, Third review) added cases that the
bench must reach. They are held in the twelfth run, ``hazards``, whose three
parts run one after the other so that the bench keeps to twelve runs.

- ``lists`` removes every ordered pair of positions in lists of one to four
  tags, by COMPLETE and ABORT two and four cycles apart, reuses a released tag
  under stale ABORT and COMPLETE, and meets timeout steps with removals. It
  notes each of its 23 cases as reached, with the closest spacing that it
  issued.
- ``backpressure`` holds every response channel not ready for 1, 2 and 8
  cycles in both phases while walks run (36 pulses, 480 tags timed out by the
  walks and 24,287 requests of traffic).
- ``bistwheel`` puts a tag in every slot of two banks, runs BIST by pin with
  the responses held back and checks that no slot fires in the 8 ticks after
  it.

The ``latency`` run now sends COMPLETE and ABORT into both cycles of every
bank's window and notes the worst removal for each sampling parity. Both give
8 cycles.

``signoff run signoff/icm_top.toml --only design,bench -j 4 --out
build/unit-bench/top`` at ``eaa4b1b`` (bench of ``6140ba0``, RTL of
``ca98c95``):

===========  =========  ========  ======================================
run          cycles     CPU time  figures
===========  =========  ========  ======================================
workload     5,344      0.73 s    updates_per_kcycle 4,000
newcomplete  7,163      0.66 s    updates_per_kcycle 3,994, burst 2,702
latency      4,284      0.39 s    latency_cycles 8
bist         95,980     6.13 s    mbist_cycles 2,830 and 2,831
ordering     13,943     1.25 s
wheel        131,552    11.71 s
timer        137,878    8.40 s
limits       8,997      0.71 s
reset        5,330      0.50 s    credits back 259 cycles after release
slots        11,394     1.06 s
hold         11,741     0.81 s
hazards      63,933     4.26 s
===========  =========  ========  ======================================

All twelve runs pass and take 36.6 s of CPU time together (36.98 s in a first
run of the same command), within the 40 s that the sign-off command allows
but 11 s more than the eleven runs of ``fb1225a``. The 1,023 ticks after BIST
that the review asks for, the coverage, the mutant draws and the four-state
bench were not run with these figures.

Survivors of the partition's draw on the RTL of ``ca98c95``
------------------------------------------------------------

``signoff run signoff/icm_part.toml --only design,bench,mutants -j 6`` on the
RTL of ``ca98c95`` and the bench of ``e13d2a5`` caught 27 of 30 and 19 of 20
in the control draw. Two survivors were new to this RTL.

==========  =====================================================  ============
mutant      mutation                                               ``e13d2a5``
==========  =====================================================  ============
16          ``form[53]`` stuck at 0 in the decode that sets the    survived
            wheel's ``write_head_index``, bank instance 1
17          ``write_head_valid`` inverted into slot 54 of the      survived
            wheel, bank instance 0
23          ``release_sequence`` bit 3, bank instance 1            survived
105         ``drained`` stuck at 1, bank instance 1 (control)      survived
==========  =====================================================  ============

Mutant 17 stores the inverse of every head valid bit that bank instance 0
writes into wheel slot 54, the level-1 slot that tick 704 moves. After a NEW
the slot looks empty, so the next NEW links nothing behind it, and a COMPLETE
of a tag in that slot is taken as a removal from the middle of some list. That
removal rewrites the neighbours that the tag's own link word names. No run
reaches tick 704, which is 1.4 million cycles away at the shortest tick
period, and no run saw the stray link writes.

The ``timer`` run now ends with a case in banks 0 and 4, one bank of each
instance. A level-0 list of four tags (H, P, X, Z from head to tail) is built
in one tick, and X and then Z are completed from behind the successor P. X is
then freed with a link word that still names Z after P. The bank is allocated
into slot 54 until the free list offers X again, X is completed there, and
the list is walked at the next tick. With the mutation the removal of X
writes its stale word back, the walk goes on from P to the freed Z, and the
bank answers with DROPPED for a tag that has no request. The run fails with
the mutation switched on in the draw's netlist (``+signoff_mutant=17``):

.. code-block:: text

   note cycle 138514: bank 0: tag 0x228 placed in level 1 again at cycle 138514, tick 65, after 248 others
   BENCH FAIL cycle 139806: response of bank 0 with no request taken: type 7 requester 15 id 0 tag 0x220 generation 1 epoch 0 code 3 data 0x83f6e3b10837cdc7

Mutant 16 changes no port. Bit 53 of a pipeline stage is bit 0 of its kind,
and the mutated input is the compare for KIND_REQUEST in the mux that forms
``write_head_index`` alone. Only a tick (kind 1) changes its decode there, and
it then takes the request arm's value. A tick is issued with opcode 0 and no
stage changes its opcode on the way to the forming stage, so the request arm
falls through to its default and leaves the index at ``slot_head_index``,
which is also the tick's value. The tick does not write the wheel in either
case, so no test at the ports can catch the mutant.

The draw's own proof finds no difference in eight frames and then runs out of
time, because the argument needs that invariant of the pipeline. A k-induction
proof of ``icm_bank`` (depth 2, from reset, with the SRAM outputs free and the
wheel's clock gates replaced by wires) shows that every tick in the first,
second and forming stages carries opcode 0. The same proof on a copy that
issues ticks with opcode NEW fails its induction step. The proof was run
outside the repository and is not part of the bench, and the step from the
request arm's default to ``slot_head_index`` rests on reading the RTL.

Mutants 23 and 105 stay as recorded above (see "Early release of a freed
index" and the survivors' table).

``signoff run signoff/icm_part.toml --only design,bench,mutants -j 4`` with
the bench that adds this case gives:

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (4 others proved equivalent, 1 set aside)

Mutant 17 is caught by ``timer``, and 16, 23 and 105 survive. The ``timer``
run grows from 137,919 to 139,897 cycles, and the bench keeps its twelve runs.
``signoff run signoff/icm_top.toml --only design,bench -j 4`` passes all
twelve in 27.6 s of CPU time, of which ``timer`` takes 7.27 s. The bench step
of the draw above gave 38.2 s with the draw's own jobs running beside it.
The ``timer`` run also passes in four states, run alone with the command of
``make four-state-bench``. The other four-state runs, the coverage and the
gate-level runs were not repeated with this bench.

The new case covers one level-1 slot in one bank of each instance. A fault of
the same kind in another slot is caught only if some run reuses a tag there,
and the case leaves banks 0 and 4 without a free index for the rest of the
run.

Survivors of the top's draw on the RTL of ``acb4729``
-----------------------------------------------------

``signoff run signoff/icm_top.toml --only design,bench,mutants -j 6`` on a
clean clone of ``acb4729`` caught 24 of 30 in the top's main draw (85%
needed). Six mutants survived:

======  =================================================  ==========================================
mutant  mutation                                           outcome with this bench
======  =================================================  ==========================================
5       ``hold_copy`` of allocator bank 4 stuck at 0       survives, changes only which free index
                                                           is offered (see below)
9       ``pop != '0`` stuck at 1 in the arbiter's          survives, changes only the order among
        ``grant_above``, ``u_part3`` bank 0                requesters
12      ``raw[83]`` of requester 9 stuck at 0 in the       caught by ``ordering``
        station's NEW decode
14      ``read_pending`` of free-list SRAM 5 stuck at 1    survives, changes no port
21      bit 0 of ``issue.writes`` stuck at 0 for           survives, changes the order and the write
        requests, ``u_part0`` bank 0                       queue's fill (see below)
25      ``form.kind == KIND_REQUEST`` stuck at 1 in        survives, changes no port
        ``form_request``, ``u_part0`` bank 0
======  =================================================  ==========================================

Opcode 9 differs from NEW only in bit 3. With mutant 12 the station packs an
opcode 9 from requester 9 as a NEW, with device handle bits [12:0] in place of
tag[10:3], generation and epoch. The bank still drops it with code OPCODE, but
the response then carries device handle bits [12:5] as tag[10:3]. The
reference model now checks tag[10:3] of an OPCODE drop against the request's
tag, as the response format gives it (interface specification, Responses),
and ``ordering`` sends opcode 9 from each of the ten requesters with a device
handle whose bits [12:5] are the inverse of the tag's index. The generation
field of an OPCODE drop stays unchecked, because no context is read for it.
On the draw's netlist with ``+signoff_mutant=12`` the run fails:

.. code-block:: text

   BENCH FAIL cycle 569: opcode 9 #29 requester 9 tag 0x003 generation 1 epoch 0: got type 7 requester 9 id 13 tag 0x7fb generation 0 epoch 0 code 5 data 0x0000000000000000, expected type 7 requester 9 id 13 tag 0x003 generation 1 epoch 0 code 5 data 0x0000000000000000 (mask fffffe3fffffffffffffffff)

Mutant 25 lets the forming stage read a queue head also for a walk step.
Every step is issued with requester 15, no stage changes the kind or the
requester on its way to forming, and an empty stage is all zero and so already
of kind REQUEST. Requester 15 matches none of the ten queue heads, so
``form_request`` is zero in both designs and no port changes. This rests on
reading the RTL, and the draw's own proof ends undecided.

Mutant 14 reloads the capture register of free-list SRAM 5 in every cycle.
The slice and the BIST controller use that register only in the cycle after
the edge that captures a read, where both designs load the same macro output,
so no port changes (read from the RTL, not proved).

Mutant 5 leaves allocator bank 4 without the barrier's hold. The partitions'
hold rises one edge before the allocator's copy and falls with it, so no bank
can take a NEW while only the allocator holds, and a BIST run restarts the
slice in both designs. What remains is a free-list read after the last take
of a barrier, which can change which free index bank 4 offers next after a
refused packet start. Mutant 9 restarts the arbiter's rotation after a window
without a pop, which changes only the order among requesters. The
specification fixes neither choice (Events that meet on one tag, and the NEW
row of the state table), so no check at the ports can hold these two without
pinning behaviour that the design is free to change.

Mutant 21 makes a NEW or a successor removal in bank 0 of ``u_part0`` reserve
no write-queue entry at issue instead of one. The room check of the next issue
then counts one write too few, which changes the arbiter's choice between NEW
and other requests. It could overfill the eight-entry queue by one entry, but
only when the room check is at its limit with a 1-write operation in the
second stage and two stored writes still in flight to the SRAM. A scratch copy
of the RTL with the change in every bank and the RTL's assertions compiled in
passed all twelve runs without an assertion. So did two trial phases of 3,000
cycles on bank 0 alone in ``newcomplete``, one with NEW and COMPLETE at equal
weight and one that fills toward 200 tags and then completes at three times
the NEW weight. The trial phases were not kept, and the fault is not proved
harmless.

``signoff run signoff/icm_top.toml --only design,bench,mutants -j 6`` with
this bench gives:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 726 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passes with 18 of 20 (90%, at least 70). Mutant 12 is now
caught by ``ordering``, and the top's draw stays below its bar with five
survivors. Its bench step passes all twelve runs in 32.7 s of CPU time. A
separate ``--only design,bench`` run of the top, made while the draw ran
beside it, passed in 39.5 s, and the same run of the partition passed in
32.8 s. ``make four-state-bench`` passes every run, ``parity`` included. The
coverage and the gate-level runs were not repeated with this bench.

Survivors of the top's draw against the interface specification
----------------------------------------------------------------

Mutant 21 clears bit 0 of the write count that the issue stage records for a
request in bank 0 of ``u_part0``, so a NEW or a successor removal goes down the
pipeline counted with no link write. The count is read only by the room checks
of the next issue and by the filling threshold that orders the arbiter's
groups. No run failed with it, and it cannot lose a link write.

An operation issued in cycle ``r`` pushes its writes at the edge that ends its
forming cycle ``r+3``. The queue then stores the entries pending at ``r``, plus
the writes of the operation one window ahead (pushed at the end of ``r+1``),
less the entry popped in cycle ``r``. Entries popped in ``r+1`` and ``r+2``
are still stored for their merge, but they have also left the pending count,
so they cancel, and the two entries in flight at ``r`` are free by ``r+2``.
The room check allows at most 6 for the pending count and both operations'
writes together, so the RTL never stores more than 6 of its 8 entries with
the push included. The mutation leaves one write uncounted and raises that
bound to 7. The overfill that the earlier record allowed for, with two stored
writes still in flight, cannot occur, because those two entries are free
before the operation's writes arrive.

Both bounds were checked outside the repository. A copy of the RTL with the
mutation in every bank and a counter of stored entries plus pushes in each
link write queue ran the twelve runs with the RTL's assertions compiled in,
and every run passed. A k-induction proof of ``icm_bank`` alone (depth 6, from
reset, with SRAM outputs and inputs free, the window phase alternating and a
queue head held until it is popped) shows that in every issue cycle the
pending count, the entry popped in the cycle before and the most writes that
the operation in the second stage can push stay within the bound, and that the
queue never stores more. The fill below is the largest count of stored entries
plus pushes at a push edge, out of 8. The mutation reached 7 in
``newcomplete``, in banks 0 and 1 of ``u_part1`` and ``u_part3``.

====================================  =======  ===========
check                                 RTL      mutation 21
====================================  =======  ===========
largest fill over the twelve runs     6        7
proof of a fill of at most 6          pass     fails
proof of a fill of at most 7          pass     pass
``newcomplete`` updates per kcycle    3,995    3,995
completion burst per kcycle           2,694    2,697
====================================  =======  ===========

The mutation fails the proof of 6 in its induction step. The two throughput
rows come from the scratch builds, not from the sign-off bench. An assertion
that is false during the initialization sweep failed the base case of the same
proof at step 5, so its assumptions leave the reset path open.

What the mutation changes at the ports is therefore only when an operation
issues. A NEW or a cascade step can go one window earlier when the queue is
near its limit, and the arbiter keeps completions and NEW ahead of READ,
UPDATE and RELEASE until one entry later. The interface specification leaves
the order between requesters and walk steps free (Events that meet on one
tag) and gives no bound on the wait of a request under contention. The
mutation lowered no throughput figure in the scratch builds either, so no
check that holds the design only to the specification can catch it.

The other four survivors were read again against the same specification:

======  ===================================================================
mutant  what changes at the ports
======  ===================================================================
5       Which free index bank 4 offers first after a refused packet start.
        The allocator refills its prefetch from the ring during the barrier,
        where the RTL lets the barrier's releases bypass into it. The
        specification gives no order for the free list (Outcomes, NEW row).
9       The rotation among requesters after a window without a pop, an order
        that the specification leaves free (Events that meet on one tag).
14      Nothing in functional mode. The free-list slice and the BIST compare
        read the capture register only in the cycle after the edge that
        captures a read, which loads the same SRAM output in both designs
        (by reading, not proved).
25      Nothing. The k-induction set-up above proves that every pipeline
        stage of a kind other than REQUEST carries requester 15, which
        matches no queue head, so ``form_request`` is the same in every
        cycle.
======  ===================================================================

``signoff run signoff/icm_top.toml --only design,bench,mutants -j 3 --out
build/mutant21/draw`` on the RTL of ``ca98c95`` and the bench of ``c21a557``,
with no bench change, gives:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1182 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passes with 18 of 20 (90%, at least 70), and the bench step
passes all twelve runs in 32.9 s of CPU time. Mutant 21's own run in the draw
(``timer`` with ``+signoff_mutant=21``) ends with ``BENCH PASS``. The top's
draw therefore stays one mutant short of its bar, every survivor changes
either no port or a choice that the specification leaves free, and the miss
stays open. The scratch copies and the proofs are not part of the repository.
The partition's bench and the four-state bench were not run again, because no
bench file changed.

Mutants 25 and 14 were also given to the equivalence checker on the RTL of
``ca98c95``. Each mutant's synthesis was first proved equal to its own RTL and
then compared with the unchanged RTL from the reset, mutant 25 at the
partition's pins and mutant 14 at the top with the partitions as black boxes.
Neither is proved equal. Both second proofs ended without an answer (mutant 25
when its budget of 1800 s ran out, mutant 14 after 704 s), and neither found a
trace on which the designs part. The draw's count stays at 25 of 30, because
the sign-off's own proof of both mutants still ends undecided and the draw
counts them as survivors. The runs and the relation that each proof lacks are
recorded in the tools reference (Tools, Mutants of the top's draw).

Long runs for the third review's cases 6 and 9
----------------------------------------------

Two runs of the bench are kept out of the twelve that the sign-off command
times: ``longwalk`` (case 9) and ``bistticks`` (case 6). ``make long-bench``
runs both in the simulator with the walk probe bound in, one core a run, and
runs each once more on a copy of the RTL patched from ``tests/cases``. The
figures below come from ``make long-bench`` at ``bf9e060`` (RTL of
``ca98c95``, seed 1, tick period 2,048 cycles).

===========  =========  ========  ======  ================================================
run          cycles     CPU time  result  figures
===========  =========  ========  ======  ================================================
longwalk     202,369    9.5 s     miss    walk of bank 5: 256 cascade and 252 timeout
                                          steps in 2,041 cycles (4.02 a step); held NEW
                                          2,044 cycles, answered 5 after the walk; other
                                          requests to bank 5: 54 to 57 cycles
bistticks    2,099,682  54.7 s    pass    68 new tags, 68 TIMEOUT responses, each at its
                                          own tick; 1,023 ticks after BIST
===========  =========  ========  ======  ================================================

In ``longwalk`` banks 5 and 2 each hold all 256 indices in the level-1 slot
that tick 64 moves into level-0 slot 0 with residual 0, so both walk 512
steps at that tick less the tags completed on the wheel. Bank 5 also gets a
NEW two cycles after the tick and a second once two timed-out tags have been
released, both with 32 ticks, so that either would join the walked slot if it
issued. Both banks get one READ, UPDATE, RELEASE or COMPLETE at a time from
requesters 2 to 9, and the other banks get NEW, READ and COMPLETE.

.. code-block:: text

   bank 5: latency in cycles:count 6:1 8:2 9:1 54:7 55:6 56:6 57:6
   BENCH FAIL cycle 134558: bank 5: a request during the walk took 57 cycles, more than 11: READ #553 requester 8 tag 0x1ed generation 1 epoch 0
   bank 2: latency in cycles:count 6:39 7:32 8:48 9:48 10:4
   other banks: latency in cycles:count 6:45 7:95 8:27

Bank 5 answers the first four requests in 6 to 9 cycles, and every later one
in 54 to 57. Bank 2 walks at the same tick with no NEW held and answers 171
requests in 6 to 10 cycles, so the walk alone keeps the 11 cycles, as the
plan says. By reading of the arbiter, the held NEW reaches its age limit after
24 windows, and a bank with an urgent head issues only urgent heads. The NEW
may not issue during the walk, so the windows between steps stay empty until
each other head has aged to the limit too. ``long-bench`` reported the run
as a miss listed in ``signoff/pending`` as long as it failed on that line
alone.

Each walk's TIMEOUT responses are checked by the reference model, whose
late-timeout bound now counts the walk's 512 steps while it runs. Every tag
of both walks timed out once or was completed, the step counts match, and the
held NEWs timed out at tick 96, so neither joined the walked slot.

=============================================  =====================================================
patched copy                                   result
=============================================  =====================================================
NEW allowed during a walk                      ``longwalk`` fails: the second NEW joins level-0
(``longwalk_new_unheld.patch``)                slot 0 and times out at tick 64, 4 cycles after its
                                               ALLOC; the first is refused with ALLOC_FAIL
level-1 valid bits kept by the sweep after     ``bistticks`` fails at tick 40 on a DROPPED with
BIST (``bistticks_level1_kept.patch``)         requester 15 from a stale slot; ``hazards`` passes
=============================================  =====================================================

.. code-block:: text

   BENCH FAIL cycle 133695: timeout of tag 0x7fd at cycle 133695 is early: due at tick 96..96, tick 96 is at 198041
   BENCH FAIL cycle 86279: response of bank 5 with no request taken: type 7 requester 15 id 0 tag 0x105 generation 1 epoch 1 code 3 data 0xb207fa419ff0869a

With the files of both runs added, ``signoff run signoff/icm_top.toml --only
design,bench -j 2`` passes all twelve runs and counts 48 s for them, against
52 s for the same command at ``99941fd`` minutes later. Both counts are above
the 36.6 s of ``eaa4b1b`` because other jobs loaded the machine. None of the
twelve runs does anything new. ``hazards`` runs its ``bistwheel`` part through
the set-up that ``bistticks`` shares, and the model's new step count is zero
in every sign-off run. The long runs were run with seed 1 only and do not
run in the sign-off command's build, which has no walk probe. ``make ci``
runs ``make long-bench`` since commit ``0966c67``. Coverage, the mutant draws
and the four-state bench were not run again with these files; run
``022-signoff`` later passed bench and coverage at both levels with them,
and the draws gave their earlier figures (partition 28 of 30 and 19 of 20,
top 25 of 30 and 18 of 20).

Fix of the walk's latency miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failing run is reason enough to change the frozen RTL. A NEW head that the
bank may not issue (walk or pending tick) no longer counts as urgent, so the
windows between a walk's steps serve the other heads, and the NEW is urgent
again as soon as the walk ends. The change is one term of the arbiter's
urgency. ``make long-bench`` with the fix:

.. code-block:: text

   bank 5: latency in cycles:count 6:37 7:53 8:42 9:41 10:1
   bank 5: latency 10 cycles at most (COMPLETE #933 requester 5 tag 0x7dd generation 1 epoch 0), 7 cycles at most for the 8 that met their tag's timeout
   NEW from requester 0 sampled at cycle 132510, 2 after the tick, taken at 134534, tag 0x7fd, latency 2028 cycles, answered 5 after the walk ended

=====================================  ===============  ===============
figure                                 RTL of ca98c95   with the fix
=====================================  ===============  ===============
requests to bank 5 during its walk     54 to 57 cycles  6 to 10 cycles
requests answered during the walk      29 of 42         174 of 253
walk of bank 5                         508 steps,       504 steps,
                                       2,041 cycles     2,025 cycles
held NEW, answered after the walk      5 cycles         5 cycles
bank 2 (no NEW held) during its walk   6 to 10 cycles   6 to 10 cycles
``longwalk``, ``bistticks``            miss, pass       pass, pass
=====================================  ===============  ===============

With more requests served, four more tags of bank 5 were completed on the
wheel before their step, so its walk is four steps shorter. Both patched
copies still fail. The twelve sign-off runs, the four-state bench and the
unit benches pass on the fixed RTL.

The partition first rebuilt with the fix missed setup at sign-off by 0.244 ns
on bank 1's long wires, and the fix was held back (run ``021-arbiter-fix``).
It returns with the routed-stage ECO, which repairs each level on the
extraction that sign-off reads (run ``023-eco``).

Runs from random register values (third review, case 5)
-------------------------------------------------------

``make random-start-bench`` runs the twelve bench runs on the RTL of
``9fe4c7d`` in the simulator with every register of ``icm_top`` and below
started from random known values (``--two-state=random:S``), for starts 1, 2
and 3, four runs at a time. All 36 runs end with ``BENCH PASS``, in 4 min 55 s
(``bist``, ``wheel`` and ``timer`` take 68 to 101 s each at this pace, the
others 3 to 48 s).

The patched copy (``tests/cases/wheel_next_kept.patch``) lets a slot keep its
old successor index when it is written without one, which is what case 5
feared of the index flip-flops without reset. Its ``wheel`` run from start 1
fails, with responses of bank 0 that no request took. The same copy also
fails the four-state bench, where the first failure is an unknown credit
instead, so the patched copy shows that a bad design fails the run and that
the random values reach the wheel's slots; it does not show that they reach
every register.
