A slew limit in the flows, toward the port budgets (not kept)
=============================================================

The routed top of run ``024-stack-stride`` misses six of the nine partition
port budget figures (Integration notes, Port budgets). This record covers the
first attempt at the top's side of it: why the top spends so long on the
paths at the partition pins, and three trial builds that gave the flows a
slew limit below the kit's 2.5 ns. None was kept.

Paths at the partition pins
---------------------------

A clean rebuild of ``2e085e4`` gave final DEFs byte-equal to run
``024-stack-stride`` (ECO md5 prefixes ``64a65373`` and ``08643184``), so its
paths are that run's. Read at the slow corner with the hand-off parasitics and
the partition's sign-off views:

==========================  ============  ===========================================================
pin                         figure (ns)   where the time goes
==========================  ============  ===========================================================
``u_part0/req_data[546]``   4.697         the station's register, then four ``sg13g2_buf_1`` in a row,
                                          each driving 146 to 199 fF with 0.9 to 1.3 ns edges (0.86 to
                                          1.10 ns a stage), 4.4 ns from the register's clock to the pin
``u_part0/mbist_drained``   4.402         ten stages of the BIST sequencer's logic after the pin, one
                                          ``sg13g2_nand3_1`` driving 81 fF with a 1.1 ns edge (0.92 ns)
``u_part3/scan_out[6]``     5.013         a ``sg13g2_buf_1`` that placement's wire limit inserted,
                                          driving 235 fF with a 1.48 ns edge (1.15 ns)
``u_part2/rel_valid[1]``    4.551         3.4 ns of an allocator slice's free-count logic after the pin
==========================  ============  ===========================================================

The top's flow timed the partitions by their real views, in which these pins
lead to short paths inside the partition. The top's paths through them kept
slack, so its repairs left size-1 drivers on millimetre wires, which the kit's
2.5 ns slew limit allows. The partition's room on the same pins (its slack
on the budgets of its port constraints, ``checks/port_room.tcl``) is smaller
on some pins than the top's figure: 3.955 ns for a request header bit against
the top's 4.697 ns for a payload bit, and 4.144 ns for ``rel_valid`` against
4.551 ns. Per pin both fit in the cycle, since flat timing passes, but no
budget between the two holds for every pin of a group.

Trials
------

Each trial rebuilt both levels from a clean clone with the flow at 7 or 8
threads and was judged at global route and, where it got there, on the
routed ECO. Figures at global route are on the flow's estimates.

=======================================  ==========================================  ==========================================
trial                                    global route of the top                     result
=======================================  ==========================================  ==========================================
A: 0.6 ns limit in both levels' flow     last route 1,232 tracks over on 874 edges   detailed routing stopped on three open
constraints and in the top's ECO         (Metal3 in the west strip, x 200 to 240     nets; placement repair inserted 756
                                         um, beside the partitions' west pins)       buffers (454 without the limit); the
                                                                                     partition's ECO ended at -0.155 ns
B: 0.6 ns limit in the top only          728 to 1,086 tracks over                    stopped at global route
C: 1.0 ns limit in the top only          last route 12 tracks over on 12 edges       top's ECO ended at -2.231 ns setup; budget
                                                                                     figures 4.618 (west inputs), 5.189
                                                                                     (west outputs), 4.959 (east outputs)
=======================================  ==========================================  ==========================================

At global route trial A's request pins came down to 3.53 ns at the worst
position, but a limit on every net added buffers all over the west strip,
whose horizontal wiring into the partition pins then overflowed, and a
looser limit did not bring the figures down. The cause of trial C's setup
miss was not read, since the lever was dropped. What the figures needed was a
top that repairs the paths at the partition pins against their budgets, not a
limit on every net: the next attempt times the partitions by their budgets in
the top's flow (run ``026-budgets``).
