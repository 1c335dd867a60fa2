Murphi models of the tag messages and the bank pipeline
=======================================================

``make model`` at commit ``a9fcce7`` checks both models with four threads.

=============  ===========  ==================  ===========
model          result       states              time
=============  ===========  ==================  ===========
icm_tag        no error     30,810              1 s
icm_bank       no error     697,868             78 s
=============  ===========  ==================  ===========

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

Each of these sequences is driven from the ports by the testbench run
``wheel``. The models leave out the context fields other than the state, the
generation width (the tag model uses a small counter), parity, BIST other than
as a clearing event with a new epoch, the response FIFO and its back-pressure,
and the arbiter's choice by write-queue fill. The throughput of the pipeline is
not a property of the model.
