Global routing without overflow
===============================

In run 015 the top's last global route left 653 tracks over the adjusted
capacity on 454 gcell edges, and the partition's one track. The router
finished both levels with no violation, but detailed routing started from an
overfull route. This record covers the causes found in the congestion maps
and route guides, the fixes kept, and the trials that were not. The trials
were judged at global route in worktrees, each from the floorplan, placement
and clock tree of run 015, since those stages are unchanged by the fixes.
The layout tool gives the same result at any thread count, which was checked
once at 5 and 8 threads.

Top
---

The congestion map put most of the overflow in the vertical edges of the west
strip, 450 tracks of it in the first 100 um from the west pins, and about 50
tracks in the south-east corner beside the lowest free-list SRAM. Three causes
were found.

Supply stacks. About 900 nets cross a horizontal line through the west strip
on Metal2 and Metal4, in 1,100 to 1,300 guide segments, against 1,230 tracks:
the corridor nets, the second wire of each net that repair splits between two
partitions, the station's own nets and the scan nets. Every
TopMetal1 stripe joins every rail of its supply by a via stack, 2.2 um wide,
which closes about six Metal2 and six Metal4 tracks over the full height of
the strip. The strip held 16 stripes, so 190 of its 1,230 tracks were closed.
The strip's cells are light, so its rails now keep their stacks at one VDD
and VSS pair of stripes, 43.1 and 62.0 um from the west edge, and the other
14 stripes lose their stacks and the patches between them. The stripe at the
die's east edge, the third in the 42 um egress column, loses its stacks too,
since that column carries the response pins' wiring. A stack stays wherever
its rail segment holds no other stack that stays: the first clean build cut
the lowest VSS rail of the egress column off the grid, which the final
report's connectivity check of the supplies stopped with PSM-0069, and one
stack there is now kept. This is done just before
global routing (``strip_stacks.tcl``), so that placement and the clock tree
stay as they were. The stacks were also taken off at the floorplan in one
trial. Placement then moved, the tree came out 11 levels deep instead of 31,
and the partitions' registers ran 0.99 ns behind the top's after routing,
which the balance after routing cannot mend, since it only delays the
partitions.

Region reserve. Run 013 had the global router keep back 10% more of Metal2 in
the strips' cell areas, by region. The router cut the capacity of the gcell
column at each edge of such a region to about half: 13 to 16 tracks at the
west edge and at the region's east end, against 24 to 28 in the columns beside
them, and 2 tracks when the region also took Metal4. With the stacks gone the reserve served no purpose,
and it is dropped.

Hold on partition outputs. The partitions' clock pins are balanced against
the top's registers after routing. Before that, at the clock tree and at
global route, the partitions' registers run about half a nanosecond ahead of
the top's, and hold repair put 1,565 and 771 delay cells into the top, most of them
on the paths that leave a partition. The east strip held 2,034 of them, 800 on
the egress registers' inputs alone. The balance then left them as surplus delay, and
they crowded the south-east corner. These paths now stay out of hold repair
until the balance after routing. Their hold is repaired there, on extracted
parasitics, after the partitions' delay cells are in.

=====================================================================  ========  =====
top, change to the flow of run 015                                     overflow  edges
=====================================================================  ========  =====
none (run 015)                                                         653       454
chains stitched again after global placement                           692       488
stacks off 8 of 10 corridor stripes, at the floorplan                  538       159
hold out of the partitions deferred, stacks off every other west pair  184       177
the same, cell region ending on the gcell grid (93.6 um)               71        69
stacks at 1 of 8 west pairs, none at the east edge                     25        20
the same, no extra Metal2 in the cell regions, regions still set       13        12
regions dropped, stacks at 1 of 2 west pairs                           34        33
regions dropped, stacks at 1 of 4 west pairs                           6         6
regions dropped, stacks at 1 of 8 west pairs (kept)                    0         0
=====================================================================  ========  =====

"overflow" is tracks over the adjusted capacity after the last global route,
which detailed routing follows. The floorplan trial changed placement and the
clock tree. Two more trials left 11 and 12 tracks at the west edge column:
a last route without timing weights, and every other west pin on Metal5,
which did not change that column's capacity. The last route of the flow is made after the repairs at
global route, so that its report and guides belong to the route that
detailed routing follows. It keeps the routes of nets that did not change,
so it is no full route, as run 013 had it.

Partition
---------

The partition's last track lies in the band under bank 0's SRAM row, through
which the horizontal wires between the west and east parts pass. Global-route-only changes, which keep the
signed-off placement, each left one or two tracks at another gcell beside an
SRAM row's end: 25% or 20% held back on Metal3 in place of 30%, none on
Metal5, stacks at one pair of stripes in two or four, and a route without
timing weights. A fresh route of the final netlist in a session of its own,
with 100 rounds, also ended at one track. The one trial that closed it,
stacks at one pair in two and 10% on Metal3, left the routed design 0.24 ns
worse in setup at the flow's extraction (-0.059 ns, against +0.181 ns), which
the partition's sign-off margin of +0.015 ns cannot take. The partition's
flow and layout stay those of run 014, and its overflow stays open at one
track.

Result
------

``make signoff`` in a clean clone of ``5c16444`` beside the project's
checkout rebuilt both levels with the locked limits compared. The
partition's final DEF is the same as in run 014 (same MD5), and its whole
run ends SIGNOFF PASS, 29 checks. The top's last global route leaves no
track over the adjusted capacity, both supplies are connected, and the router
ends with no violation. Its whole run ends SIGNOFF FAIL on two checks beside
the two open items (outline goal, mutant draw 25 of 30)::

  FAIL  electrical   25 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer2644/X 306.8 fF (at most 300), rebuffer5063/Y 304.1 fF (at most 300)
  FAIL  slack        67 of 69 items passed
        fail setup/func/slow_1p08V_125C: -0.023047 ns (at least 0), u_part0/mbist_done to u_mbist_seq.mbist_fail[23]$_DFFE_PP0P_/D; 2 of 9090 endpoints miss

The setup miss runs from partition 0's ``mbist_done`` across the die to the
BIST sequencer, and the capacitance misses are buffers on 1,440 um wires in
the east strip. A trial on the same global route with the routed repair's
setup margin at 0.2 ns and its load margin at 40% passed ``slack`` and left
one pin at 300.2 fF (``--only slack,electrical``). That trial, and a step
that gives size-1 drivers of wires over 1,200 um size 2, were not finished
and are not in the flow. The top is therefore not signed off at this commit;
release 1.0 (``6129cdc``, run 015) stays the last delivered top. Not run
after this build: own checks, flat timing, the hand-off views and the
release verdicts. ``runs/signoff.csv`` now holds this run's recorded figures,
the top's setup slack of -0.023 ns among them, so the top must be recorded
again from a passing build before any release run.

==========================  =================  =================
top                         run 015            run 016
==========================  =================  =================
global-route overflow       653 tracks         0
setup, sign-off             +0.100 ns          -0.023 ns (2 endpoints)
hold, sign-off              +0.113 ns          +0.129 ns
capacitance, sign-off       met                2 pins over by 2%
verdict                     OPEN (2 pending)   FAIL (2 checks, 2 pending)
==========================  =================  =================
