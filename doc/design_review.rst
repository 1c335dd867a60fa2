Design review
=============

The plan was reviewed against the requirements before design work began, and
a second review of the plan followed. Each finding is kept below with its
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
