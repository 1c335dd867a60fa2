Murphi models of the tag messages and the bank pipeline
=======================================================

``make model`` at commit ``eaa6600`` checks every variant with four threads,
one after another, in about five minutes. Runs with every rule on:

============================================  ===========  =========  ======
run                                           result       states     time
============================================  ===========  =========  ======
tag messages (2 tags, 3 commands)             no error     30,810     1 s
bank, free order, write queue of 4            no error     697,868    101 s
bank, free order, write queue of 2            no error     569,202    75 s
bank, directed sequences 1 to 8               no error     30 to 117  < 1 s
============================================  ===========  =========  ======

Most of the free-order bank run is the single-threaded proof that the
pipeline always drains. A write queue of two is the only size at which the
queue fills with four tags, so the issue stall is exercised there alone.

The bank model runs the pipeline cycle by cycle with four tags, two level-0
slots and one level-1 slot, a link write queue of four entries, the context
state alone (no other context field), and every request and tick in any
order. Each of its five rules (merge of the writes of the operation one window
ahead, slot flops read in the forming cycle, one in-order write queue, unlink
only on ACTIVE, hold after a slot change when the tag is a head or successor)
has a switch. With any one of them off the checker finds a counterexample,
which was seen once for each switch in the free-order scenario and in the
directed scenarios of the review rows:

=========================  ==================================================
rule switched off          first violated property
=========================  ==================================================
hold after a slot change   successor unlinked through a stale link word
in-order writes            free list received a tag with pending link writes
merge of ahead writes      a list runs into a stale link word
slots at forming           a tag is on the wheel exactly while it is active
unlink only on ACTIVE      tag unlinked through a stale link word
=========================  ==================================================

The target also runs each rule switched off and requires the checker to find
its counterexample. Each of these sequences is driven from the ports by the
testbench run ``wheel``.

The tag model first dropped READ on FREE and ABORTED tags, while the
interface specification answers CONTEXT. The specification stands, and the
tag model now follows it: a READ changes nothing, and its response carries
the state field, so a reader sees ABORTED or FREE in the context itself. The
requirements drop and report later events after an abort, and a READ is a
context read, not an event. The model's contract answers a READ with CONTEXT
in every state until the tag is allocated again or a BIST runs, and the
ownership assertion covers only requests that change state. With the switch
``READ_ANY_STATE`` off (READ answered only on ACTIVE and TIMEOUT tags), the
checker finds a READ on an ABORTED tag that is dropped against the contract.
The tag model with this contract passes at the commit that made the change
(30,810 states, 1 s). The generation and the epoch protect against a late
event only within 7 later allocations of the tag and 3 later BIST runs,
as the interface specification states.
The models leave out the context fields other than the state, the
generation width (the tag model uses a small counter), parity, BIST other than
as a clearing event with a new epoch, the response FIFO and its back-pressure,
and the arbiter's choice by write-queue fill. The throughput of the pipeline is
not a property of the model.

Forwarded removals and merged link writes
-----------------------------------------

The bank model follows the RTL of ``3941ce9``. Its hold rule lets a successor
go in the next window when the operation ahead reads its link word
and sends its read on to the next tag (``FORWARD_READ``), and its queue writes carry the operations that pushed
them, a push merging into the newest waiting write of its word and never into
the one leaving for the SRAM (``MERGE_WAITING_ONLY``). Directed scenario 9
(list f e d c b a, COMPLETE of b, c, d and a, queue of five) reaches a waiting
write that carries the pushes of two operations, which the free-order run
never does. ``make model`` with two threads, during run ``029-release``:

============================================  ===========  =========  ======
run                                           result       states     time
============================================  ===========  =========  ======
tag messages                                  no error     30,810     2 s
bank, free order, write queue of 4            no error     781,968    245 s
bank, free order, write queue of 2            no error     583,262    129 s
bank, directed sequences 1 to 9               no error     30 to 117  < 1 s
============================================  ===========  =========  ======

Every rule switched off still finds its counterexample; the two new switches
find these:

=========================  ==================================================
rule switched off          first violated property
=========================  ==================================================
forwarded read redirect    a tag is in two lists, twice in one or in a loop
merge only into waiting    previous pointer disagrees with the list
=========================  ==================================================
