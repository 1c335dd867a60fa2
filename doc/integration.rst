Integration notes
=================

Batticaloa-ICM is delivered as the top ``icm_top`` with four placed instances
of the hardened partition ``icm_part``. This page gives what a chip
integration team needs beyond the interface specification: the pin sides, the
reset and credit rules that the neighbours must keep, and the scan and BIST
maps.

Pins
----

Requests enter on the west edge and responses leave on the east edge. Clock,
reset, scan and BIST pins are on the south edge. The partition takes its
requests, configuration, BIST controls and credits on its west side and drives
responses, allocator ports and scan on its east side, in the same order in all
four instances. The pin order is written by ``flow/scripts/pins_top.tcl`` and
``flow/scripts/pins_part.tcl`` and can be read from the placed DEF of each
level.

Neighbours
----------

- The requesters and the dispatch and completion engine share ``rst_n`` with
  the block. The requesters clear their credit counters while it is low, and
  the block returns the credits once after each reset.
- A requester may use a credit in the cycle it arrives, so the path from
  ``req_credit`` to the requester's request register is part of the
  requester's timing (2.7 ns budget on the west edge).
- A BIST run started by ``mbist_start`` destroys every context and allocation
  without waiting for the tags to be released. It serves boot and the tester.
  A run started by a CONFIG packet is refused while any tag is allocated.

Scan chains
-----------

============  ===================  ========================================
chains        scan_in, scan_out    where
============  ===================  ========================================
0 to 9        bits 0 to 9          u_part0, chains 0 to 9 of the partition
10 to 19      bits 10 to 19        u_part1
20 to 29      bits 20 to 29        u_part2
30 to 39      bits 30 to 39        u_part3
40 to 42      bits 40 to 42        top logic in the west strip
43 to 45      bits 43 to 45        top logic in the east strip
============  ===================  ========================================

The pins of chains 40 to 42 stand on the south edge under the west strip,
beside the clock and reset. All other scan pins, ``scan_en`` and
``test_mode`` stand on the south edge under the east strip.

``scan_en`` = 1 and ``test_mode`` = 1 select shift at up to 25 MHz. Chains are
stitched by location after global placement and hold at most 800 flip-flops.
The chain lengths of a build are in the flow's ``scan_chains.rpt``.

BIST map
--------

=================  ====================================================  ==========
mbist_fail bit     SRAM instance                                          macro
=================  ====================================================  ==========
4p                 u_part<p>.g_bank[0].u_bank.u_context_sram.u_macro     256x64
4p+1               u_part<p>.g_bank[0].u_bank.u_link_sram.u_macro        256x32
4p+2               u_part<p>.g_bank[1].u_bank.u_context_sram.u_macro     256x64
4p+3               u_part<p>.g_bank[1].u_bank.u_link_sram.u_macro        256x32
16+g               u_alloc.g_bank[g].u_slice.u_sram.u_macro              256x16
=================  ====================================================  ==========

Partition ``p`` is 0 to 3, and ``g`` is the global bank, 4b + p for bank
``b`` of partition ``p``. The fail-injection macro number of BIST_CTRL uses the
same numbering.
