Top routing on the newer RTL
============================

These runs follow run 007 on the RTL of ``567ae14`` and ``d94631c`` (the
same netlists but for the link write queue's parity bits), each with ``make
top-final`` on 8 threads. They settle three questions of the top: where its
SRAM branches take their clock, whether a wire-length limit cures its slew
misses, and why its detailed routing stopped closing.

========  =======  ===========================================================
run       RTL      flow
========  =======  ===========================================================
H         567ae14  every SRAM branch fed from a tree net near its SRAM
I         567ae14  H with a 1 mm wire limit at the top (stopped in the tree step)
J         567ae14  I with arrivals checked for numbers
CI        567ae14  ``make ci`` from a clean clone of ``587fea2`` (flow of run G)
K         d94631c  J without the wire limit
L         d94631c  K with the partition's east pins clear of the top's SRAMs
M         d94631c  L with a shared buffer for branches without a tap
N         d94631c  M with taps 0.2 ns later tried before the root
O         d94631c  N with full tree nets split for the root-fed branches
P         d94631c  N again
========  =======  ===========================================================

SRAM branches
-------------

In run G the top's eight SRAM buffers hung on the port's root wire, so the
port ``clk`` drove ten loads, against a limit of eight, and the buffers' delay
cells saw 2.65 ns of slew at the slow corner. Since run H each branch is fed
from the latest tree net near its SRAM that still has a free load and arrives
at least 0.9 ns before the register mean. Run H took the taps with 0.75 ns
and left one branch 0.293 ns early, and the gate now fails a branch outside
its window. Run I stopped in the tree step, because the slow-corner arrival
of one tree buffer's output did not read as a number. With the reading checked
(run J), three of the eight branches found a tap within 2.4 mm and five stayed
on the root, all early by 0.553 to 0.739 ns, and ``clk`` drove six loads.

Wire-length limit
-----------------

The slew misses of run G were two-pin nets of 5.5 to 5.7 mm, from a
``sg13g2_buf_8`` or ``sg13g2_buf_16`` to a ``sg13g2_buf_1`` between the
strips. With ``-max_wire_length 1000`` in placement repair (run J) the flow
counted 8 slew misses instead of 24, but setup fell to -2.193 ns and hold at
the slow corner to -0.377 ns. The worst setup path gained six
``sg13g2_dlygate4sd3_1`` of hold repair (3.9 ns) between ``u_part0`` and
``scan_out[7]``, and the worst hold path ran from ``req_data[530]`` to a
station register clocked 0.87 ns after the port's reference. The CI run, on
the same RTL without the limit and the branch change, met hold and reached
-0.671 ns, so the limit was taken out again.

==========================  ===============  ===============  ===============
figure (icm_top)            run G            CI run           run J
==========================  ===============  ===============  ===============
setup slow WNS, TNS         -1.103, -21.7    -0.671, -45.3    -2.193, -185.5
hold slow, fast WNS         0.176, 0.103     0.188, 0.093     -0.377, 0.014
slew misses (flow)          24               10               8
``clk`` fanout              10               9                6
overflow before routing     38,662           25,423           33,333
router markers              0                0                0
==========================  ===============  ===============  ===============

East edge
---------

Run K left 201 router markers (148 shorts, 50 spacing, 3 minimum area), and
the final stage then refused the extraction::

  [ERROR RCX-0577] 101 faults of the layout; no parasitics are kept.

Every marker lay within 10 um of a partition's east edge, at 470 to 575 um and
975 to 1,040 um, beside the south ends of ``u_part1`` and ``u_part2``. There
the free-list SRAM stands 10 um from the partition, and the partition's east
pins, spread over its whole height, had only that gap to leave by. Run C had
stopped in global route at the same place (174% near 4,104, 532.8 um). The
partition's east pins now keep 136 um clear of both ends (``PINS_EAST_CLEAR``,
one SRAM of 118.78 um with its keep-outs) and alternate between Metal3 and
Metal5 (run L). The top then routed with no marker, and its detailed
routing took 2 min 49 s instead of 5 min 39 s.

In run L only one branch found a tap, and ``clk`` drove nine loads again.
Since run M, branches left on the root share one ``sg13g2_buf_8`` at the clock
pin wherever the port would drive more than eight loads. In run M four
branches found a tap, so the port drove five loads and the shared buffer was
not needed; that step has not yet been exercised.

The final stage now measures each SRAM's lead again on the extracted
parasitics, and the gate holds it to the same window. On run M the four
branches with a tap kept 0.70 to 0.78 ns, and the four on the root wire came
out 0.96 to 1.18 ns early, against 0.46 to 0.65 ns in the tree step's
estimates. No tree net near those four arrives early enough with a free load,
even allowing taps 0.2 ns later (run N, same result as M). Run O split the
nearest full early tree net instead, with a new buffer that took over one of
its tree buffers and the branch. The routed leads then spread from 0.24 to
1.03 ns, setup fell to -1.151 ns and fast-corner hold to -0.070 ns, so the
split was dropped and run P repeated run N.

Final figures (run M)
---------------------

==========================  ==================  ======================
item                        icm_part            icm_top
==========================  ==================  ======================
die (um)                    3,630.24 x 438.48   4,299.84 x 1,799.28
setup slow WNS, TNS         -0.096, -0.132      -0.516, -12.0
setup fast WNS              1.697               1.960
hold slow, fast WNS         0.031, 0.036        0.156, 0.069
overflow before routing     857 (562 edges)     31,054 (12,084 edges)
router markers              0                   0
antenna violations          0                   0
edge diodes                 983                 5,106
SRAM lead, tree step        0.650 to 0.694 ns   0.496 to 0.787 ns
SRAM lead, routed           0.636 to 0.702 ns   0.698 to 1.184 ns
cells, area (um2)           43,806, 835,622     25,663, 397,506
stage time (s)              95                  395
==========================  ==================  ======================

``scan_en`` reaches its 3,599 loads through 639 buffers in 28 levels, which
the flow constraints time over six cycles. Stage time adds up the stage logs from floorplan to the final report. The
top's worst paths run from the partitions' allocator outputs to the
allocator slices' prefetch registers in the east strip (-0.516 ns), and the
partition's from ``mbist_hold`` and ``req_valid[6]`` at its west pins
(-0.096 ns).

``signoff run --only slack,electrical`` on run M:

==========================  ==================  ==================
figure                      flow                sign-off
==========================  ==================  ==================
icm_part setup slow         -0.096              -0.257 (req_valid[6]
                                                to a queue clock gate)
icm_part hold               0.031 (slow)        0.093
icm_part electrical         none over           28 of 28 passed
icm_top setup slow          -0.516              -0.238 (scan_in[41]
                                                to the reset
                                                synchronizer)
icm_top hold                0.069 (fast)        0.080
icm_top slew, slow corner   8 pins over         73 pins over,
                                                worst 5.74 ns
icm_top capacitance         rebuffer2624/X      rebuffer2624/X
                            1,030 fF of 600     1,166 fF of 600
==========================  ==================  ==================

Sign-off still reads the top's long nets between the strips with about twice
the flow's slew. Their capacitance is the same in both extractions (net12891,
behind ``load_slew8577``, 1.249 pF in the flow's SPEF and 1.260 pF in
sign-off's slow one), so the gap lies in how the two timers compute slew on
these resistive nets; that was not checked further. Run P reproduced run M's
databases exactly (same checksums from the tree step on), so these figures
stand for it. Four of the flow's eight slew misses are the delay cells of
the root-fed SRAM branches (2.75 to 2.90 ns), at the far end of the port's
root wire. The slew and capacitance misses of the top remain open.

CI
--

``bash .ci/run`` on a clean clone of ``587fea2`` passed in 18 min 13 s on
this machine, with the partition flow and the top flow at 8 threads. The
sign-off mutant run took 10 min 36 s of that, and the rest of the landing
checks, the flow of both levels to GDS, the gates and the early runs about
7 min 30 s. The gate held the setup and overflow rows of ``signoff/pending``
open at both levels, and the damaged reports failed it as they must.

A second CI run, on a clean clone of ``b9d0739`` with the flow of run P and
the landing checks added since, passed in 27 min 10 s. Its gate figures are
run P's to the last digit, and it held the routed SRAM leads of the top open
with the rest.
