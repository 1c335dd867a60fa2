Batticaloa-ICM implementation plan
==================================

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port
6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags, keeps a 64-bit
context and a timer for each, and runs on one 150 MHz clock in IHP SG13G2.
It is built as a top level, ``icm_top``, with four instances of one hardened
partition, ``icm_part``. This document is the implementation specification:
structure, pipeline, floorplan, clocking, power, test and the budgets derived
from them. What is seen at the ports is specified in the interface
specification.

Levels
------

=========  ==========  =============================  =====================================================
level      module      instances                      contents
=========  ==========  =============================  =====================================================
top        icm_top     1                              reset synchronizer, station, configuration, tick,
                                                      tag allocator with eight free-list SRAMs, BIST
                                                      sequencer, egress
partition  icm_part    u_part0 (south) to u_part3     request queues, two banks with their arbiters,
                       (north)                        SRAMs, timer wheels and BIST controllers,
                                                      response merge
=========  ==========  =============================  =====================================================

The partition has no parameter that differs between instances and does not
know its own number. The top gives each instance only the request valids of
its own tags and writes the partition number into the responses.

Data flow
---------

A request enters at the west edge of the top and is registered once, in the
station, whose registers sit at the west pins. Ahead of its register the
station decodes the target partition from tag bits [1:0] and packs each
84-bit request into 69 bits, so it holds 690 data bits shared by all
partitions and 40 valid bits, ten for each partition. The data bits run as
broadcast nets north and south through the west strip to the same pins of all
four partitions.

The packed request leaves out tag bits [1:0], which only choose the
partition. A NEW carries tag[2], which chooses the bank, but no tag[10:3],
generation or epoch, so its device handle [12:0] takes their bits [50:38].
The interface specification gives the packed layout (Ports of icm_part).

Only the opcodes that name a tag compare bits [42:40] and [39:38] with the
context's generation and the current epoch, so the device handle of a NEW is
never compared:

==========================================  ============================
opcode                                      generation and epoch checked
==========================================  ============================
READ, UPDATE, COMPLETE, ABORT, RELEASE      yes
NEW, CONFIG, STATUS, unknown opcodes        no
timeout and cascade steps                   no (no request)
==========================================  ============================

A queue entry keeps bits [68:65] and [63:0], 68 flip-flops, because the
queue itself implies tag[2] and the bank never reads bit 64.

In a partition each requester has one queue for each bank, of D/2 entries (D
is the number of request-queue entries per requester and partition, 2 in this
design). Each bank has its own arbiter over the ten queue heads for that bank,
so a request for one bank never waits behind a request for the other. The two
banks issue on alternate cycles, so the partition issues one operation per
cycle and its response merge receives at most one response per cycle.

A bank is a read-modify-write pipeline on its context SRAM (256x64) and its
link SRAM (256x32), with a window of two cycles. A COMPLETE or ABORT is
nominated and looked up on the wheel before its issue:

=======  ==================================================================
edge     step
=======  ==================================================================
-2..-1   lookup of a nominated COMPLETE or ABORT against all 64 slots
-1..0    lookup corrected by the slot writes of edge -1, issue checks
0        operation issued, SRAM address and controls registered
0..1     placement slot of a NEW, rule 5 check against the forming
         operation
1        SRAMs read
1..2     slot flops of the operation's slot read through the shared port
2        read data and the slot copy in the capture registers
2..3     new context, link writes, slot flops and response formed
3        slot flops written, response in the output register or FIFO,
         context write data, link write queue entries
4        context write lands
=======  ==================================================================

Context reads fall on odd edges and writes on even edges, so the context SRAM
serves one read and one write in every window. A bank does not copy the
issued request down the pipeline. It reads the request from its queue entry,
which the credit loop keeps unchanged until the forming cycle has ended (an
assertion in the queue checks this).

The banks form on alternate cycles, so the response merge takes the forming
bank's response by the window phase. At the end of the forming cycle it loads
the response into the partition's output register at the east pins, or into
a four-entry FIFO while the output register is held or the FIFO holds older
responses. No register stands between the forming logic and the output
register, so the forming logic, the phase select and the wires to the east
side share one cycle. The synthesis estimate meets the clock with 0.03 ns to
spare, and no placed timing of these paths exists yet. If they miss, a
response register can be put back at the cost of one cycle of latency, which
stays within the 11 cycles of the specification.

A response is stored three edges after its operation issues, so the banks
issue only while the FIFO is empty, and the four operations that can then
still be in flight always find an entry. An assertion in the merge fails on
a push into a full FIFO. With ``rsp_ready`` held high the FIFO never holds a
response and issue is not slowed. Under back-pressure a partition issues
nothing until its FIFO has drained, so a stall of one cycle costs about four
issue cycles. No bench run applies back-pressure to a partition yet. The top
passes each partition's responses through a registered valid/ready stage with
a two-entry skid buffer to its own east channel.

The class table (``cfg_class_ticks``) is registered at the partition's west
pins. The top writes its own table one edge after its station takes the CONFIG
packet, so the copy is current before any NEW taken after that packet reads
it. The BIST epoch changes only while the banks are drained for BIST, so a
request's epoch is compared with it in the first pipeline cycle.

Latency
~~~~~~~

Without contention a request sampled at edge 0 by the station is written into
its queue at edge 1 and issued at edge 2, or at edge 3 when the bank's issue
cycle is the other one. The partition's output register loads three edges
after issue and the egress register one edge later. A NEW is therefore valid
at the east pins 6 or 7 cycles after it was sampled. An unlinking operation
(COMPLETE, ABORT) is looked up in the cycle before its issue cycle. When its
request reaches the head of its queue in a lookup cycle it issues at edge 3
and its response takes 7 cycles. When it arrives in the bank's issue cycle it
waits one window and takes 8 cycles. The dispatch engine allows 11. The
latency run must send an unlinking request into each phase of its bank's
window, so that it measures the request that waits.

These figures hold outside a timer walk. A walk holds every NEW to its bank
until it ends (rule 6 below), and takes two windows a step, since each step
waits for the slot write of the one before (rule 4). The longest walk moves a
bank's 256 tags from one level-1 slot into level-0 slot 0 and then times them
all out at the same tick, 512 steps or about 2,050 cycles, during which NEWs
to that bank wait. Other requests issue in the windows between the steps.

Credit loop
~~~~~~~~~~~

=====  ======================================================================
edge   event
=====  ======================================================================
P      the bank pops a queue entry and the partition's credit register loads
P+1    the requester samples the credit and launches a request with it
P+2    the station samples the request
P+3    the request is written into the queue
P+4    earliest pop of that entry
=====  ======================================================================

The credit register sits at the partition's west pins and drives the top's
``req_credit`` pins through buffers only. The requester launches its request from the edge at which it samples the
credit, so an entry is reused after four cycles and D/2 entries per bank queue give each requester D/8
requests per cycle to one bank, D/4 to one partition.

Timer wheel
~~~~~~~~~~~

Each bank has 32 level-0 slots of one tick and 32 level-1 slots of 32 ticks,
which cover 1,023 ticks, or 102 s at the default tick of 100 ms (30 s SCSI
timeouts need 300). Each slot is a doubly linked list through the link SRAM.
Each slot keeps in flops a valid bit, its head, the head's successor and, for
level 1, the head's residual. Only the valid bit has a reset. The head,
successor and residual flops are index flops without reset, and every reader
qualifies them with the slot's valid bit.

A tag's link word holds its next tag with a valid bit, its previous tag, and
its slot and residual. The tail of a list has the next valid bit low. The
successor flop has no valid bit. A slot whose list holds one tag keeps the
head's index in its successor field, so a successor equal to the head means
that there is none. Every write of a slot's flops sets head, successor and
(level 1) residual together, and one that leaves no successor writes the head
into the successor field, so a slot that becomes valid never shows an older
successor.

The head's own link word is not kept up to date, and every tag in a list that
is not a head has a valid link word. A tag is the head of a slot if it equals
the slot's head, and its successor if it equals the slot's successor and not
its head. A nominated tag is compared against all 64 slots. A new tag is
inserted at the head.

In the table, H is the head, S the successor, N the tag after S, X the tag
removed elsewhere with P before it and M after it, and T the new tag. A
removal reads the link word named in the third column and writes the words
in the last one.

=================================  ==============================  ==============  ==============================
operation                          slot result                     link read       link writes
=================================  ==============================  ==============  ==============================
NEW into an empty slot             valid, head T, successor T      none            none
NEW into a one-tag slot {H}        head T, successor H             none            H: next none, previous T
NEW into a slot {H, S, ...}        head T, successor H             none            H: next S, previous T
head removal, one tag              invalid                         none            none
head removal, two tags {H, S}      head S, successor S, level 1    S               none
                                   residual from S's word
head removal, {H, S, N, ...}       head S, successor N, level 1    S               none
                                   residual from S's word
successor removal, S the tail      successor H                     S               none
successor removal, N after S       successor N                     S               N: previous H
removal elsewhere, X the tail      unchanged                       X               P: next none
removal elsewhere, M after X       unchanged                       X               P: next M, M: previous P
timeout step                       as head removal                 as head         none
cascade step                       level-1 slot as head removal,   as head         old target head: next its
                                   target as NEW of the head                       successor or none, previous
                                                                                   the moved tag
READ, UPDATE, RELEASE, CONFIG,     unchanged                       none            none
STATUS
=================================  ==============================  ==============  ==============================

The link SRAM serves one access per cycle, two per window. Every link write
goes through one in-order write queue of eight entries, and every link read
merges the pending writes, newest first, together with any write that landed
after the read. A write to a word that already has a write waiting in the
queue joins that entry, so that one SRAM write carries both. A NEW and a
COMPLETE together need at most four accesses in their two windows. Each bank
arbiter prefers operations that write no link word while the write queue is
filling and completions otherwise, so that the slots which a NEW leaves free
are used by the writes of a later completion. The queue counts as filling when
its pending writes and the writes of the operation one window ahead reach
five. A run of
completions in which each takes the head that the one before leaves, or the
tail of a list, goes at one a window. A head completed right after its
successor waits a window (rule 3), so other runs of completions can fall to
two updates in three windows, as removals elsewhere in a list do. A run of
completions of tags elsewhere in their lists, with no NEW between them and
longer than the write queue, falls to two updates in three windows, because a
single-port link SRAM cannot serve a read and two writes in one window.

A head that has waited 24 windows is urgent, and while any head is urgent the
bank issues only urgent heads, so that the write-queue preference cannot
starve a requester. A NEW held by a walk or a pending tick is not urgent,
because it cannot issue until the walk ends, and the other heads go on
issuing in the windows between the walk's steps.

An operation that changes a slot reads that slot's flops in its second cycle
(edges 1..2), after the slot writes of the operation one window earlier have
landed at edge 1, and forms from that copy. A NEW therefore sees every
earlier change of its slot, also a head removal issued one window before it.
A cascade step reads its level-0 target in its first cycle, with the slot
write of edge 1 taken in.

The forming cycle checks epoch, generation, parity and state in that order.
A COMPLETE or ABORT that fails any check, and an ABORT of a timed-out tag,
writes no slot flop and no link word and pushes nothing into the write queue.
It only reports, and the queue room that it reserved at issue is free again
once it has formed. A timeout step removes the walked head in every case, so
that the walk ends, and reports DROPPED when the context is not ACTIVE or a
word has bad parity.

Hazards
~~~~~~~

A bank decides each issue against two operations: the one issued one window
earlier (the previous operation), which forms during the first cycle of the
issuing one and writes its slots one edge after that issue, and the one issued
two windows earlier, whose slot writes land at the edge that ends the lookup
cycle of a COMPLETE or ABORT.

=====  ==========================================  ==============================================
rule   operation and effect                        condition
=====  ==========================================  ==============================================
1      READ, UPDATE, RELEASE, COMPLETE, ABORT or   the previous operation read the context of the
       timeout step waits a window                 same tag, whose write lands one edge after the
                                                   next read (a NEW that got an index reads its
                                                   context)
2      COMPLETE or ABORT has its lookup corrected  the operation two windows earlier wrote slots;
                                                   its writes replace the flops that the lookup
                                                   read
3      COMPLETE or ABORT waits a window            after rule 2, its tag is the head or the
                                                   successor of a slot that the previous
                                                   operation changes, unless the previous
                                                   operation reads the tag's link word
4      timeout or cascade step waits a window      its slot is one that the previous operation
                                                   changes
5      COMPLETE or ABORT of a tag that was         the previous operation, in its forming cycle,
       neither a head nor a successor at issue     makes the tag the successor of a slot, and
       is applied as that slot's successor         that successor differs from the slot's new
                                                   head; the first cycle checks this
6      NEW waits                                   a walk is in progress or a tick is in the
                                                   pipeline
7      COMPLETE, ABORT, NEW or cascade step waits  the link write queue, with the previous
                                                   operation's writes counted, lacks room for its
                                                   own (none for a head, one for a successor, a
                                                   NEW or a cascade step, two elsewhere)
8      request waits                               a timeout or cascade step can issue in the
                                                   same window
=====  ==========================================  ==============================================

The slots that an operation changes are the placement slot of a NEW that got
an index, the slot of a COMPLETE or ABORT of a head or a successor (rule 5
included), the slot of a timeout step, and both the level-1 slot and the
level-0 target of a cascade step. A removal elsewhere in a list changes link
words only, and every link read merges those from the write queue.

Rule 3 is needed because a head removal reads the link word that the
successor flop names, and a successor removal rewrites the slot that its
lookup found, while the previous operation may still change either. Whether a
removal takes a head, a successor or a tag elsewhere is therefore fixed at
issue, except by rule 5 and by forwarding. Rule 5 never matches a slot left
with one tag, whose successor field holds its head.

A successor whose link word the previous operation reads does not wait. That
operation removes the slot's head (a COMPLETE, an ABORT, a timeout or a
cascade step), or is itself such a successor, so the tag is about to become
the head. Its own link read is sent in its first cycle to the tag that this
word names as next, from the read data register through the merge. At forming
the tag is removed as the head if the slot's flops show it there, and
otherwise, when the operation ahead was dropped, as the successor with the
next tag carried from that operation. A run of completions of the newest
tags, each the head that the previous completion leaves, therefore goes at
one a window.

Rule 8 fixes the order of a walk step and a request that meet on one slot.
When both could issue in a window, the step goes first, and the request
follows in a later window with its lookup corrected. For a slot {H, S, N}
whose walk has reached H, a timeout step of H and a COMPLETE of H could both
issue at edge 0, and the step takes H. The COMPLETE waits another window
(rule 1), then finds H's context in TIMEOUT and is dropped with code STATE.
Bank arrival order is the order of issue, so this is the outcome that the
interface specification gives for a timeout followed by a COMPLETE. A
COMPLETE of S nominated for edge 2 issues there, because the step reads S's
word, while the next step waits (rule 4). S is then COMPLETED, and the walk
goes on with N.

For example, slot 5 holds tags 12 (head), 40 and 77, and 77 is the tail. A
COMPLETE of 12 issues at edge 0. It reads the link word of 40, and at edge 3
it writes slot 5 with head 40 and successor 77. A COMPLETE of 40 nominated
for edge 2 finds 40 as the successor of slot 5, whose word the previous
operation reads, so it issues at edge 2. In its first cycle its read goes to
the word of 77, which that word names as next, and whose own next valid bit
is low. At forming it finds 40 as the head of slot 5 and writes slot 5 with
head 77 and successor 77 at edge 5, a slot of one tag.

If a COMPLETE of 77 issues at edge 2 instead, 77 is neither a head nor a
successor at issue, and it reads its own word. During its first cycle the
COMPLETE of 12 forms 77 as the successor of slot 5, next to head 40, so 77 is
removed as that successor (rule 5). Its own word has no next tag, so slot 5
is written at edge 5 with head 40 and successor 40, and no link word is
written. Had the list held a fourth tag 90 after 77, slot 5 would take 90 as
its successor and the previous link of 90 would be written as 40.

Memories
--------

=================================  =====  =========  ============================  ===========
SRAM                               count  level      use                           area (um2)
=================================  =====  =========  ============================  ===========
RM_IHPSG13_1P_256x64_c2_bm_bist    8      partition  contexts                      93,181
RM_IHPSG13_1P_256x32_c2_bm_bist    8      partition  wheel links and expiry slot   49,489
RM_IHPSG13_1P_256x16_c2_bm_bist    8      top        free list                     28,127
=================================  =====  =========  ============================  ===========

The 24 macros take 1.37 mm2 (784.5 x 118.8, 416.6 x 118.8 and 236.8 x
118.8 um). Each sits behind a wrapper (``icm_sram_256x64``,
``icm_sram_256x32``, ``icm_sram_256x16``) that ties A_DLY to 1 and brings out
the BIST port. Every DOUT bit drives exactly one capture register in the
wrapper, which both the functional logic and the BIST comparator read,
because the slow-corner read access of 5.2 to 5.5 ns leaves no room for logic
before a register.

Clocks, reset and modes
-----------------------

======  ========  ===========================================================
mode    period    set by
======  ========  ===========================================================
func    6.667 ns  ``scan_en`` = 0, ``test_mode`` = 0
bist    6.667 ns  ``scan_en`` = 0, ``test_mode`` = 0, BIST controllers running
shift   40 ns     ``scan_en`` = 1, ``test_mode`` = 1
======  ========  ===========================================================

There is one clock and no asynchronous domain. Timer ticks are enables.
``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the top, which ``test_mode`` bypasses. In each partition
``rst_n`` reaches its 1,153 reset registers through a buffer tree that the
placement step builds by location, a trunk buffer at the middle of the
registers and below it groups halved down to eight registers a buffer, since
setup repair buffers a net of that fanout as a chain from the pin. Every SRAM is clocked
early, from a branch ahead of the register tree, by 0.4 to 0.8 ns at the slow
corner. The SRAM inputs have a negative setup time and a hold requirement of
up to 1.05 ns at the slow corner, so the early clock serves both. The lead
counts from the mean clock arrival of the registers of the SRAM's own bank.
Each branch has its own buffer, fed from a tree net near the SRAM, or else
from a repeated wire from the clock pin. After routing the lead is measured
on extracted parasitics and set with delay cells ahead of the branch buffer.

The top's tree is built for its own registers alone. Each partition's clock
pin is then fed by a branch of its own, a buffer beside the pin behind one
buffer at the clock port, and the partitions' registers are set 0.4 ns ahead
of the top's at the tree's estimates, by delay cells ahead of the register
tree or of a branch buffer. The mean arrival inside a partition comes from
its view. The top's long tree wires route faster than the tree's estimates,
so after routing each partition takes a delay cell ahead of its pin until its
registers run at most 0.125 ns ahead of the top's. Until then the paths that
leave a partition stay out of hold repair, which would otherwise pad them
against clocks that the balance moves.

Port budgets
------------

Each budget counts from the mean clock arrival at the partition's registers.
An input's maximum and minimum are the latest and earliest arrival that the
partition allows at its pin; an output's maximum is the time that the top's
paths beyond the pin may take before the next edge, and its minimum the least
time they take. One set holds in all four positions, so each maximum is set by
the farthest partition and each minimum by the nearest. A maximum splits the
cycle left after the setup uncertainty, 6.467 ns, between the two levels,
and each side keeps a margin.

What each side spends on the routed top and partition of run
``024-stack-stride`` (``make budget-spend``, ``checks/budget_spend.py``): the
top's worst figure over the four positions and the modes in which the pins
carry data (the test pins in shift mode), and the partition's time from its
pins to its first registers or from its last registers to its pins, at the
slow corner; the top's earliest figure, and the earliest arrival that the
partition holds, at the fast corner.

=================  ========================  =========  ======  ============  ============
bus                top, latest (position)    partition  sum     top, early    partition
                                                                              holds down to
=================  ========================  =========  ======  ============  ============
``req_data``       4.697 (``u_part0``)       2.512      7.210   -0.176        -0.037
``req_valid``      2.493 (``u_part3``)       2.217      4.710   -0.163        -0.139
``rst_n``          3.581 (``u_part3``)       2.719      6.300   0.255         -0.056
``cfg_status``     3.327 (``u_part3``)       2.638      5.965   -0.169        -0.236
``cfg_class_...``  3.444 (``u_part0``)       1.477      4.921   -0.168        -0.046
``mbist_hold``     2.658 (``u_part3``)       3.012      5.670   0.015         -0.200
``mbist_inject``   2.776 (``u_part3``)       2.435      5.211   -0.180        -0.174
``req_credit``     4.343 (``u_part2``)       1.128      5.471   0.405         -0.155
``mbist_drained``  4.402 (``u_part0``)       1.577      5.979   0.568         -0.343
``mbist_fail``     2.584 (``u_part3``)       1.874      4.458   0.478         -0.197
``rsp_ready``      2.715 (``u_part3``)       2.725      5.440   0.226         -0.355
``alloc_valid``    1.963 (``u_part3``)       2.873      4.836   0.073         -0.325
``rsp_data``       1.806 (``u_part1``)       2.930      4.736   0.129         -0.358
``alloc_take``     4.622 (``u_part2``)       1.255      5.877   0.348         -0.143
``rel_valid``      4.551 (``u_part2``)       2.323      6.874   0.227         -0.150
``scan_in``        3.966 (``u_part3``)       1.731      5.696   -0.085        -0.041
``scan_out``       5.013 (``u_part3``)       1.882      6.894   0.143         -0.119
=================  ========================  =========  ======  ============  ============

Buses with less at stake are left out; ``make budget-spend`` prints every
bus. Where a sum exceeds 6.467 ns the worst pins of the
two sides are different pins, since flat timing passes, so no single budget
of the group holds both. Three of those stages on the top's side are slow
for no reason of distance: the station drives the request pins through four
size-1 buffers in a row with edges of 0.9 to 1.3 ns, the BIST sequencer drives
81 fF from a size-1 NAND3 after ``mbist_drained``, and a size-1 buffer drives
235 fF toward ``scan_out`` (run ``025-slew-limit``). The top's flow times the
partitions by their real views, where these pins lead to short paths, so its
repairs see slack and leave them. ``rel_valid`` crosses 3.4 ns of an allocator
slice's logic at the top, and the request header bits cross the packet decode
in the partition. On the minimum side the top's request, configuration and
scan paths arrive before the partition's registers' clock at the fast corner,
while the partition holds them only down to -0.04 ns.

The derived set below keeps each side at least 0.2 ns inside the cycle where
the figures allow it, and asks for the rest where a side is slow without
cause:

===================================  =====  =====  ==================================================
ports                                max    min    what each side must do, against run 024
===================================  =====  =====  ==================================================
``req_valid``, ``req_data``          3.5    0.0    top: repeated request wires (3.2 at most); early
                                                   arrivals up by 0.18
``rst_n``, ``cfg_*``                 3.5    0.0    top: ``rst_n`` 0.3 earlier
``mbist_hold``, ``mbist_run``,       3.0    0.0    none (margins 0.22 and 0.46)
``mbist_inject``
``req_credit``                       4.8    0.0    none (0.46 and 0.54)
``mbist_drained``, ``mbist_done``    4.6    0.0    none (0.20 and 0.29)
``mbist_fail``                       3.5    0.0    none
``rsp_ready``                        3.3    0.0    none (0.59 and 0.44)
``alloc_valid``, ``alloc_index``     3.0    0.0    none
``rsp_valid``, ``rsp_data``          3.0    0.0    none (0.93 and 0.54)
``alloc_take``                       5.0    0.0    none (0.38 and 0.21)
``rel_valid``, ``rel_index``         4.2    0.0    top: ``rel_valid`` 0.35 faster; partition: 0.06
``scan_en``, ``scan_in`` (shift)     4.3    0.0    none (0.33 and 0.44)
``scan_out`` (shift)                 4.5    0.0    top: a repeated wire (0.51 faster)
===================================  =====  =====  ==================================================

The test pins carry data only while ``scan_en`` is 1: ``scan_in`` reaches
only the scan-data pins of the chains' first flip-flops, and ``scan_out`` is
read at the top only by the next chain segment or a ``scan_out`` pin. Their
budgets are judged in shift mode alone, and the functional and BIST modes
take them as written exceptions; they keep the same figures in every mode
because the flow times the shift paths at the functional period.

The derived set is not in the partition's constraints yet. The released
partition is laid out and signed off on the first budgets (3.5 and 0.1 ns for
inputs, 3.0 ns for the west outputs and 3.5 ns for the east outputs, 5.2 ns
for ``alloc_take``), which the routed top misses at eight figures
(``make own-port-budgets``, Integration notes, Port budgets). Laying both
levels out on the derived set, with the top's flow timed by it, did not close
(runs ``025-slew-limit`` and ``026-budgets``): the top's repairs then pad the
reset trunk that also resets the top's own registers, to meet the minimum at
each partition's ``rst_n``. A next layout needs the partitions' reset on a
branch of its own from the synchronizer.

Test
----

Every SRAM has its own March C- controller on its BIST port, four in each
partition (inside the banks) and eight in the top (one per allocator slice).
A BIST run by packet or by ``mbist_start`` passes one barrier (stop taking
requests and offering tags, drain pipelines, link write queues and free-list
pushes), then the start is decided, the 24 controllers run together for 2,560
operation cycles, the banks sweep their 256 contexts and link words, and the
allocator returns to its counters. During the sweep each bank also clears
every slot valid bit, the walk state, the tick count and the ticks still
pending, its link write queue and its release queue, so the wheel starts
empty after every run. Ticks that arrive during the run and the sweep are
lost. A_MEN and A_BIST_MEN are both 0 in the cycle before and the cycle after
every change of A_BIST_EN, which an assertion in each wrapper checks. While
``scan_en`` is 1, a gate ahead of every macro holds both enables at 0, because
the enable registers and the controllers' state are scan flip-flops that take
chain bits in every shift cycle. The gate-level scan checks of the partition
and the top watch the enables of every macro through each shift cycle.

Scan is full. Flip-flops are swapped for scan flip-flops after the floorplan
and stitched by location after global placement, with at most 800 flip-flops
in a chain. A partition has ten chains, inside it and the same in all four
instances, and the top has six, three in each strip with their pins beneath it. Clock gates are sg13g2_slgcp_1 with the test
enable on ``scan_en``.

Floorplan
---------

The first synthesis of the RTL gave 34,807 cells and 7,939 flip-flops for the
partition and 8,906 cells and 2,841 flip-flops for the top (run ``place-2``,
commit ``2aa35ad``). The partition was 29% above its planned 27,000 cells.
The request copies along the bank pipeline, three of the response FIFO's eight
entries and two of the wheel's read ports were then removed (RTL of
``d94631c``), which gives 30,485 cells and 7,374 flip-flops for the partition
and 8,958 cells for the top.

Packed requests, no response register in the partition with one FIFO entry
fewer, and no successor valid bits then remove 580 flip-flops. They were
first tried on copies of the RTL of ``3c8e569`` (run ``area-partition``),
whose bench runs had no back-pressure and none of the hazard cases of the
timer wheel above. The synthesis of the partition at commit ``ca98c95``, by
the flow's synthesis script with 4 threads, gives 29,861 cells and 6,795
flip-flops, and 665,705 um2 of cells with scan flip-flops counted, 34,895 um2
(5.0%) less than the same synthesis of the RTL of ``3c8e569``. D = 2 is the
smallest queue that keeps a queue for each requester and bank (second
review, case 4). D = 4 would add 1,360 flip-flops a partition (0.14 mm2 at
62%), so D stays at 2.

The partition's outline follows from these cells and its SRAMs (0.285 mm2)
at 62%, 1.533 mm2, which was 3,496.32 um wide at a height of 438.48 um. The
arbiter's fix for the longest walk (third review, case 9) changes the
synthesis a little (29,753 cells in the builds of runs ``023-eco`` and
``024-stack-stride``, against 29,861), and the outline at 62% was then
3,498.24 um wide, 1.534 mm2. The merged link writes and the forwarded
successor removals add about 1,500 cells (31,471 in the build of run
``029-release``), and the outline at 62% is now 3,562.56 um wide, 1.562 mm2.

The outline has a floor that no floorplan can go under at 62%. Counting
every cell with its scan flip-flop and every SRAM at 62%, with no strip,
corridor or channel beyond them, the synthesized netlists need

===========================  =====================  =====================
part                         RTL of ``d94631c``     RTL of ``ca98c95``
===========================  =====================  =====================
partition cells              701,520 um2            665,065 um2
partition SRAMs              285,338 um2            285,338 um2
top cells                    238,425 um2            231,194 um2
top SRAMs                    225,017 um2            225,017 um2
all at 62%                   7.11 mm2               6.87 mm2
===========================  =====================  =====================

(figures from the floorplan step of each build). With the RTL of
``d94631c`` the floor alone is above 7 mm2, and with the smaller partition
it leaves 0.13 mm2 for everything that is not cells at 62%. With the RTL of
``3941ce9`` the partition's cells take 683,116 um2 and the top's 231,184
um2, and the floor is 6.98 mm2. The request
corridor alone takes more than that, because it is sized by its wires and
not by its cells, and the channels take 0.08 mm2.

The west strip carries the request corridor: every net that reaches a
partition's west side, except the credit nets, whose top pins stand level
with the partition pins that drive them, so that they cross the strip
straight. With packed requests 885 nets remain. They run on Metal2 and
Metal4, and the strip is sized for 72% of those tracks, 295.20 um. The
global router keeps back 10% of Metal2 and Metal4 there, since the corridor
holds few pins. With the station's own wiring and the second wire of each
net that repair splits, the strip is then full on those layers, so its rails
reach TopMetal1 at one pair of stripes only (Power grid). The east strip
is a free-list SRAM wide with its keep-outs and a 42 um column for the
egress registers, which also holds a VDD and a VSS TopMetal1 stripe at any
alignment of the partitions' grid; it would widen where the allocator's and
egress cells needed more than 70% of the room beside the SRAMs. The channels
between the partitions carry only the nets between the strips and are 7.56
um. The die is 4,156.80 x 1,776.60 um, 7.38 mm2, and misses the outline by
0.38 mm2.

The wheel's lookup of a nominated tag takes about 0.055 mm2 a partition and
stays. Its successor comparisons (0.022 mm2) could move to the forming cycle
only through a second 64-way slot read, named by the slot in the tag's own
link word, and that read costs more than the comparisons (run
``area-partition``). The context holds no slot, and the head's link word is
not kept, so no cheaper source of a tag's slot exists before issue.

A lower and wider partition was tried with the RTL of ``3c8e569``: at a height
of 330 um (4,834 um wide) placement missed setup by 0.67 ns from the west pins
to bank 1, and global routing left 7,810 tracks over capacity at the waist
between the SRAM rows, so the height stays at 438.48 um. Removing the rows
from the corridor took its rails' via stacks off Metal2 and Metal4, but the
station's hold cells then had too little room and the top missed setup by
1.5 ns. These trials are in run ``013-outline``.

===========================  ==============================  ==============================
item                         partition                       top
===========================  ==============================  ==============================
outline                      3,562.56 x 438.48 um, 1.56 mm2  4,156.80 x 1,776.60 um, 7.38 mm2
SRAMs                        4, 0.285 mm2                    8 own, 0.225 mm2, and four partitions
starting utilization         62%                             set by the strips
west and east strips         \-                              295.20 um and 299.04 um
channels between partitions  \-                              7.56 um (30 um at most)
===========================  ==============================  ==============================

In a partition, bank 0's two SRAMs sit along the north edge with their pins
facing south (R0) and bank 1's along the south edge facing north (MX), so each
bank's logic lies in the band between its SRAMs' pin edges. Bank 0's row is
centred 0.2 of the width west of the middle and bank 1's 0.3 east of it, so
that the waist between the rows, where the horizontal wires between the west
and east parts pass at full height, is about 530 um wide. The queues and
arbiters are in the west part, near the request pins, and the response merge
and allocator ports in the east part. In the top the four partitions are
stacked in one orientation between the west strip, which holds the station
at the west pins, and the east strip, which holds two free-list SRAMs beside
each partition with their pins facing a shared allocator band, and the
egress at the east pins.

Nets from the west strip to the east strip, such as the reset of the
allocator and egress, cross 3.5 mm through a channel between two partitions.
Placement's repair in the top puts a repeater on every wire longer than 1,500
um, so that no such net crosses with one driver at each end; with a buffer at
each end only, the reset's crossing took 2.4 ns and the top missed setup by
2.9 ns on the partition views of run ``024-stack-stride``.

Closure after routing
---------------------

Each level's flow builds, repairs and routes it on the layout tool's own RC
settings, whose vias carry a tenth of the kit's resistance, so its last repair
reads long wires fast. A routed-stage ECO then takes each level's final
database, restores the kit's via resistance, and repairs what the level misses
on that extraction, which is the one that sign-off reads: setup and hold with
their own margins, slew below a limit tighter than the kit's, since sign-off's
slow corner reads every wire with 12% more capacitance and reads the far end
of a long crossing net with up to 1.6 times the slew, and the SRAM clock
leads, measured again. In the partition its allocator outputs are held to the
5.2 ns budget that the routed top leaves them (``icm_part_allocator.sdc``),
and every output drives a load near the top's. The top's ECO reads the
partition's timing views written from the partition's ECO, widens long
crossing nets whose far end is slow, and repairs port hold against the mean
clock arrival of all registers. The ECO's results are the delivered layouts;
the top is still laid out from the views of the partition's own flow, whose
pins the ECO does not move (run ``023-eco``).

Power grid
----------

The partition has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4
supply pins, and TopMetal1 stripes, with its supply pins on TopMetal1. The
top's grid is on TopMetal1 and TopMetal2, joined to the partitions' TopMetal1
pins from TopMetal2. The static IR-drop limit of 3% per rail is shared as 1.5%
in the partition and 1.5% in the top.

A via stack from a rail up to TopMetal1 closes about six Metal2 and six
Metal4 tracks at its stripe over the height of the die. In the top's west
strip, whose wires run its full height and whose cells draw little current,
the rails keep their stacks at one VDD and VSS pair of stripes, 156.5 and
175.4 um from the west edge, in the middle of the strip and away from the
vertical wiring beside the west pins, and the other 14 stripes of the strip
join only TopMetal2. The stripe at the east edge, the third in the egress
column, joins only the rails that reach no other stack. The stacks are taken
off just before global routing, since only routing needs the room (runs
``016-routing`` and ``019-rail-stacks``).

A stack also closes about two Metal3 and two Metal5 tracks at each rail that it
joins, and the partition's stripes stand 18.9 um apart, VDD and VSS taking
turns, so every horizontal wire of the partition crosses a column of stacks
that often. In the partition each rail keeps its stacks at one stripe of its
net in four, neighbouring rails of the net taking turns, so that a column of
stacks closes a quarter of the tracks and each rail is still fed every 151.2
um. Stripes cut short between two SRAMs keep all their stacks, and so does any
rail that would otherwise keep no stack on a whole stripe. At one stripe in two
(run ``019-rail-stacks``) the arbiter fix's placement left one track over at
two stack columns in the partition's last global route (runs ``023-eco`` and
``024-stack-stride``).
