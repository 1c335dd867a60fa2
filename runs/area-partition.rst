Partition area inventory
========================

``runs/area-partition.txt`` lists the cell area of the partition's
synthesized netlist by unit and by register group. It was written by::

  python3 checks/area_inventory.py \
    build/flow-part/results/ihp-sg13g2/icm_part/base/1_2_yosys.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --macro-liberty .../RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    --macro-liberty .../RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    --commit 7c2fe3c --output runs/area-partition.txt

The netlist is the flow's synthesis at commit ``7c2fe3c`` (RTL of
``d94631c``, 8 threads). Every flip-flop is counted as its scan twin, as the
top floorplan counts it, so the figures are those that set the outline.

Where the area is
-----------------

The partition has 30,485 cells and 7,374 flip-flops in 701,732 um2 of cells,
beside 285,338 um2 of SRAM. At 62% this gives the 1.592 mm2 outline. The
flip-flops take 66.8% of the cell area.

==========================  ======  ==========  =====  =======================================
unit (both banks together)  cells   area (um2)  share  held mostly in
==========================  ======  ==========  =====  =======================================
timer wheels                6,569   206,737     29.5%  slot flip-flops (171,334 um2)
banks, own logic            12,331  183,852     26.2%  forming, issue and pipeline logic
request queues              1,740   106,859     15.2%  20 entries of 81 bits
link write queues           2,989   68,749      9.8%   8 entries of 39 bits a bank, read merge
response merge              1,782   53,538      7.6%   response register, 5-entry FIFO, output
partition level             3,357   38,497      5.5%   logic across module boundaries
arbiters                    619     16,039      2.3%   ages, limit flags, nominee
SRAM wrappers               323     14,218      2.0%   DOUT capture registers
BIST controllers            775     13,242      1.9%   four March C- controllers
==========================  ======  ==========  =====  =======================================

Each wheel keeps 64 slots of 18 flip-flops (head index, successor index and
their valid bits) and 32 level-1 residuals of 5, which is 1,312 flip-flops a
bank and 23.7% of the partition's cell area. The wheel's remaining 35,400 um2
is the lookup of a nominated tag against all 64 heads and successors, the
shared slot read port and the slot write decode. Removing the lookup saves
55,000 um2 (below), more than that, because the bank's correction of the
lookup result by the slot writes goes with it.

The queue entries hold 81 of the request's 84 bits (tag bits [2:0] are implied
by the partition and the bank) and are the largest single register group,
22.0% of the flip-flop area. The banks' own 1,038 flip-flops are the three
pipeline stages (300), the context and link write data (192), the release
queues (156), and the nominee lookup with its correction registers. Their
combinational area is mostly the reads of the popped request from its queue
entry, the forming cycle (context, response, link words and their parity) and
the issue checks. The cells at the partition level are logic that synthesis
moved out of the modules, mostly the banks' reads of the queue entries and
the drivers of the slot write buses. The 90 flip-flops at that level are the class table
copy (80), the BIST status outputs, the start-packet hold, the issue window
phase and the credit count after reset.

Trials
------

The candidates of the plan's area reduction were measured on edited copies of
the RTL of commit ``3c8e569``, synthesized by the project's synthesis script
with 4 threads and read by the same script. The same script on the unedited
copy gives 30,254 cells and 700,600 um2, 0.2% below the flow's 8-thread run,
so the differences are taken against that figure. Each copy that still works
then ran the eleven bench runs and the parity run in four states (seed 1).
The copies are not committed. No equivalence, scan, coverage, mutant or layout
run was made on them.

============================================  ======  ==========  =====  ===========================
trial                                         cells   area (um2)  flops  bench
============================================  ======  ==========  =====  ===========================
unedited                                      30,254  700,600     7,375  12 of 12, 3,995 and 4,000
successor valid implied (A)                   30,122  693,648     7,247  12 of 12, figures unchanged
response register dropped, 4-entry FIFO (B)   30,077  687,420     7,183  12 of 12, latency 7, 3,993
A and B                                       29,993  681,658     7,055  12 of 12
A, B and packed requests (C)                  29,720  663,652     6,795  12 of 12, latency 7, 3,993
write queue of 7 entries                      29,958  691,733     7,291  wheel and timer fail
A, B, C and one BIST sequencer a bank         29,614  661,325     6,745  12 of 12
A, B, C and no class table copy               29,674  659,639     6,715  12 of 12
successor comparisons removed (probe)         28,487  678,546     7,375  not run, not functional
whole lookup removed (probe)                  25,657  645,635     7,375  not run, not functional
successor found in the forming cycle          31,739  710,740     7,361  not run
============================================  ======  ==========  =====  ===========================

The bench figures are the newcomplete and workload updates per 1,000 cycles
and the latency run's largest latency. With A, B and C together the cell area
falls by 36,948 um2 (5.3%) and every run passes.

The successor comparisons of the lookup take 22,054 um2. Finding the
successor in the forming cycle instead needs a second 64-way slot read, named
by the tag's own link word, and that read costs more than the comparators it
replaces (10,140 um2 more than the unedited copy). The two probes only
measure and were not simulated.

The write queue of seven entries fails the wheel run (a timeout of a tag with
no request, code STATE) and the timer run (a missed timeout). The queue's
pointers wrap as binary counters and index the entries by their low bits, so
its depth must be a power of two, which the parameter does not check.

The latency run reports 7 cycles with B, for a NEW, so none of its COMPLETE
requests waited a window in that trial. An unlinking request that waits one
window takes 9 cycles by the plan's count, and the run shows it only if it
sends such a request into each phase of its bank's window.
