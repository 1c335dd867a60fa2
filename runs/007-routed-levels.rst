Both levels routed to GDS
=========================

Both levels were taken from synthesis through clock tree, global route,
detailed route and the final stage to ``6_final.gds`` and ``6_final.def``,
the partition first and the top from the partition's views of its final
database. Every run was started with ``make top-final`` on 8 threads, which
builds the partition, its views and the top in turn. The runs below were made
on the committed RTL of two points, ``47e19cd`` (run A) and ``643cf58`` (runs
B to G). Slack after detailed route comes from the final stage's own report
(``6_final_checks.rpt``), with parasitics extracted from the routed layout.

===  =======  ==========================================================
run  RTL      flow
===  =======  ==========================================================
A    47e19cd  ``fbeea9d``, with the top's fill, final and GDS settings
B    643cf58  ``de9951a``: capture registers after the row cut, SRAM taps
C    643cf58  ``044c89b``: staggered partition SRAM rows
D    643cf58  C with ``-allow_congestion`` at the top, port buffers
              marked ``dont_touch`` (not kept)
E    643cf58  D with port buffers put back before detailed routing
F    643cf58  E with ``sg13g2_buf_8`` on inputs
G    643cf58  ``454a885``: delay cells and inverters count as buffers
===  =======  ==========================================================

The pictures ``pictures/icm_part_6_final.png`` and
``pictures/icm_top_6_final.png`` are drawn by ``make part-picture top-picture
PICTURE_STAGE=6_final`` from run G's final DEFs.

First pass (run A)
------------------

The partition reached GDS in 2 min 21 s and the top in 9 min 56 s, of which
5 min 38 s were the top's detailed routing.

=====================  ==================  ==================
item                   icm_part            icm_top
=====================  ==================  ==================
setup slow WNS, TNS    -1.719, -1,617.8    -1.967, -54.4
hold slow, fast WNS    0.138, 0.031        0.016, 0.110
overflow (tracks)      3,335               48,354
router markers         0                   27
antenna violations     0                   0
=====================  ==================  ==================

The top's 27 markers were 24 shorts and 3 spacing faults of Metal1 supply
rails that ran across the partitions. The capture registers of the free-list
SRAMs were fixed in rows 32 and 33 of every partition band during the
floorplan, and the row cutter leaves a row that holds a fixed cell::

  [WARNING ODB-0386] ROW_32 contains 24 placed instances and will not be cut.

The capture registers are now fixed after the rows are cut
(``POST_TAPCELL_TCL``), and the markers are gone in every later run. Six of
the top's eight SRAM branches were 0.20 to 0.39 ns early, outside the window
of 0.4 to 0.8 ns, because their buffers hung on the port's root wire across
the die. In run A the fast view's least clock-to-output was 1.117 ns against
2.305 ns in the slow one, so each corner's view is its own.

Partition on the newer RTL (runs B to D)
----------------------------------------

On ``643cf58`` the partition is 3,710.88 um wide, and with the SRAM rows
centred its global route stopped, as in run 003::

  [WARNING GRT-1285] 1658 nets must cross the edge of the area from (1245.6, 108.0) to (2455.2, 324.0) um,
  but at these settings the router counts 1240 tracks across it, so the route can't finish.

With the rows staggered again (``MACRO_ROW_OFFSET = 0.2``, bank 0 to the west
and bank 1 to the east) the same netlist routed with no marker.
Two experiments on run A's partition were dropped. Lowering the global-route
adjustment of Metal3 and Metal5 to 0.15 left 819 tracks of overflow, and a
partition 500 um tall raised it to 8,924.

=====================  =========================  ============================
item                   centred rows (run B)       staggered rows (run C)
=====================  =========================  ============================
global route           stopped, GRT-0116          229 tracks over, 172 edges
setup slow WNS, TNS    not timed                  -0.758, -69.0
hold slow, fast WNS    not timed                  0.232, 0.086
router markers         not routed                 0
=====================  =========================  ============================

The top's global route on run C's views stopped after repair (GRT-0232, 174%
of the routable demand beside the free-list SRAMs at the east edge). The top
now keeps going past its overflow (``-allow_congestion``), and detailed
routing clears what is left (run D).

Port buffers (runs D to G)
--------------------------

The partition check ``slack,electrical`` of the sign-off command failed
``port_buffers`` in runs C and D (``alloc_index[3]``, then
``alloc_index[7]``), because timing repair folded a port's buffer into the
gate behind it. Marking the buffers ``dont_touch`` after placement did not
stop it. A step ahead of detailed routing (``before_route.tcl``) now puts a
buffer back where a port meets logic. Counting only ``sg13g2_buf`` cells as
buffers, run E put back 337 with ``sg13g2_buf_2`` and lost 0.25 ns on port
paths (-1.006 against -0.758 ns), and run F, with ``sg13g2_buf_8`` on inputs,
lost 0.07 ns. Run E also stopped the top, whose incremental route in this
step met its overflow, which the step now allows. Delay cells and inverters
count as buffers since run G, which put back one.

Final figures (run G)
---------------------

Run G took 7 min 58 s from the partition's detailed route through the top's
GDS, of which the top's detailed routing took 5 min 39 s. The partition's
stages from synthesis add up to about 2 min (run C).

==========================  =================  ===========================
item                        icm_part           icm_top
==========================  =================  ===========================
placed WNS, TNS             -0.674, -159.7     -0.325, -1.0
global route WNS, TNS       -0.55, -60.1       -4.11, -311.7
setup slow WNS, TNS         -0.771, -72.0      -1.103, -21.7
setup fast WNS              1.423              1.322
hold slow, fast WNS         0.239, 0.089       0.176, 0.103
overflow before routing     229 (172 edges)    38,662 (13,121 edges)
router markers              0                  0
antenna violations          0                  0
edge diodes                 987                5,226
cells, area (um2)           46,922, 869,627    25,502, 396,325
clock tree                  10 levels,         SRAMs early 0.59 to 0.79 ns
                            skew 0.10 ns
==========================  =================  ===========================

Cells and area leave out fillers and macros and count the diodes. In the
partition all four SRAM branches are early by 0.73 to 0.79 ns. Every figure
of the gate (``make flow-gate``) passes at both levels except the setup slack
and the overflow, which ``signoff/pending`` lists.

The worst paths after detailed route:

======  ===========================================  ====================================
slack   path                                         cause
======  ===========================================  ====================================
-0.771  ``g_bank[1].u_bank.u_wheel.tick_count[0]``   logic depth of the walk
        to ``walk_head_index[6]``
-0.722  ``g_bank[0].u_bank.form[53]`` to             logic depth of the context word
        ``context_din[63]``
-1.103  ``u_mbist_seq.mbist_hold`` to                wire from the west strip across
        ``u_part3`` (top)                            the die to the east-side pins
-0.946  ``u_alloc.g_bank[7].u_slice.sram_write``     register placed away from its SRAM
        to its SRAM (top)
-0.857  ``scan_in[41]`` to ``u_station`` (top)       shift path at the functional period
======  ===========================================  ====================================

Sign-off checks against the flow
--------------------------------

``signoff run --only slack,electrical`` on run G's layouts:

==========================  ==================  ==================
figure                      flow                sign-off
==========================  ==================  ==================
icm_part setup slow         -0.771              -0.969
icm_part hold               0.089 (fast)        0.097
icm_part recovery           met                 -0.295 (rst_n)
icm_part output setup       met                 -0.023 (rsp_data[90])
icm_part electrical         clk fanout 10       28 of 28 passed
icm_top setup slow          -1.103              -2.686
icm_top hold                0.103 (fast)        0.115
icm_top slew, slow corner   24 pins over,       96 pins over,
                            worst 3.15 ns       worst 6.24 ns
icm_top fanout              clk 10, at most 8   clk 9, at most 8
==========================  ==================  ==================

Sign-off reads the slow corner with the maximum RC, about 11% above the
flow's nominal extraction, which accounts for the partition's 0.2 ns. The top
differs by far more on the long nets of the west strip and the channels,
where sign-off's slews are about twice the flow's, and this gap was not
explained. The port ``clk`` drove the tree's root and the eight free-list
SRAM branches, and the branches' delay cells saw a slew of
2.65 ns on that root wire. The branches are now fed from nearby tree nets,
which run H checks.

The west strip
--------------

``make top-strip`` counts the routed vertical wires across the west strip
(382.08 um, 1,592 tracks on Metal2 and Metal4) in run A's final DEF. From y =
400 um to 1,400 um every 100 um band peaks at 68.8 to 72.6% of the tracks,
against the 70% that ``FLOORPLAN_TRACK_USE`` plans, and global route put
8,541 horizontal and 14,065 vertical tracks over the adjusted capacity inside
the strip. The strip shows no room, so it cannot narrow.

Not run or not met
------------------

Sign-off DRC, LVS, the stricter antenna deck of the kit and the other
sign-off checks were not run here. The flow's slew, capacitance and fanout
report is read but not gated. The top's SRAM branch move to tree nets was not exercised in runs
A to G, since every branch was then either early enough or too early. The
slew and fanout misses of the top and the setup misses of both levels remain.
