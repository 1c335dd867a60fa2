Outline: floorplan and partition area
=====================================

Run 012 ended SIGNOFF PASS at both levels with a die of 7.74 mm2 (4,299.84 x
1,799.28 um) against the 7 mm2 outline. This record covers the two attempts
made on the outline after it: the floorplan and the top with the RTL of
``3c8e569``, and a smaller partition by RTL (``ca98c95``). The floorplan
trials were judged at placement and global route, each in a worktree of its
own with 3 to 8 threads, and the kept settings were then built in full.

Floor
-----

At 62% with scan flip-flops counted, the cells and SRAMs of the RTL of
``d94631c`` need 7.11 mm2 before any strip, corridor or channel (plan,
Floorplan section). No floorplan closes that. The partition was therefore
made smaller by RTL, after an inventory (``area-partition``) and a review of
the change before its RTL (design review, third review): packed 69-bit
requests, no response register in the partition with a four-entry FIFO, and
no successor valid bit. The partition went from 7,374 to 6,795 flip-flops
and from 701,520 to 665,065 um2 of cells, and the floor to 6.87 mm2.

Partition
---------

A lower partition was tried first. At 330 um high and 4,834 um wide,
placement missed setup by 0.665 ns (``mbist_hold`` at the west pins to bank
1) and global routing left 7,810 tracks over the adjusted capacity, against
1,134 at 438.48 um. The congestion map of the run at 438.48 um put the
overflow at x = 1,400 to 1,800 um over the full height, where bank 0's row
ends and bank 1's begins, so all horizontal wiring between the west and
east parts shares 320 um of height over a long stretch. Moving the rows
apart opens that waist:

==================================================  =========  ==========  ==================
bank 0 / bank 1 row offset, adjustments, density    overflow   after       placed WNS
==================================================  =========  ==========  ==================
0.2 / 0.2, 30% all layers, 0.70 (run 011)           1,134      \-          \-
0.2 / 0.2, Metal5 15%                               987        \-          -0.110 ns
0.27 / 0.27, Metal5 15%                             4          25          -0.588 ns (rst_n)
0.27 / 0.27, Metal5 10%, density 0.66               4          8           \-
0.2 / 0.27, Metal4 20%, Metal5 5%, full reroute     0          3           -0.171 ns
0.2 / 0.3, Metal4 20%, Metal5 5%, full reroute      2          1           -0.026 ns
==================================================  =========  ==========  ==================

"overflow" is the first global route, "after" the route left for detailed
routing once repair has added its cells (tracks over the adjusted capacity).
A full route after the repairs, now a step of the flow, mends most of what
they leave. The last track lies at (727, 209) um, in bank 0's band (61% of the
surrounding 50 x 50 um filled with cells); a route with more congestion rounds
and one without timing weights each left it. The partition's overflow stays open at
1 track.

Top
---

The corridor was held by 1,115 nets at 70% of the Metal2 and Metal4 tracks.
The 80 credit nets now have their top pins level with the partition pins that
drive them and leave the corridor; packed requests remove 150 more. Raising
the track use showed that the corridor carries about 15% more vertical wires
than its nets (the station's own wiring, the clock and reset trees and the
hold cells):

=====================================================  =========  ========  =======================
corridor setting                                       strip um   overflow  setup WNS
=====================================================  =========  ========  =======================
1,115 nets at 70%, 30% held back (run 011)             382.56     17,316    +0.451 ns (sign-off)
1,035 nets at 85%, 10% held back                       292.32     18,295    not read
1,035 nets at 78%                                      318.72     6,232     +0.109 ns (global route)
1,035 nets at 78%, no rows from 100 um                 318.72     499       -0.423 ns (global route)
885 nets at 78%, no rows, clocks balanced each stage   272.64     5,061     +0.248 ns (routed)
885 nets at 72%, no rows from 100 um                   295.20     526       -1.532 ns (routed)
885 nets at 72%, no rows from 150 um                   295.20     1,004     -1.059 ns (global route)
885 nets at 72%, rows, 10% more in cell areas (kept)   295.20     653       +0.142 ns (routed)
885 nets at 68%, rows, nothing more in cell areas      312.48     982       +0.244 ns (global route)
=====================================================  =========  ========  =======================

"overflow" is the route left for detailed routing, in tracks over the
adjusted capacity, and the 1,035-net runs had the RTL of ``3c8e569``.

Rows removed from the corridor take its rails' via stacks off Metal2 and
Metal4, and cut the corridor's overflow, but the station's hold cells then
crowd the remaining rows and the top misses setup by up to 1.5
ns. The kept setting is 72% with the rows in place. Its remaining overflow is
in the station's cell area at the west pins (capacity 14 to 15 tracks a gcell
against 15 to 17 used) and a little in the corridor, and stays open.

The channels carry only the nets between the strips and are now 7.56 um.
Their TopMetal2 pairs still join the partitions' pins. Rows narrower than
20 um, between a block and its neighbour's keep-out, are dropped, since
their rails reached no TopMetal1 stripe, which stopped the grid step of the
first narrow-channel run. The egress column is 42 um so that a VDD and a VSS
TopMetal1 stripe always fall in it.

Partition clocks
----------------

The top's tree reads a partition through its view, whose clock-tree path is
the longest internal one, and its estimates of the long tree wires differ
from the extraction: the partitions' registers were 0.44 to 0.50 ns ahead of
the top's at the tree's estimate, 0.22 to 0.28 ns behind at global route
after delay cells were put in there, and 0.55 ns behind after routing. The
balance is therefore made once, after routing, on extracted parasitics: each
partition's clock pin took one delay cell, and its registers then run 0.00
to 0.02 ns ahead of the top's. In run 012 they were 0.31 ns ahead, which is
what made flat timing of the ports miss. The flow also repairs port hold
0.15 ns beyond the budgets, for the clock pessimism that flat timing adds
(its reference register shares less of the tree with the port registers).

Result
------

