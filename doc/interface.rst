Batticaloa-ICM interface specification
======================================

Batticaloa-ICM keeps the context and the timer of each of 2,048 I/O tags of an
8-port SAS/SATA host bus adapter. It hands out free tags to new commands,
applies progress updates, completions, aborts and timeouts in the order in
which they reach a tag's bank, and reports every outcome to the dispatch and
completion engine. This document states what is seen at the ports of
``icm_top`` and at the ports of the hardened partition ``icm_part``, in enough
detail to verify the block from its ports.

The block runs on one clock, ``clk``, at 150 MHz. Every port is sampled or
driven at the rising edge of ``clk``.

Tags
----

A tag has 11 bits. Bits [1:0] select the partition, bit [2] the bank within
the partition, and bits [10:3] the index within the bank. Consecutive tags
therefore fall into all eight banks. The global bank number ``g`` is
tag[2:0], so bank ``b`` of partition ``p`` is global bank ``4b + p``.

Every tag has a 3-bit generation, stored in its context and advanced by one
(modulo 8) at each allocation. The block also keeps a 2-bit BIST epoch, which
is 0 after reset and is advanced by one (modulo 4) at each BIST run that
starts. An allocation returns both. Every request that names a tag carries
both, and a request whose generation or epoch differs from the current one is
dropped and reported. A late event for a finished command therefore never
acts on the tag's next owner, also across a BIST run, which clears all
contexts.

The protection has bounds. A late event is recognized only while its tag
has been allocated fewer than eight times since, and fewer than four BIST
runs have started since. Requesters must not hold events longer.

A tag is in one of four states:

========  =====  ============================================================
state     code   meaning
========  =====  ============================================================
FREE      0      not allocated
ACTIVE    1      allocated, on the timer wheel
ABORTED   2      aborted, off the wheel, waiting for RELEASE
TIMEOUT   3      timed out, off the wheel, waiting for RELEASE or ABORT
========  =====  ============================================================

Ports of icm_top
----------------

=============  =====  ====  =====  ===================================================
port           width  dir   edge   description
=============  =====  ====  =====  ===================================================
clk            1      in    south  clock, 150 MHz
rst_n          1      in    south  reset, active low, asserted asynchronously
scan_en        1      in    south  scan shift enable
test_mode      1      in    south  test mode (scan and reset bypass)
scan_in        46     in    south  scan chain inputs
scan_out       46     out   south  scan chain outputs
mbist_start    1      in    south  starts BIST of all 24 SRAMs on a rising level
mbist_done     1      out   south  BIST finished, high from the end of a run until the
                                   next start request, also one that is refused
mbist_fail     24     out   south  fail bit per SRAM, valid while mbist_done is high
req_valid      10     in    west   request valid, one per requester
req_data       840    in    west   request of requester r at [84r+83:84r]
req_credit     80     out   west   credit of requester r for partition p, bank b at bit 8r+2p+b
rsp_valid      4      out   east   response valid, channel c
rsp_data       384    out   east   response of channel c at [96c+95:96c]
rsp_ready      4      in    east   response ready, channel c
=============  =====  ====  =====  ===================================================

Requesters 0 to 7 are the port transport layers, requester 8 is the host
command engine and requester 9 is task management. Response channel ``c``
carries the responses of partition ``c``, so of the tags whose bits [1:0] equal
``c``.

Scan chains 0 to 39 belong to the partitions (partition ``p`` holds chains
10p to 10p+9) and chains 40 to 45 to the top. The chain map is given in the
integration notes.

Requests
--------

A requester may present a request on ``req_valid``/``req_data`` in any cycle
in which it holds a credit for the target queue. There is no ready signal.
The target queue is given by the partition in tag[1:0] and the bank in
tag[2]. Each requester has D/2 credits for each of the eight bank queues (D
is the sizing parameter, 2 in this design, so one credit each), and spends
one for every request it sends to that queue. The credit counters of the
requesters are cleared while ``rst_n`` is asserted.

A request has 84 bits:

=========  =======================  ==============================================
bits       field                    used by
=========  =======================  ==============================================
[83:80]    opcode                   all
[79:69]    tag                      all (NEW: bits [2:0] choose the bank only)
[68:66]    generation               READ, UPDATE, COMPLETE, ABORT, RELEASE
[65:64]    epoch                    READ, UPDATE, COMPLETE, ABORT, RELEASE
[63:60]    request id               all, returned in the response
[59:57]    timeout class            NEW
[56:54]    port                     NEW
[53:38]    device handle            NEW
[37:14]    remaining length         NEW, UPDATE
[13:0]     SGL index                NEW, UPDATE
=========  =======================  ==============================================

CONFIG and STATUS use bits [59:52] as the register address and bits [31:0]
as the write data (CONFIG). Bits that an opcode does not use are ignored.

======  ========  ===========================================================
code    opcode    action
======  ========  ===========================================================
1       NEW       allocate a tag in the bank named by tag[2:0], start its timer
2       READ      return the context
3       UPDATE    write remaining length and SGL index
4       COMPLETE  finish the command, stop its timer and free the tag
5       ABORT     abort the command, stop its timer
6       RELEASE   free an aborted or timed-out tag
7       CONFIG    write a configuration register
8       STATUS    read the status word
======  ========  ===========================================================

Any other opcode is dropped and reported with drop code OPCODE.

Credit timing
~~~~~~~~~~~~~

A credit is a one-cycle pulse on its ``req_credit`` bit. The requester may use
a credit in the cycle in which it arrives: a credit that is high at edge E may
be sampled by the requester at edge E and used for a request that the
requester drives after edge E, which the block samples at edge E+1. The loop
from a pop to the earliest next pop of the same queue entry is four cycles,
so each requester can sustain D/4 requests per cycle to one partition, D/8 to
one bank queue.

After reset, and only then, every partition returns D/2 credits on each of its
20 credit bits, one per cycle, once its initialization sweep has ended. A BIST
run neither takes nor returns credits. A requester that sends a request
without a credit overflows a queue, and the outcome is undefined.

Responses
---------

A response is transferred on channel ``c`` in a cycle in which both
``rsp_valid[c]`` and ``rsp_ready[c]`` are high. ``rsp_data`` holds its value
while ``rsp_valid`` is high and ``rsp_ready`` is low. ``rsp_ready`` may be low
for any time. The block then stops issuing work in that partition once its
response buffer is full, and requests wait in their queues.

A response has 96 bits:

=========  ===============  ==================================================
bits       field            description
=========  ===============  ==================================================
[95:92]    type             response type
[91:88]    requester        requester of the request, 15 for a timeout
[87:84]    request id       from the request, 0 for a timeout
[83:73]    tag              the tag (ALLOC: the allocated tag)
[72:70]    generation       the tag's current generation
[69:68]    epoch            the current BIST epoch
[67:64]    code             drop code (DROPPED), 1 for a refused CONFIG, else 0
[63:0]     data             see below
=========  ===============  ==================================================

CONFIG_ACK, STATUS and DROPPED with code OPCODE read no context. They carry
the request's tag and generation 0.

======  ===========  =====================================================
code    type         data
======  ===========  =====================================================
1       ALLOC        the new context
2       ALLOC_FAIL   zero, and the tag field holds the requested bank in
                     [2:0] and zero in [10:3]
3       CONTEXT      the context
4       COMPLETED    the context as it was before the completion
5       ABORTED      the context as it was before the abort
6       TIMEOUT      the context as it was before the timeout
7       DROPPED      the context as read, zero for OPCODE
8       CONFIG_ACK   [39:32] register address, [31:0] data as written
9       STATUS       [31:0] status word, [63:32] zero
======  ===========  =====================================================

======  ==========  ========================================================
code    drop code   reason
======  ==========  ========================================================
1       GENERATION  the request's generation differs from the context's
2       EPOCH       the request's epoch differs from the current epoch
3       STATE       the opcode does not apply in the tag's state
4       PARITY      the context or link word read for the tag has a parity error
5       OPCODE      unknown opcode
======  ==========  ========================================================

The checks are made in the order OPCODE, EPOCH, GENERATION, PARITY, STATE,
and the first that fails gives the code. For a DROPPED response the generation
field holds the context's generation, so the requester can tell a stale event
from a wrong one.

Context
-------

Each tag has a 64-bit context:

=========  ================  ===============================================
bits       field             description
=========  ================  ===============================================
[63]       parity            even parity over [62:0]
[62:60]    state             FREE, ACTIVE, ABORTED, TIMEOUT
[59:57]    generation        advanced at each allocation
[56:54]    port              from NEW
[53:38]    device handle     from NEW
[37:14]    remaining length  from NEW, changed by UPDATE
[13:0]     SGL index         from NEW, changed by UPDATE
=========  ================  ===============================================

After reset and after every BIST run all contexts are FREE with generation 0
and all other fields 0.

Outcomes
--------

Every request that a bank takes gives at most one response. Outcomes by
opcode and state, for a request whose generation and epoch match and whose
context reads without a parity error:

========  ==================  =====================  ==========================
opcode    state               new state              response
========  ==================  =====================  ==========================
NEW       (free list not      ACTIVE, generation+1   ALLOC
          empty)
NEW       (free list empty)   unchanged              ALLOC_FAIL
READ      any                 unchanged              CONTEXT
UPDATE    ACTIVE              ACTIVE, fields set     none
UPDATE    FREE, ABORTED,      unchanged              DROPPED, STATE
          TIMEOUT
COMPLETE  ACTIVE              FREE                   COMPLETED
COMPLETE  FREE, ABORTED,      unchanged              DROPPED, STATE
          TIMEOUT
ABORT     ACTIVE              ABORTED                ABORTED
ABORT     TIMEOUT             ABORTED                ABORTED
ABORT     FREE, ABORTED       unchanged              DROPPED, STATE
RELEASE   ABORTED, TIMEOUT    FREE                   none
RELEASE   FREE, ACTIVE        unchanged              DROPPED, STATE
timeout   ACTIVE              TIMEOUT                TIMEOUT
CONFIG    (not a tag)         \-                     CONFIG_ACK, or STATUS for
                                                     a BIST start
STATUS    (not a tag)         \-                     STATUS
========  ==================  =====================  ==========================

COMPLETE and RELEASE change only the state and, with it, the parity bit. The
other fields of the context keep their values.

NEW does not check a generation or epoch. It takes the index that the bank's
free list offers, reads that context, writes the fields of the request with
state ACTIVE and the next generation, and starts the timer. The tag returns to
the bank's free list when COMPLETE or RELEASE frees it. A freed tag is offered
again only after every link write of its removal from the wheel has landed.
Its index returns to the free list at most 18 cycles after the edge at which
the bank takes the COMPLETE or RELEASE, and can be offered to a NEW from the
next cycle. The bound is reached when the bank's link write queue holds all of
its eight entries, the last of them pushed by the freeing operation, and a link
read takes every issue window, so that one queued write leaves every other
cycle. Two cycles after the last write lands, the index reaches the free list.
The free list does not offer indices in the order in which they return,
so the time until a given freed index is offered again has no bound.

A request that is dropped changes nothing.

Timer
-----

Each bank has a timer wheel driven by a tick, a one-cycle enable that the top
generates every tick period (configuration register TICK_PERIOD, default
15,000,000 cycles, 100 ms). A NEW with timeout class ``k`` sets a timeout of
``n`` ticks, where ``n`` is the value of CLASS_TICKS[k] (1 to 1,023). The tag
times out at the n-th tick after the NEW is applied, so between (n-1) and n
tick periods later, plus the time that the walk takes to reach it. The wheel
has 32 level-0 slots of one tick and 32 level-1 slots of 32 ticks. A timeout
of more than 32 ticks waits in level 1 and is moved to level 0 when its
level-1 slot expires.

At a tick the bank first moves every tag of the expiring level-1 slot into
level 0 (every 32 ticks) and then times out every tag of the expiring level-0
slot, each with a TIMEOUT response. Two steps of one walk are at least two
windows apart, because each step needs the successor that the previous step
reads, and the windows between them serve requests that do not change the
wheel. A walk of ``m`` tags therefore takes about 4m cycles, and a NEW waits
until the walk has ended, so that it never joins the slot being walked.

Ticks that arrive while a walk is in progress, or while the bank cannot issue,
are counted up to 1,023, the largest CLASS_TICKS, and are applied one after
another once the bank can go on. The bank cannot issue while its partition's
response buffer is full, which may last any time. A counted tick whose level-0
slot is empty takes six cycles, or eight when it also moves an empty level-1
slot, and every tag that it times out adds about four cycles. A NEW waits until
every counted tick has been applied and its walk has ended. Ticks beyond 1,023
are not counted. This changes no outcome, because the counted ticks bring every
tag on the wheel to its timeout and no NEW is taken while ticks are pending.

A walk step that meets a parity error in the tag's context or link word sends
DROPPED with code PARITY and requester 15 in place of TIMEOUT. A tag whose link
word has the error still enters TIMEOUT, so that the walk goes on.

Events that meet on one tag
---------------------------

A bank applies its operations one at a time in the order in which it takes
them, and a timeout is an operation of the bank like a request. This order is
the bank arrival order. The requests of one requester to one bank are taken
in the order they were sent. Between requesters, and between a request and a
timer walk step, the order is chosen by the bank's arbiter and is free. The
outcome then follows from the table above in that order:

=============================================  =================================================
events on an ACTIVE tag, in bank order         outcome
=============================================  =================================================
COMPLETE, ABORT                                COMPLETED; ABORT dropped (STATE, tag FREE) or
                                               dropped (GENERATION) once the tag is reused
ABORT, COMPLETE                                ABORTED; COMPLETE dropped (STATE)
timeout, COMPLETE                              TIMEOUT; COMPLETE dropped (STATE)
timeout, ABORT                                 TIMEOUT; ABORTED
COMPLETE, timeout                              COMPLETED; the timeout never fires
ABORT, timeout                                 ABORTED; the timeout never fires
ABORT, UPDATE or READ                          ABORTED; UPDATE dropped (STATE); READ returns CONTEXT
ABORT, RELEASE, then any event of the old      ABORTED; freed; the late event is dropped
generation                                     (STATE while FREE, GENERATION once reused)
COMPLETE twice                                 COMPLETED; the second is dropped (STATE or GENERATION)
=============================================  =================================================

Once an ABORT is applied, every later event on that tag except READ and
RELEASE is dropped and reported. READ returns the context with state ABORTED.

An event of an old epoch is dropped with code EPOCH, whatever the tag's state.

Configuration and status
------------------------

CONFIG and STATUS requests come from the host command engine (requester 8).
They travel like other requests to the bank named by tag[2:0], which answers
them. The top applies a CONFIG write when the request passes the top's input
register, before the bank answers it. CONFIG and STATUS from other requesters
are answered in the same way but change nothing.

==========  ==============  =======  ===========================================
address     register        reset    description
==========  ==============  =======  ===========================================
0x00..0x07  CLASS_TICKS[k]  300      [9:0] timeout of class k in ticks, 1 to 1,023
0x10        TICK_PERIOD     15e6     [31:0] cycles per tick, 2,048 or more
0x20        BIST_CTRL       0        [0] start, [12:8] fail-injection macro,
                                     [15] fail injection enable
==========  ==============  =======  ===========================================

A write to CLASS_TICKS whose bits [9:0] are 0, or of less than 2,048 to
TICK_PERIOD, is refused: the register keeps its value and the CONFIG_ACK has
code 1. A write to an unknown address is acknowledged with code 1 and changes
nothing. A change of CLASS_TICKS applies to NEW requests that the bank takes
after it. A change of TICK_PERIOD restarts the tick counter.

The status word that STATUS returns:

=======  ===================================================
bits     field
=======  ===================================================
[23:0]   BIST fail bit per SRAM, as mbist_fail
[24]     BIST done, as ``mbist_done``
[25]     BIST busy (from the start request to the end of the sweep)
[26]     the last BIST start was a packet start and was refused (any later start
         request clears it)
[28:27]  current epoch
[31:29]  zero
=======  ===================================================

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously through a
two-stage synchronizer (bypassed in test mode). It must be held low for at
least four cycles of a running ``clk``. While it is low every output that
starts a transfer (``rsp_valid``, ``req_credit``, ``mbist_done``) is low, and
no request or response is accepted. The requesters share ``rst_n`` and clear
their credits while it is low. After release each bank writes all 256
contexts as FREE and all link words (about 260 cycles), the allocator starts
from index 0, the timer wheels are empty, and then the credits return. The
first request may be sent in the cycle after its credit arrives.

Outside test mode, ``mbist_start`` is first sampled at the third rising edge of
``clk`` after ``rst_n`` rises, and a high level there counts as a rise.

Memory BIST
-----------

A BIST run tests all 24 SRAMs in parallel with March C- (ten operations a
word, 2,560 cycles). It is started by a rising level on ``mbist_start`` or by a
CONFIG write of 1 to BIST_CTRL[0]. Either source first closes a barrier: the
partitions stop taking requests, the allocator stops offering tags, and the
bank pipelines, link write queues and free-list pushes drain. The start is
decided once the drained condition has held at four clock edges, so that a
take or a free-list read issued as the barrier closed is counted:

- A start by packet is refused if any tag is allocated (not FREE) at that
  moment. Normal operation then resumes, and status bit [26] is set.
  ``mbist_done`` stays low and ``mbist_fail`` zero until the next run ends.
- A start by ``mbist_start`` is never refused. It destroys every context
  and every allocation, and serves boot and the tester. A start is under way
  from its start request until ``mbist_done`` rises or a packet start is
  refused. A rise of ``mbist_start`` sampled while a start is under way, up to
  the edge before the one at which ``mbist_done`` rises, starts no second run,
  and a packet start not yet decided can then no longer be refused. A packet
  start taken while another start is under way starts nothing more, and its
  STATUS shows the status word at the time its bank answers it.

When a run starts, the epoch advances, the 24 controllers run March C-, then
every bank sweeps its contexts and link words and the allocator returns to its
counters. ``mbist_done`` then rises, ``mbist_fail`` shows which macros failed,
and the banks take requests again one cycle later. The partitions' hold falls
one edge after the allocator's, so that no bank takes a NEW while the allocator
still withholds its index. From the start decision to ``mbist_done`` takes
fewer than 4,000 cycles (2,830 by ``mbist_start`` and 2,831 by packet in the
bench run ``bist`` at commit ``51b7c1e``). Requests waiting in the queues during a run are
served after it, so requests of the old epoch are dropped with code EPOCH.

The BIST start packet waits in its queue during the barrier and the run (its
partition stops taking requests from the cycle the packet enters its queue),
and is answered once its bank takes requests again, with a STATUS response whose
status word shows the outcome (bit [26] for a refusal, bits [24] and [23:0]
for a run).

Fail injection (BIST_CTRL[15] with a macro number in [12:8], numbered as the
bits of ``mbist_fail``) makes that macro's controller invert bit 0 of every
word it writes in the second March element, so its fail bit must rise. It
serves to test the fail path, and applies only to the run that the same CONFIG
write starts.

Order is free, and the result is stated, where a BIST start meets traffic:

- A NEW taken before the barrier closed is allocated, so a packet start is
  refused.
- Requests in the queues are not taken during the barrier and run.
- Responses already formed are delivered during the run.

Ports of icm_part
-----------------

The hardened partition is placed four times, as ``u_part0`` (south) to
``u_part3`` (north), in one orientation and with the same pin order. It has
no parameter that differs between instances and does not know its own
number. The top gives it only the request valids of its own tags, and writes
the partition number into bits [74:73] (tag bits [1:0]) of its responses.

===============  =====  ====  ====  =================================================
port             width  dir   side  description
===============  =====  ====  ====  =================================================
clk              1      in    west  clock
rst_n            1      in    west  synchronized reset
req_valid        10     in    west  request valid of requester r, for this partition
req_data         690    in    west  packed request of requester r at [69r+68:69r], shared
                                    by all four partitions
req_credit       20     out   west  credit of requester r, bank b at bit 2r+b (registered)
cfg_class_ticks  80     in    west  CLASS_TICKS[k] at [10k+9:10k]
cfg_tick         1      in    west  tick enable, one cycle
cfg_epoch        2      in    west  current epoch
cfg_status       32     in    west  status word
mbist_hold       1      in    west  stop taking requests and drain
mbist_drained    1      out   west  pipelines and link write queues empty
mbist_run        1      in    west  start the four BIST controllers, one cycle
mbist_inject     4      in    west  fail injection per macro
mbist_done       1      out   west  controllers and sweep done
mbist_fail       4      out   west  [0] context bank 0, [1] link bank 0, [2] context bank 1, [3] link bank 1
rsp_valid        1      out   east  response valid (registered)
rsp_data         96     out   east  response (registered), tag bits [1:0] zero
rsp_ready        1      in    east  response ready
alloc_valid      2      in    east  free index offered to bank b
alloc_index      16     in    east  offered index of bank b at [8b+7:8b]
alloc_take       2      out   east  bank b took the offered index (registered)
rel_valid        2      out   east  bank b releases an index (registered)
rel_index        16     out   east  released index of bank b at [8b+7:8b]
scan_en          1      in    east  scan shift enable
scan_in          10     in    east  scan chain inputs
scan_out         10     out   east  scan chain outputs
===============  =====  ====  ====  =================================================

The top's station packs each 84-bit request into the 69 bits that a
partition takes. It leaves out tag bits [1:0], which name the partition, and
puts the device handle [12:0] of a NEW into the bits that carry tag[10:3],
generation and epoch for every other opcode:

=========  ======================================  ======================================
bits       NEW                                     every other opcode
=========  ======================================  ======================================
[68:65]    opcode                                  opcode
[64]       tag[2]                                  tag[2]
[63:60]    request id                              request id
[59:51]    timeout class, port, device handle      register address of CONFIG and STATUS
           [15:13]                                 at [59:52]
[50:38]    device handle [12:0]                    tag[10:3] at [50:43], generation at
                                                   [42:40], epoch at [39:38]
[37:0]     remaining length, SGL index             remaining length, SGL index, CONFIG
                                                   data at [31:0]
=========  ======================================  ======================================

Bits [63:0] of the packed request equal bits [63:0] of the request except
[50:38] of every opcode other than NEW.

The allocator keeps ``alloc_valid`` low while the bank's free list is empty
and while a BIST barrier or run holds it, and at no other time. A bank answers NEW with ALLOC_FAIL when ``alloc_valid`` is low in the
cycle it takes the NEW. ``alloc_take`` is a one-cycle pulse in the cycle after
the bank took the offered index, and the allocator presents the next free
index from the cycle after that. ``rel_valid`` is a one-cycle pulse; the
allocator accepts one in every cycle.
