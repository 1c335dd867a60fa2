Placement of both levels at commit 2aa35ad
==========================================

Both levels were synthesized and placed from a clean build folder with the
CI targets (``make xcheck part-place scan-check top-place floorplan-checks
check-damaged early``), in 1 min 54 s on 8 threads. Hold figures are before
the clock tree and mean little.

=========  =================  =================  =================  =================
level      WNS before (ns)    WNS after (ns)     TNS after (ns)     area after (mm2)
=========  =================  =================  =================  =================
icm_part   -3.769 (place-1)   -1.274             -1,099             1.72
icm_top    -3.044 (place-1)   -1.996             -1,259             8.25
=========  =================  =================  =================  =================

Place-1, at commit ``8f3b165``, failed by 3.8 ns in the partition on the bank
arbiter's nominee select, which fanned out over the ten queue heads and then
into the link write queue's enables (9.9 ns, about 3 ns of it buffering). The
bank now chooses its COMPLETE or ABORT candidate a cycle early, does that
candidate's wheel lookup ahead and corrects it by the slot writes in between,
and keeps the write queue as a ring. The partition's synthesis fell from
36,784 to 34,807 cells, and its worst path is now the nominee lookup itself::

    -1.274 Startpoint: g_bank[0].u_bank.last_index[7] | Endpoint: g_bank[0].u_bank.nominee_next_valid
    -1.265 Startpoint: g_bank[0].u_bank.last_index[7] | Endpoint: g_bank[0].u_bank.nominee_slot[0]

At the top the worst paths run from the BIST sequencer's hold register in the
west strip across the die to the partitions' east-side allocator inputs, and
from an allocator slice into its free-list SRAM::

    -1.996 Startpoint: u_mbist_seq.mbist_hold | Endpoint: u_part0
    -1.761 Startpoint: u_alloc.g_bank[5].u_slice.sram_write | Endpoint: u_alloc.g_bank[5].u_slice.u_sram.u_macro

The first needs a local copy of the hold register in the east strip; the second
is the SRAM input's hold-driven placement before the early clock branch exists.
The reset from the partition's west pin to the wheel flops across the 3.9 mm
partition misses recovery by 0.57 ns.

The top's die is 4,586 x 1,799 um, 8.25 mm2, above the 7 mm2 outline, which
``floorplan_icm_top_die_area`` in ``signoff/pending`` lists. The partition is
3,917 um wide at 62%. Every other floorplan and scan item passes at both
levels, the partition's ten chains (at most 784 flip-flops) shift in
simulation, and both levels pass the early sign-off checks on their placed
DEFs. Clock tree, routing and the whole sign-off were not run.
