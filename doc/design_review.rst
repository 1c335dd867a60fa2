Design review
=============

The plan was reviewed against the requirements before design work began, a
second review of the plan followed, and a third review took the partition's
area change before its RTL was written. Each finding is kept below with its
failing case, severity, the fix that the plan and the specification now
carry, and the testbench run or flow run that covers it. Testbench runs are
named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a packet BIST each partition returned its credits again, so an
       idle requester held twice the credits of its queue, and with
       ``rsp_ready`` low the extra requests overflowed the queue.
     - serious
     - Credits are returned after reset only. The requesters share ``rst_n``
       and clear their counters while it is low. BIST neither takes nor
       returns credits.
     - ``bist`` (credits held, ``rsp_ready`` low, then bursts, with the
       queue-overflow assertion); ``reset``
   * - R2
     - A NEW sent one cycle before a BIST CONFIG passed the idle check and
       met A_BIST_EN, against the SRAM datasheet, and after BIST the counter
       handed out the same tag again.
     - serious
     - One barrier for packet and pin starts: stop taking requests and
       offering tags, drain, then decide. A packet start is refused if a tag
       is allocated. A_MEN and A_BIST_MEN are 0 around every A_BIST_EN
       change. A pin start is destructive and documented.
     - ``bist`` (NEW one cycle before the CONFIG; pin start in mid-traffic);
       the A_BIST_EN assertion in each SRAM wrapper
   * - R3
     - COMPLETE T1 then COMPLETE T2 one window apart: T2 read its link word
       before T1's write of T2.next landed. NEW T3 then COMPLETE of the old
       head lost T3 from the wheel.
     - serious
     - Every link read merges the pending writes, those of the operation one
       window ahead included. Slot heads are read and updated in the forming
       cycle.
     - ``wheel``; the bank pipeline model
   * - R4
     - Writes that fitted their own window passed writes already buffered, so
       a stale next pointer named a released tag.
     - serious
     - One in-order link write queue, merged newest first on every read;
       issue waits when an operation's writes cannot be queued.
     - ``wheel`` (COMPLETE P, NEW Q, COMPLETE N, COMPLETE R); the bank
       pipeline model
   * - R5
     - A timeout or cascade step left the new head's previous pointer naming
       the popped tag, so a later unlink went through a stale pointer.
     - serious
     - A head is identified only by the slot-head flops. COMPLETE and ABORT
       unlink only when the context says ACTIVE.
     - ``wheel`` (walk then ABORT of a timed-out tag; cascade then COMPLETE
       of the new level-1 head); the bank pipeline model
   * - R6
     - A late COMPLETE or ABORT for a finished command reached the tag's next
       owner.
     - serious
     - A 3-bit generation per tag, returned by ALLOC and carried by every
       request that names a tag. A mismatch is dropped and reported.
     - ``ordering``; the tag message model
   * - R7
     - NEW took two link writes and a middle COMPLETE three, so NEW and
       COMPLETE alone gave 3,200 updates per 1,000 cycles.
     - serious
     - Each slot keeps its head's successor and level-1 residual in flops, so
       NEW takes at most one link write.
     - ``workload``; ``newcomplete`` (rate checked); the completion burst
       in ``newcomplete`` reports its rate
   * - R8
     - The partition was sized at 20 um2 a cell before scan, and scan
       flip-flops took the die past 7 mm2.
     - serious
     - Every flip-flop is budgeted as a scan flip-flop. D is set at the first
       synthesis.
     - first synthesis and floorplan run records; the floorplan check
   * - R9
     - One parity bit per link word could not be kept by masked neighbour
       writes.
     - minor
     - A parity bit per separately written field, and a full-word write of
       every link word in the sweep.
     - ``parity`` (context and link SRAM bits inverted by a fault injector;
       a previous field rewritten by a neighbour's removal reads clean, and a
       slot field flipped behind it still gives PARITY); every bench run
       checks the parity of returned contexts; the bank's unit bench.
       A parity error cannot be caused at the ports, and the sign-off bench
       runs may not reach inside the design, which they also run as a
       netlist, so ``parity`` runs only in the four-state bench target.
   * - R10
     - UPDATE gave no response, yet an UPDATE on an aborted tag must be
       reported.
     - minor
     - UPDATE responds only when it is dropped.
     - ``ordering`` (ABORT then UPDATE)
   * - R11
     - Asynchronous reset assertion changed ``rsp_valid`` and ``req_credit``
       at any point in the cycle.
     - minor
     - No change. The neighbours share ``rst_n``, and the specification says
       so.
     - ``reset`` (outputs low in reset, nothing accepted)
   * - R12
     - At a tick that ends a level-1 period, walking level 0 before the
       cascade made one level-1 timeout in 32 fire a period late.
     - minor
     - The cascade runs first.
     - ``timer`` (lists with residual 0 and 1 in the level-1 slot that
       expires at tick 64; level-1 timeouts of 33 to 36 ticks and the cascade
       at tick 32)
   * - R13
     - Partition minimum input delays taken from the farthest position were
       about 0.3 ns optimistic for the nearest instance.
     - minor
     - Maximum delays from the farthest position, minimum delays from the
       nearest.
     - flat timing, hold at all four instances

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - COMPLETE of a head and then of its successor one window later: the
       second read the successor's own word, although by its forming cycle
       it had become the head and needed the next tag's word.
     - serious
     - An operation is held one window after an operation that changes slot
       flops when its own tag equals a slot-head or successor flop.
     - ``wheel``; the bank pipeline model
   * - 2
     - After a BIST the generations restart, so a stale COMPLETE from before
       the run can finish a new command.
     - serious
     - A 2-bit BIST epoch, kept in the top, advanced at each run, returned by
       ALLOC and carried by every request that names a tag. A mismatch is
       dropped with code EPOCH.
     - ``ordering`` (late COMPLETE across a BIST); ``bist``
   * - 3
     - NEW and COMPLETE fill all four link accesses of their two windows, so
       an idle slot is lost, and a four-entry write queue gives about 3,790
       updates per 1,000 cycles in random order.
     - serious
     - Each bank arbiter chooses between heads by link write queue fill, with
       an age limit, and keeps its unlink nominee until that head is taken.
       The link write queue has six entries and the release queue six.
     - ``newcomplete`` (rate checked)
   * - 4
     - One queue per requester for two banks blocks at its head, which limits
       random traffic to about 95%.
     - serious
     - Each requester has a queue and credits for each bank, with 80 credit
       bits at the west edge. At D = 2 this is one entry per bank and needs
       no more storage.
     - ``workload`` (rate checked)

Third review
------------

The partition's area change (packed 69-bit requests, no response register in
the partition with a four-entry FIFO, no successor valid bit) was reviewed
against the requirements and the plan before its RTL was written, working
concrete cases cycle by cycle. Each finding below was then resolved in the
plan or the RTL of ``ca98c95`` and ``aec34eb``. The ``hazards`` run holds the
``lists``, ``backpressure`` and ``bistwheel`` cases one after the other.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan did not say how a list ends. Its own example removed the head
       of a three-tag slot and then its tail two cycles later, and gave the
       slot the tail's next tag as successor, although the tail has none;
       logic that followed the text would put a completed tag back at the
       head.
     - serious
     - The plan gives the end-of-list encoding (the next-valid bit of a link
       word) and the slot and link results of every removal class with and
       without a next tag, and the example is corrected. The RTL already
       behaved so.
     - ``hazards`` (every ordered pair of positions in lists of two to four
       tags, by COMPLETE and ABORT, two and four cycles apart; the example
       with the tail as third of three and of four); a successor removal
       that ignores the end of the list fails it
   * - 2
     - With a successor equal to the head meaning none, a stale ABORT of a
       reused index could match the successor rule on a one-tag slot that a
       NEW had just formed.
     - serious
     - The successor rule matches only a formed successor that differs from
       the formed head.
     - ``hazards`` (release, reuse by NEW, stale ABORT and COMPLETE two, four
       and six cycles later). With the guard removed the run still passes,
       because the first hazard rule holds the stale operation behind the
       NEW; the guard is left as a survivor of that probe.
   * - 3
     - The plan did not say that a dropped COMPLETE, ABORT or timeout step
       leaves the slots and link words alone, so a stale removal could empty
       a slot or rewrite live neighbours.
     - serious
     - The forming-cycle check of liveness, generation and epoch gates every
       slot write, link write and write-queue entry; a dropped operation
       only reports. The RTL already behaved so, and the plan says it.
     - ``hazards`` (COMPLETE after timeout, after ABORT, ABORT after
       COMPLETE, double COMPLETE, stale generation after reuse)
   * - 4
     - At 62% the smaller partition still leaves the die over 7 mm2, so the
       floorplan alone cannot close the outline.
     - serious
     - The outline stays an open item with its best figure, and the floor
       is derived in the plan's Floorplan section.
     - floorplan check; run ``013-outline``
   * - 5
     - Index flops without reset: a slot made valid again could keep an old
       successor.
     - moderate
     - Every write of a slot sets head, successor and residual together.
     - read in the RTL; the four-state bench and reset check start from
       unknown values. Runs from random known values, which the review asks
       for: ``make random-start-bench`` runs every bench run on the RTL from
       three random register starts, and a patched copy whose slots keep an
       old successor fails it; the sign-off command's gate-level runs do the
       same on the synthesized and final netlists of both levels from three
       random starts and from all ones (check ``gatesim``, runs
       ``016-routing`` to ``023-eco``).
   * - 6
     - The plan did not say what BIST leaves in the wheel.
     - moderate
     - The sweep at the end of a run clears the slot valid bits, the walk
       state, the pending ticks and both write queues.
     - ``hazards`` (a tag in every slot of two banks, BIST by pin with
       responses held back, eight ticks after it, NEWs into every level-0
       slot); a wheel left uncleared fails it. ``bistticks`` of ``make
       long-bench``, outside the sign-off bench: the same case, then all
       1,023 ticks with each new tag checked at every tick. A sweep that
       keeps the level-1 valid bits fails it at tick 40, and ``hazards``
       passes that copy.
   * - 7
     - A packed NEW carries its device handle in the bits where other
       opcodes carry generation and epoch.
     - moderate
     - Only READ, UPDATE, COMPLETE, ABORT and RELEASE compare generation and
       epoch; the plan has the table.
     - ``ordering`` and ``bist`` (epoch across BIST); ``workload`` (random
       device handles). No run walks every field bit by bit.
   * - 8
     - A timeout step and a COMPLETE of the same slot had no stated order.
     - moderate
     - A walk step goes ahead of any request in the same window (plan,
       rule 8).
     - ``hazards`` (removals from two cycles before to four after the
       head's timeout step)
   * - 9
     - A long walk holds NEWs to its bank, which the latency figure did not
       say.
     - moderate
     - The plan states the bound of about 2,050 cycles and that the 11-cycle
       latency holds outside a walk.
     - ``longwalk`` of ``make long-bench``: 508 steps in 2,041 cycles, and a
       NEW held from the tick is answered 5 cycles after the walk ends; a
       NEW let through during the walk fails it. Other requests to the
       walking bank took 54 to 57 cycles while the NEW was held, because
       its age claimed every window. A held NEW is no longer urgent, and
       they now take 6 to 10 cycles, as in a bank with none held.
   * - 10
     - The plan did not say when a NEW reads its slot.
     - moderate
     - A NEW reads its slot in its second cycle, after the previous
       operation's slot write.
     - ``hazards`` (removal of a slot's only tag, then a NEW into it two and
       four cycles later; NEWs into one slot in consecutive windows)
   * - 11
     - The four-entry FIFO has no spare entry.
     - moderate
     - An assertion in the merge stops the simulation on overflow.
     - ``hazards`` (every channel not ready for 1, 2 and 8 cycles in both
       phases during walks); a three-entry FIFO fails it
   * - 12
     - The forming logic now drives the partition's output register at the
       east pins within one cycle.
     - moderate
     - Placement and routing judge it. A response register, one cycle more,
       is the fallback.
     - the partition's routed timing and sign-off (run ``013-outline``)
   * - 13
     - The latency count missed the lookup cycle.
     - minor
     - The pipeline table names the lookup cycle; NEW 6 or 7 cycles, an
       unlinking request 7 or 8.
     - ``latency`` (COMPLETE and ABORT in both phases of every bank's
       window; 8 cycles at most)
   * - 14
     - Wording of the request table, the access table and the trial's
       figures.
     - minor
     - Corrected in the plan.
     - \-
