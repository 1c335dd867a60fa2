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
station, whose registers sit at the west pins. The station decodes the
target partition from tag bits [1:0] ahead of its register, so it holds 840
data bits shared by all partitions and 40 valid bits, ten for each partition.
The data bits run as broadcast nets north and south through the west strip
to the same pins of all four partitions.

In a partition each requester has one queue for each bank, of D/2 entries (D
is the number of request-queue entries per requester and partition, 2 in this
design). Each bank has its own arbiter over the ten queue heads for that bank,
so a request for one bank never waits behind a request for the other. The two
banks issue on alternate cycles, so the partition issues one operation per
cycle and its response merge receives at most one response per cycle.

A bank is a read-modify-write pipeline on its context SRAM (256x64) and its
link SRAM (256x32), with a window of two cycles:

======  ==================================================================
edge    step
======  ==================================================================
0       operation issued, SRAM address and controls registered
1       SRAMs read
2       read data in the capture registers
2..3    new context, link writes, slot flops and response formed
3       response register, context write data, link write queue entries
4       context write lands
======  ==================================================================

Context reads fall on odd edges and writes on even edges, so the context SRAM
serves one read and one write in every window. A bank does not copy the
issued request down the pipeline. It reads the request from its queue entry,
which the credit loop keeps unchanged until the forming cycle has ended (an
assertion in the queue checks this).

The two banks share one response register in the merge, which feeds a
five-entry FIFO that drives the partition's east side. A response is pushed
four edges after its operation issues, so the banks issue only while the FIFO
is empty, and the five operations that can then still be in flight always
find an entry. With ``rsp_ready`` held high the FIFO never holds a response
and issue is not slowed. Under back-pressure a partition issues nothing until
its FIFO has drained, which no bench run measures. The top passes each
partition's responses through a registered valid/ready stage with a
two-entry skid buffer to its own east channel.

The class table (``cfg_class_ticks``) is registered at the partition's west
pins. The top writes its own table one edge after its station takes the CONFIG
packet, so the copy is current before any NEW taken after that packet reads
it. The BIST epoch changes only while the banks are drained for BIST, so a
request's epoch is compared with it in the first pipeline cycle.

Latency
~~~~~~~

Without contention a request sampled at edge 0 by the station is written into
its queue at edge 1 and issued at edge 2, or at edge 3 when the bank's issue
cycle is the other one. Its response register loads three edges after issue,
the merge FIFO register one edge later, and the egress register one edge
after that. A NEW is therefore valid at the east pins 7 or 8 cycles after it
was sampled. The arbiter chooses an unlinking operation (COMPLETE, ABORT) one
cycle ahead of its issue, so such a request that reaches the head of its queue
in the bank's issue cycle waits one window, and its response takes 9 or 10
cycles. The dispatch engine allows 11.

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
Each slot keeps in flops its head, the head's successor and, for level 1, the
head's residual. The head's own link word is not kept up to date. A tag is a
head only if it equals a slot-head flop, which all 64 are compared against,
and every tag in a list that is not a head has a valid link word. A new tag
is inserted at the head.

==========================================  ===========================
operation                                   link SRAM accesses
==========================================  ===========================
NEW into an empty slot                      none
NEW into a non-empty slot                   1 write (old head's word)
COMPLETE or ABORT of a head                 1 read (successor's word)
COMPLETE or ABORT of the head's successor   1 read, 1 write
COMPLETE or ABORT elsewhere                 1 read, 2 writes
timeout step                                1 read
cascade step                                1 read, 1 write
READ, UPDATE, RELEASE, CONFIG, STATUS       none
==========================================  ===========================

The link SRAM serves one access per cycle, two per window. Every link write
goes through one in-order write queue, and every link read merges the pending
writes, newest first, together with any write that landed after the read. A
NEW and a COMPLETE together need at most four accesses in their two windows.
Each bank arbiter prefers operations that write no link word while the write
queue is filling and completions while it is empty, so that the slots which a
NEW leaves free are used by the writes of a later completion. A run of
completions with no NEW between them, longer than the write queue, falls to
two updates in three windows, because a single-port link SRAM cannot serve a
read and two writes in one window.

Hazards
~~~~~~~

An operation is not issued in the window after an operation on the same tag,
since that operation's context write lands one edge after its own read. An
operation is also not issued in the window after one that changes slot flops
(NEW, an unlinking COMPLETE or ABORT, a timeout or a cascade step) when its
own tag equals a slot-head or head-successor flop, because its link read
address depends on flops that are updated only in the forming cycle ahead of
it. Whether the operation removes a head, a successor or a tag elsewhere is
decided in the forming cycle against the current flops.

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
synchronizer in the top, which ``test_mode`` bypasses. Every SRAM is clocked
early, from a branch ahead of the register tree, by 0.4 to 0.8 ns at the slow
corner. The SRAM inputs have a negative setup time and a hold requirement of
up to 1.05 ns at the slow corner, so the early clock serves both. The lead
counts from the mean clock arrival of the registers of the SRAM's own bank.
Each branch has its own buffer, fed from a tree net near the SRAM, or else
from a repeated wire from the clock pin. After routing the lead is measured
on extracted parasitics and set with delay cells ahead of the branch buffer.

Test
----

Every SRAM has its own March C- controller on its BIST port, four in each
partition (inside the banks) and eight in the top (one per allocator slice).
A BIST run by packet or by ``mbist_start`` passes one barrier (stop taking
requests and offering tags, drain pipelines, link write queues and free-list
pushes), then the start is decided, the 24 controllers run together for 2,560
operation cycles, the banks sweep their 256 contexts and link words, and the
allocator returns to its counters. A_MEN and A_BIST_MEN are both 0 in the
cycle before and the cycle after every change of A_BIST_EN, which an
assertion in each wrapper checks.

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
and 8,958 cells for the top. The planned sizes are corrected to these figures.
D = 2 is the smallest queue that keeps a queue for each requester and bank
(second review, case 4). D = 4 would add 1,680 flip-flops a partition
(0.17 mm2 at 62%), so D stays at 2.

The partition's outline follows from its cells at 62% with scan flip-flops
counted (0.70 mm2) and its SRAMs (0.285 mm2) at a height of 438.48 um. The
west strip carries 1,115 request-corridor nets on Metal2 and Metal4 at 70% of
the tracks, and the routed strip uses 69 to 73% of them (run 007), so it cannot
narrow. The east strip is one free-list SRAM wide with its keep-outs and the
egress registers. The die is therefore 7.74 mm2, above the 7 mm2 outline. The
miss is open: the lookup comparators of the wheel (0.046 mm2 a partition) are
the largest part that remains, and halving them needs a new hazard rule.

===========================  ==============================  ==============================
item                         partition                       top
===========================  ==============================  ==============================
outline                      3,630.24 x 438.48 um, 1.59 mm2  4,299.84 x 1,799.28 um, 7.74 mm2
SRAMs                        4, 0.285 mm2                    8 own, 0.225 mm2, and four partitions
starting utilization         62%                             set by the strips
west and east strips         \-                              382.56 um and 287.04 um
channels between partitions  \-                              15.12 um (30 um at most)
===========================  ==============================  ==============================

In a partition, bank 0's two SRAMs sit along the north edge with their pins
facing south (R0) and bank 1's along the south edge facing north (MX), so each
bank's logic lies in the band between its SRAMs' pin edges. The queues and
arbiters are in the west part, near the request pins, and the response merge
and allocator ports in the east part. In the top the four partitions are
stacked in one orientation between a west strip, which holds the station at
the west pins and is sized by the request wires, and an east strip, which
holds two free-list SRAMs beside each partition with their pins facing a
shared allocator band, and the egress at the east pins.

Power grid
----------

The partition has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4
supply pins, and TopMetal1 stripes, with its supply pins on TopMetal1. The
top's grid is on TopMetal1 and TopMetal2, joined to the partitions' TopMetal1
pins from TopMetal2. The static IR-drop limit of 3% per rail is shared as 1.5%
in the partition and 1.5% in the top.
