Integration notes
=================

Batticaloa-ICM is delivered as the hardened top ``icm_top``, which holds four
placed instances of the hardened partition ``icm_part`` and eight free-list
SRAMs. This page gives what a chip integration team needs beyond the interface
specification: the views of the release, the outline and supplies, the clock,
reset and modes, the update rate, the port budgets, the test pins with the scan and BIST maps,
and the items that are still open.

The design is not signed off. The partition passes the sign-off command. The
top meets its timing and its mutant bar and misses its outline and
completion-run goals, and the partition's port budgets are missed at some positions on the
routed top (see Open items).

Tables that carry measured figures are written by
``checks/integration_tables.py`` between the ``begin`` and ``end`` comments
of this page, and each says which run and commit it comes from. The pin order
is in a page of its own (Pin order), written by ``checks/pin_order.py``.
``make handoff-docs`` rebuilds the views and rewrites both from the final
databases.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
databases of both levels, the routed-stage ECO's results (``6_final.odb`` of
the flow variant ``eco`` and the GDS that the flow merges from it), and ends with ``manifest.txt``, which lists each file with its size
and MD5 and names the commit and the databases it was made from. The views
are not committed.

=================================  ====================  ==============================  ================================================
view                               make target           file                            checked by
=================================  ====================  ==============================  ================================================
partition GDS                      ``handoff``           ``gds/icm_part.gds``            sign-off ``drc`` and ``lvs`` of ``icm_part``
top GDS, partitions and SRAMs      ``handoff``           ``gds/icm_top.gds``             sign-off ``drc`` and ``lvs`` of ``icm_top`` on
merged in                                                                                the merged GDS
partition abstract                 ``handoff``           ``lef/icm_part.lef``            ``make pin-order-check`` (pins against the
                                                                                         routed partition), sign-off ``macros`` of the top
top abstract                       ``handoff``           ``lef/icm_top.lef``             not checked
partition Liberty, slow, fast,     ``handoff``           ``lib/icm_part_<corner>.lib``   sign-off timing of the top, which reads them,
typical                                                                                  beside ``make own-flat-timing`` on both netlists
top Liberty, slow, fast, typical   ``handoff``           ``lib/icm_top_<corner>.lib``    not checked
netlists without supplies          ``handoff``           ``verilog/<level>.v``           written from the database that sign-off
                                                                                         ``lvs`` compares with the GDS
netlists with supplies             ``handoff``           ``verilog/<level>.pg.v``        as above
parasitics, slow, fast, typical    ``handoff``           ``spef/<level>_<corner>.spef``  not compared with the sign-off extraction
constraints of each mode           ``handoff``           ``sdc/<level>_<mode>.sdc``      the files that the flow and sign-off read
pin order                          ``pin-order``         ``doc/pin_order.rst``           ``make pin-order-check``
partition budgets at the top       ``handoff-budgets``   ``work/budgets/icm_top_*.txt``  the table under Port budgets
=================================  ====================  ==============================  ================================================

Files are in ``build/handoff`` unless a folder of the repository is named.
Corners are ``slow`` (1.08 V, 125 C), ``fast`` (1.32 V, -40 C; SRAMs at
-55 C) and ``typ`` (1.20 V, 25 C).

- The partition's abstract and Liberty views are copied from
  ``build/flow-part/signoff-views``, where ``flow/scripts/views.tcl`` writes
  them for sign-off (``make part-signoff-views``) from the partition's ECO,
  one session a corner with only that corner's libraries loaded, so that the
  fast view carries the fast corner's delays. The vias are given the PDK's
  resistance first. The flow's databases carry the platform's, a tenth of it,
  and the views that the top's own flow is built from
  (``build/flow-part/views``) keep those values: they read the partition's
  clock 0.15 ns early and its outputs up to 0.56 ns early (run
  ``021-arbiter-fix``). The top's ECO and sign-off read the sign-off views. The top's views are written by the same
  script, one session a corner, with the partition's sign-off view of that
  corner loaded and the PDK's via resistance. Both read the flow constraints
  with ``timing_view`` set, which leaves out the input drivers, so no arc
  carries the slow driving cell's delay. Each is timed on the nominal
  extraction of its level.
- The abstracts block every metal layer over the whole outline
  (``write_abstract_lef -bloat_occupied_layers``).
- The netlists are written by ``flow/scripts/handoff_netlist.tcl``. The
  netlist without supplies leaves out every cell without a signal pin. The one
  with supplies keeps all cells but the fillers, which hold no device.
- The parasitics are written by ``flow/scripts/handoff_spef.tcl``, which
  extracts with the platform's rules and the PDK's via resistance. The
  typical file is that extraction.
  Sign-off reads the slow corner with the maximum RC and the fast corner with
  the minimum RC, so the slow and fast files carry the same values with the
  capacitance unit scaled by 1.12 and 0.88. Resistance is not scaled. The
  partition's file serves every instance, read with
  ``read_spef -path u_part<p>``.
- The mode files are ``func``, ``bist`` and ``shift``. Each sources
  ``<level>_ports.sdc`` from its own folder (the partition's also
  ``icm_part_allocator.sdc``, the allocator outputs' budget) and the sign-off command's
  ``sdc.tcl``, whose ``at_mean_arrival`` places the port budgets at the
  mean clock arrival of the level's registers. ``<level>_flow.sdc`` is the
  one the flow repairs with, all modes at once.

The last runs of the checks named above are those of release 1.6 (run
``032-release``): the whole runs of both levels on a clean clone beside the
project's checkout, on the layouts of release 1.5, whose own checks (run
``031-release``) ran on the same databases. The partition ends SIGNOFF PASS,
and the top passes every check but the outline and completion-run goals,
which stay open. The own checks pass, the port budget check with its misses
listed as open. A release is made from the databases of its own sign-off run,
and the manifest names the databases that its views came from. The top's
sign-off slack on the partition's views (+0.198 ns setup, +0.149 ns hold) and
flat timing on both netlists (registers +0.156 ns setup and +0.098 ns hold,
ports +0.391 ns and +0.161 ns) are not figures of the same paths, so the
views were not compared with flat timing
path by path. The top's abstract and Liberty views and the hand-off
parasitics have not been compared with anything.

Outline and keep-outs
---------------------

The partitions are stacked from ``u_part0`` in the south to ``u_part3`` in
the north, all in one orientation, between a west strip that holds the
request station and an east strip that holds the free-list SRAMs, the
allocator and the egress.

.. begin outline, generated by checks/integration_tables.py

Read from the routed DEFs of both levels and the top's hand-off abstract by ``checks/integration_tables.py`` at commit ``ee3f24d``.

========================================  ================================
item                                      value
========================================  ================================
``icm_top`` die                           4,156.80 x 1,776.60 um, 7.38 mm2
``icm_part`` outline                      3,562.56 x 438.48 um, 1.562 mm2
partition orientation                     N
west strip, east strip                    295.20 um, 299.04 um
channels between partitions               7.56 um, 7.56 um, 7.56 um
abstract obstructions beyond the outline  0.63 um at most
``u_part0`` origin                        295.20, 0.00 um
``u_part1`` origin                        295.20, 446.04 um
``u_part2`` origin                        295.20, 892.08 um
``u_part3`` origin                        295.20, 1,338.12 um
========================================  ================================

.. end outline

No halo is defined around the block. Nothing may be routed over it on any
layer, and the obstructions of its abstract reach past the outline by the
figure given above, which a neighbour that abuts the block must keep clear.
Inside, each SRAM has a keep-out of 2 um on its pin edge and 10 um on its other
sides, and the SRAM power grids a halo of 1 um.

Power
-----

There is one supply, VDD at 1.20 V nominal, with ground VSS.

==============  =========  ================================================================
level           layer      supply pins
==============  =========  ================================================================
``icm_part``    TopMetal1  north-south stripes, 2.2 um wide, pitch 37.8 um, offset 13.6 um
``icm_top``     TopMetal2  east-west stripes, 4.0 um wide, in VDD and VSS pairs 2.0 um
                           apart, across the whole die
==============  =========  ================================================================

The partition has Metal1 rails and TopMetal1 stripes, and Metal5 straps that
cross its SRAMs' Metal4 supply columns. The top has its own Metal1 rails, a
TopMetal1 mesh whose stripes line up with the partitions' and join them in
the channels, and the TopMetal2 stripes. Their pitch is one twelfth of the
partition pitch, so that one VDD and VSS pair runs along every channel. The
TopMetal2 stripes cross the partitions' TopMetal1 pins and join them there.

The chip's grid must join the top's TopMetal2 stripes. TopMetal2 is the
highest layer of the PDK, so the supply is brought onto the stripes at the
west and east edges, where they end, or by connections placed on them. The
sign-off command feeds a block's supply over its pins on their highest layer,
so the top's measured drop assumes that every TopMetal2 stripe is held at the
supply along its whole length. The chip's own drop up to the stripes is not
part of the block's share.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add:

=============  =====  =========  ====================================
level          limit  measured   run
=============  =====  =========  ====================================
``icm_part``   1.5%   0.06%      sign-off ``ir``, commit ``acb4729``,
                                 run 014
``icm_top``    1.5%   0.11%      sign-off ``ir``, commit ``acb4729``,
                                 run 014
=============  =====  =========  ====================================

Clock
-----

``clk`` enters on the south edge under the west strip and clocks every
register and SRAM. The chip must deliver it at 150 MHz in the functional and
BIST modes and at up to 25 MHz in shift mode. The top's views carry the
block's insertion delay in their arcs, and every port budget counts from the
mean clock arrival at the level's registers, so the chip's tree should
balance the block at that mean.

Every SRAM is clocked from an early branch, 0.4 to 0.8 ns ahead of the mean
arrival at the registers of its own bank, because its inputs need up to
1.05 ns of hold at the slow corner. These branches are inside the block and
need nothing from the chip.

.. begin clock, generated by checks/integration_tables.py

Figures at the slow corner from ``make own-clock-tree`` (``checks/own_clock_tree.tcl``), in ns from the level's clock pin, gathered by ``checks/integration_tables.py`` at commit ``ee3f24d``. The SRAM lead counts from the mean arrival at the registers of the SRAM's own bank. The layouts were:

- icm_part: 6_final.odb of 2026-12-26 15:35, parasitics: extracted with rcx_patterns.rules and the kit's via resistance
- icm_top: 6_final.odb of 2026-12-26 15:44, parasitics: extracted with rcx_patterns.rules and the kit's via resistance

======================  =====  =====  =====  =====  =====  =====  ==============
registers of            count  min    mean   max    skew   SRAMs  SRAM lead
======================  =====  =====  =====  =====  =====  =====  ==============
icm_part                6839   1.856  1.951  2.124  0.268  4      0.573 to 0.742
icm_top                 2764   2.898  3.047  3.338  0.440  8      0.514 to 0.709
``u_part0`` in icm_top  6839   3.153  3.248  3.421  0.268  4      0.573 to 0.742
``u_part1`` in icm_top  6839   3.082  3.177  3.350  0.268  4      0.573 to 0.742
``u_part2`` in icm_top  6839   3.020  3.115  3.288  0.268  4      0.573 to 0.742
``u_part3`` in icm_top  6839   3.026  3.120  3.294  0.268  4      0.573 to 0.742
======================  =====  =====  =====  =====  =====  =====  ==============

.. end clock

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-stage synchronizer in the top, which ``test_mode`` bypasses. It must be
held low for at least four cycles of a running ``clk`` (interface
specification, Reset section). After its release the banks clear their
contexts and links, and the credits return about 260 cycles later.

The requesters and the dispatch and completion engine share ``rst_n`` with
the block. The requesters clear their credit counters while it is low, and
the block returns the credits once after each reset. A requester may use a
credit in the cycle it arrives, so the path from ``req_credit`` to the
requester's request register is part of the requester's timing, within the
west edge budget below.

Modes
-----

=======  ===========  =============  ========  ===============================================
mode     ``scan_en``  ``test_mode``  period    entered by
=======  ===========  =============  ========  ===============================================
func     0            0              6.667 ns  reset
bist     0            0              6.667 ns  a rising level on ``mbist_start``, or a CONFIG
                                               write of 1 to BIST_CTRL[0]
shift    1            1              40 ns     the tester
=======  ===========  =============  ========  ===============================================

A BIST run started by ``mbist_start`` destroys every context and allocation
without waiting for the tags to be released. It serves boot and the tester.
A run started by a CONFIG packet is refused while any tag is allocated.
Outside the tester, ``test_mode`` and ``scan_en`` must be held at 0.

Update rate
-----------

Each bank takes one operation every two cycles while its requests come, so the
block takes 4,000 in 1,000 cycles when they spread over the eight banks. The
link SRAM of a bank serves two accesses in that time, and the removal of a tag
from the middle of its timer list needs a link read and two link writes. A run
of completions of such tags therefore goes at two updates in three windows,
below the rate that the requirements ask for, and the dispatch and completion
engine must plan with 2,667 updates in 1,000 cycles for the block while only
completions arrive. Queued writes to one word are merged, which gives a little
more in practice. The figures are those of the sign-off bench in run
``029-release``:

======================================================  ==============================
traffic over all eight banks                            updates in 1,000 cycles
======================================================  ==============================
workload mix                                            4,000
NEW and COMPLETE, a random active tag completed         3,999
NEW and COMPLETE, the newest active tag completed       3,987 (worst bank 496)
COMPLETE only, each naming the head of its list         4,000 (150 a bank in 300 cycles)
COMPLETE only, in random order                          2,769
======================================================  ==============================

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its own
level. Input budgets are the latest (``max``) and earliest (``min``) arrival
that the level allows at its pins. Output budgets are the delay that the
paths beyond the pins may take before the next edge (``max``), and the delay
below which they must not fall (``min``). The top's own budgets are the
specification's, by edge, and the same in all three modes:

=====  ==================================================  ================  ================
edge   ports                                               input max, min    output max, min
=====  ==================================================  ================  ================
west   ``req_valid``, ``req_data`` in, ``req_credit`` out  2.7 ns, 0.1 ns    2.7 ns, 0.0 ns
east   ``rsp_ready`` in, ``rsp_valid``, ``rsp_data`` out   3.3 ns, 0.1 ns    3.3 ns, 0.0 ns
south  clock aside, all test, BIST and reset pins          2.7 ns, 0.1 ns    2.7 ns, 0.0 ns
=====  ==================================================  ================  ================

The west figure is set by the adjacent engines and the east figure by the
crossing of a top channel. The south pins take the west figure. The locked
limits bind the west and east figures in the functional and BIST modes, and
the sign-off configuration binds the west figure for every other port and
mode. ``rst_n`` also has a bound of two cycles of the mode's clock on its
assertion, and no hold check.

The partition has one set of budgets for all four positions. Each maximum is
set by the farthest position and each minimum by the nearest one, as the
partition's port constraints state. Input budgets allow 3.5 ns and 0.1 ns on
both sides, which leaves 2.967 ns of the cycle inside the partition after the
setup uncertainty. Output budgets allow 3.0 ns on the west side (credits and
BIST status) and 3.5 ns on the east side (responses, release ports and scan),
with a minimum of 0.0 ns on both. The allocator outputs ``alloc_take`` allow
5.2 ns (``flow/constraints/icm_part_allocator.sdc``); the partition's flow lays
them out on 3.5 ns, and its routed-stage ECO and sign-off hold them to 5.2 ns.
These are the first budgets of the implementation plan, on which the released
partition is laid out and signed off. The plan (Port budgets) derives a new set
from what each side spends, which is not yet in the constraints.

``make own-port-budgets`` (``checks/port_budgets.py``) judges the table below:
every figure of every pin at each of the four positions must hold its group's
budget. The test pins ``scan_en``, ``scan_in`` and ``scan_out`` carry data
only while ``scan_en`` is 1, so their rows (``test``) are judged in shift mode
alone; the other pins are judged in the functional and BIST modes. A miss
passes the check only while ``signoff/pending`` lists it, and
``make own-port-budgets-damaged`` shows that a pin figure made 10 ns late
fails it. The table gives the figure that the routed top presents at each
position, the margin at the worst position, and the pin where the budget
binds. A positive margin means that the budget holds there.

Where the table shows a miss, the partition's sign-off assumed a budget that
the routed top does not keep. The top's own sign-off reads the partition's
views, which carry the real delays behind each pin, so a miss shows in the
top's slack only once those delays use up the rest of the cycle. A changed
partition must not count on a budget that is missed here.

.. begin budgets, generated by checks/integration_tables.py

Measured on the routed top in each mode, with the partition's views and the top's hand-off parasitics of each corner (``make handoff-budgets``, ``flow/scripts/handoff_budgets.tcl``), judged by ``checks/port_budgets.py`` and gathered by ``checks/integration_tables.py`` at commit ``ee3f24d``. Each group is judged in the modes in which its pins carry data, and the figure at a position is the worst over its pins and those modes. Figures are in ns from the mean clock arrival at the partition's registers at that position. It is taken as the arrival at the instance's clock pin and the partition's own mean insertion delay (1.997 ns at the slow corner and 0.903 ns at the fast one, from the routed partition), which gives 3.377, 3.306, 3.313, 3.320 ns at the slow corner and 1.500, 1.480, 1.476, 1.486 ns at the fast corner for ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3`` in the functional mode.

=================  ======================  ==========  ===========  ===========  ===========  ===========  ===========  ===============  ==========================
ports              figure                  modes       budget (ns)  ``u_part0``  ``u_part1``  ``u_part2``  ``u_part3``  margin           binds at
=================  ======================  ==========  ===========  ===========  ===========  ===========  ===========  ===============  ==========================
west inputs        latest arrival, slow    func, bist  max 3.5      4.412        4.339        4.144        4.211        missed by 0.912  ``u_part0/req_data[661]``
west inputs        earliest arrival, fast  func, bist  min 0.1      0.036        0.037        0.022        0.003        missed by 0.097  ``u_part3/req_data[658]``
west outputs       output delay, slow      func, bist  max 3        4.985        4.983        4.994        4.893        missed by 1.994  ``u_part2/req_credit[6]``
west outputs       hold delay, fast        func, bist  min 0        0.222        0.100        0.161        0.217        +0.100           ``u_part1/mbist_fail[0]``
east inputs        latest arrival, slow    func, bist  max 3.5      2.221        1.739        1.953        1.615        +1.279           ``u_part0/rsp_ready``
east inputs test   latest arrival, slow    shift       max 3.5      3.466        3.741        3.869        3.842        missed by 0.369  ``u_part2/scan_in[0]``
east inputs        earliest arrival, fast  func, bist  min 0.1      0.115        0.125        0.120        0.088        missed by 0.012  ``u_part3/alloc_valid[1]``
east inputs test   earliest arrival, fast  shift       min 0.1      0.169        0.115        0.120        0.166        +0.015           ``u_part1/scan_in[9]``
east outputs       output delay, slow      func, bist  max 3.5      4.698        4.571        4.480        4.885        missed by 1.385  ``u_part3/rel_valid[1]``
east outputs test  output delay, slow      shift       max 3.5      4.198        5.208        5.268        4.852        missed by 1.768  ``u_part2/scan_out[6]``
east outputs       hold delay, fast        func, bist  min 0        0.094        0.080        0.087        0.090        +0.080           ``u_part1/rsp_data[41]``
east outputs test  hold delay, fast        shift       min 0        0.002        0.022        0.257        0.319        +0.002           ``u_part0/scan_out[0]``
allocator outputs  output delay, slow      func, bist  max 5.2      4.555        4.534        4.402        4.509        +0.645           ``u_part0/alloc_take[1]``
=================  ======================  ==========  ===========  ===========  ===========  ===========  ===========  ===============  ==========================

7 of 13 budget figures are missed at one position or more.

Pins that no path of their modes reaches at the top are left out: 24 pin figures of west inputs (max); 24 pin figures of west inputs (min); 4 pin figures of east inputs test (max); 4 pin figures of east inputs test (min); 16 pin figures of east outputs (max); 16 pin figures of east outputs (min).

.. end budgets

Test pins and scan chains
-------------------------

All test pins are on the south edge: ``scan_en``, ``test_mode``, the 46
``scan_in`` and ``scan_out`` bits, ``mbist_start``, ``mbist_done`` and the 24
``mbist_fail`` bits. The pins of chains 40 to 42, which hold the west strip's
registers, stand under the west strip beside ``clk``, ``rst_n`` and the BIST
pins. All other scan pins, ``scan_en`` and ``test_mode`` stand under the east
strip. Their places are in the pin order.

``scan_en`` = 1 and ``test_mode`` = 1 select shift. Chains are stitched by
location after global placement and hold at most 800 flip-flops. Chain
``10p + c`` of the top is chain ``c`` of partition ``u_part<p>``, which is
the same in all four instances. A chain shifts without inversion from its
``scan_in`` to its ``scan_out`` bit.

.. begin chains, generated by checks/integration_tables.py

Lengths are read from the flow's chain reports (``scan_chains.rpt``) of both levels by ``checks/integration_tables.py`` at commit ``ee3f24d``. The longest chain holds 684 flip-flops, against 800 at most. Every chain traced through the routed netlists by ``make own-scan-chains`` has the same length and no inversion.

=====  =================================  ========  ===========  ===============================  ==========
chain  top pins                           level     instance     partition pins                   flip-flops
=====  =================================  ========  ===========  ===============================  ==========
0      ``scan_in[0]``, ``scan_out[0]``    icm_part  ``u_part0``  ``scan_in[0]``, ``scan_out[0]``  683
1      ``scan_in[1]``, ``scan_out[1]``    icm_part  ``u_part0``  ``scan_in[1]``, ``scan_out[1]``  684
2      ``scan_in[2]``, ``scan_out[2]``    icm_part  ``u_part0``  ``scan_in[2]``, ``scan_out[2]``  684
3      ``scan_in[3]``, ``scan_out[3]``    icm_part  ``u_part0``  ``scan_in[3]``, ``scan_out[3]``  684
4      ``scan_in[4]``, ``scan_out[4]``    icm_part  ``u_part0``  ``scan_in[4]``, ``scan_out[4]``  684
5      ``scan_in[5]``, ``scan_out[5]``    icm_part  ``u_part0``  ``scan_in[5]``, ``scan_out[5]``  684
6      ``scan_in[6]``, ``scan_out[6]``    icm_part  ``u_part0``  ``scan_in[6]``, ``scan_out[6]``  684
7      ``scan_in[7]``, ``scan_out[7]``    icm_part  ``u_part0``  ``scan_in[7]``, ``scan_out[7]``  684
8      ``scan_in[8]``, ``scan_out[8]``    icm_part  ``u_part0``  ``scan_in[8]``, ``scan_out[8]``  684
9      ``scan_in[9]``, ``scan_out[9]``    icm_part  ``u_part0``  ``scan_in[9]``, ``scan_out[9]``  684
10     ``scan_in[10]``, ``scan_out[10]``  icm_part  ``u_part1``  ``scan_in[0]``, ``scan_out[0]``  683
11     ``scan_in[11]``, ``scan_out[11]``  icm_part  ``u_part1``  ``scan_in[1]``, ``scan_out[1]``  684
12     ``scan_in[12]``, ``scan_out[12]``  icm_part  ``u_part1``  ``scan_in[2]``, ``scan_out[2]``  684
13     ``scan_in[13]``, ``scan_out[13]``  icm_part  ``u_part1``  ``scan_in[3]``, ``scan_out[3]``  684
14     ``scan_in[14]``, ``scan_out[14]``  icm_part  ``u_part1``  ``scan_in[4]``, ``scan_out[4]``  684
15     ``scan_in[15]``, ``scan_out[15]``  icm_part  ``u_part1``  ``scan_in[5]``, ``scan_out[5]``  684
16     ``scan_in[16]``, ``scan_out[16]``  icm_part  ``u_part1``  ``scan_in[6]``, ``scan_out[6]``  684
17     ``scan_in[17]``, ``scan_out[17]``  icm_part  ``u_part1``  ``scan_in[7]``, ``scan_out[7]``  684
18     ``scan_in[18]``, ``scan_out[18]``  icm_part  ``u_part1``  ``scan_in[8]``, ``scan_out[8]``  684
19     ``scan_in[19]``, ``scan_out[19]``  icm_part  ``u_part1``  ``scan_in[9]``, ``scan_out[9]``  684
20     ``scan_in[20]``, ``scan_out[20]``  icm_part  ``u_part2``  ``scan_in[0]``, ``scan_out[0]``  683
21     ``scan_in[21]``, ``scan_out[21]``  icm_part  ``u_part2``  ``scan_in[1]``, ``scan_out[1]``  684
22     ``scan_in[22]``, ``scan_out[22]``  icm_part  ``u_part2``  ``scan_in[2]``, ``scan_out[2]``  684
23     ``scan_in[23]``, ``scan_out[23]``  icm_part  ``u_part2``  ``scan_in[3]``, ``scan_out[3]``  684
24     ``scan_in[24]``, ``scan_out[24]``  icm_part  ``u_part2``  ``scan_in[4]``, ``scan_out[4]``  684
25     ``scan_in[25]``, ``scan_out[25]``  icm_part  ``u_part2``  ``scan_in[5]``, ``scan_out[5]``  684
26     ``scan_in[26]``, ``scan_out[26]``  icm_part  ``u_part2``  ``scan_in[6]``, ``scan_out[6]``  684
27     ``scan_in[27]``, ``scan_out[27]``  icm_part  ``u_part2``  ``scan_in[7]``, ``scan_out[7]``  684
28     ``scan_in[28]``, ``scan_out[28]``  icm_part  ``u_part2``  ``scan_in[8]``, ``scan_out[8]``  684
29     ``scan_in[29]``, ``scan_out[29]``  icm_part  ``u_part2``  ``scan_in[9]``, ``scan_out[9]``  684
30     ``scan_in[30]``, ``scan_out[30]``  icm_part  ``u_part3``  ``scan_in[0]``, ``scan_out[0]``  683
31     ``scan_in[31]``, ``scan_out[31]``  icm_part  ``u_part3``  ``scan_in[1]``, ``scan_out[1]``  684
32     ``scan_in[32]``, ``scan_out[32]``  icm_part  ``u_part3``  ``scan_in[2]``, ``scan_out[2]``  684
33     ``scan_in[33]``, ``scan_out[33]``  icm_part  ``u_part3``  ``scan_in[3]``, ``scan_out[3]``  684
34     ``scan_in[34]``, ``scan_out[34]``  icm_part  ``u_part3``  ``scan_in[4]``, ``scan_out[4]``  684
35     ``scan_in[35]``, ``scan_out[35]``  icm_part  ``u_part3``  ``scan_in[5]``, ``scan_out[5]``  684
36     ``scan_in[36]``, ``scan_out[36]``  icm_part  ``u_part3``  ``scan_in[6]``, ``scan_out[6]``  684
37     ``scan_in[37]``, ``scan_out[37]``  icm_part  ``u_part3``  ``scan_in[7]``, ``scan_out[7]``  684
38     ``scan_in[38]``, ``scan_out[38]``  icm_part  ``u_part3``  ``scan_in[8]``, ``scan_out[8]``  684
39     ``scan_in[39]``, ``scan_out[39]``  icm_part  ``u_part3``  ``scan_in[9]``, ``scan_out[9]``  684
40     ``scan_in[40]``, ``scan_out[40]``  icm_top   top logic    \-                               323
41     ``scan_in[41]``, ``scan_out[41]``  icm_top   top logic    \-                               323
42     ``scan_in[42]``, ``scan_out[42]``  icm_top   top logic    \-                               323
43     ``scan_in[43]``, ``scan_out[43]``  icm_top   top logic    \-                               598
44     ``scan_in[44]``, ``scan_out[44]``  icm_top   top logic    \-                               598
45     ``scan_in[45]``, ``scan_out[45]``  icm_top   top logic    \-                               599
=====  =================================  ========  ===========  ===============================  ==========

.. end chains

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

A run must end within 4,000 cycles, the boot self-test budget. On the RTL the
bench run ``bist`` measures 2,830 cycles from a start by ``mbist_start`` and
2,831 from a start by packet, each counted from the start decision to
``mbist_done`` (interface specification, Memory BIST section).

.. begin bist, generated by checks/integration_tables.py

On the routed netlists of both levels, a run started by ``mbist_start`` raises ``mbist_done`` 2,831 cycles after the edge that samples ``mbist_start``, with ``mbist_fail`` = 000000 (``make own-bist``, read by ``checks/integration_tables.py`` at commit ``ee3f24d``), on these layouts:

- icm_part: 6_final.odb of 2026-12-26 15:35, parasitics: extracted with rcx_patterns.rules and the kit's via resistance
- icm_top: 6_final.odb of 2026-12-26 15:44, parasitics: extracted with rcx_patterns.rules and the kit's via resistance

.. end bist

Open items
----------

Each item that is not met stands in ``signoff/pending`` with its figure.

.. begin pending, generated by checks/integration_tables.py

These are the rows of ``signoff/pending``, copied by ``checks/integration_tables.py`` at commit ``ee3f24d``.

- ``icm_top:goals:die_area_um2``: 7.38 mm2 (7,384,971 um2, 4,156.80 x 1,776.60 um) against at most 7,000,000 um2, RTL of 3941ce9 (run 029-release; 7.27 mm2 on the RTL of 9fe4c7d, runs 023-eco and 024-stack-stride): the partition grew by 64.32 um to 3,562.56 um wide, since its synthesis gives 683,116 um2 of cells (665,640 on the RTL of 9fe4c7d) at the same 62% utilization; the cells and SRAMs alone need about 7.0 mm2 at 62%, the request corridor is sized by its 885 nets at 72% of the Metal2 and Metal4 tracks (295.20 um), and the channels take 0.08 mm2; three attempts (partition RTL in runs 007 and 013, the floorplan and corridor in run 013) left it open
- ``floorplan_icm_top_die_area``: 7.38 mm2 (4,156.80 x 1,776.60 um) against the 7 mm2 outline, RTL of 3941ce9 (run 029-release; 4,092.48 um wide on the RTL of 9fe4c7d, run 024-stack-stride); the floor of cells and SRAMs at 62% is about 7.0 mm2 and the corridor and channels come on top
- ``port_budgets_west_inputs_max``: 4.412 ns at u_part0/req_data[661] against 3.5 ns, on the routed top of run 031-release (4.027 ns in run 029-release, 4.697 ns in run 024-stack-stride; the top's side: the station's registers drive the request pins through chains of small buffers); three attempts left it open: a slew limit in the flows (run 025-slew-limit), and two derived budget sets with the top's flow timed by the budgets (run 026-budgets), on which the re-laid-out partition and top missed setup by 0.527 and 1.472 ns (first set) and by 2e-05 ns at one partition endpoint with the top's final report stopped on a ground rail segment without a via (second set), and by 0.221 and 3.331 ns with that row kept free
- ``port_budgets_west_inputs_min``: 0.003 ns at u_part3/req_data[658] against 0.1 ns, run 031-release (-0.283 ns in run 029-release, -0.180 ns in run 024-stack-stride); attempts as for port_budgets_west_inputs_max
- ``port_budgets_west_outputs_max``: 4.994 ns at u_part2/req_credit[6] against 3.0 ns, run 031-release (4.770 ns in run 029-release, 4.402 ns in run 024-stack-stride; the route from the credit pins to the top's req_credit ports, which carry 2.7 ns of output delay, and stages of the BIST sequencer after the BIST result pins); attempts as for port_budgets_west_inputs_max
- ``port_budgets_east_inputs_min``: 0.088 ns at u_part3/alloc_valid[1] against 0.1 ns, run 031-release (-0.093 ns in run 029-release, -0.032 ns in run 024-stack-stride); attempts as for port_budgets_west_inputs_max
- ``port_budgets_east_inputs_test_max``: 3.869 ns at u_part2/scan_in[0] in shift mode against 3.5 ns, run 031-release (5.101 ns in run 029-release, 3.966 ns in run 024-stack-stride); attempts as for port_budgets_west_inputs_max
- ``port_budgets_east_outputs_max``: 4.885 ns at u_part3/rel_valid[1] against 3.5 ns, run 031-release (3.912 ns in run 029-release, 4.551 ns in run 024-stack-stride; an allocator slice's free-count logic after the pin); attempts as for port_budgets_west_inputs_max
- ``port_budgets_east_outputs_test_max``: 5.268 ns at u_part2/scan_out[6] in shift mode against 3.5 ns, run 031-release (4.746 ns in run 029-release, 5.013 ns in run 024-stack-stride); attempts as for port_budgets_west_inputs_max
- ``icm_top:goals:bench_burst_updates_per_kcycle``: 2,769 updates per 1,000 cycles in the newcomplete run's completion burst (COMPLETE only, random active tags) against at least 3,960, run 028-update-rate: a removal from the middle of a timer list needs a link read and two link writes, and a bank's single-port link SRAM serves two accesses a window, so such a run goes at two updates in three windows (2,667) and merged queued writes add the rest; reaching one update a window needs a second link port or the next and previous pointers in memories of their own, which the floorplan of 24 SRAMs does not have; the integration notes (Update rate) give the figure to plan with, and the newcomplete run fails below 2,667
- ``flow_icm_part_setup_slow``: -0.281 ns (TNS -2.135 ns) in the partition flow's own final report, run 028-update-rate, RTL of 3941ce9; the routed-stage ECO, whose layout is delivered, ends at +0.125 ns in its final report and +0.096 ns on the kit's via resistance, so only the flow's intermediate database misses
- ``flow_icm_part_overflow``: 3 tracks over the adjusted capacity on 3 gcell edges after the partition flow's last global route, run 028-update-rate; the detailed route ends with no router marker and the ECO's route check finds none

.. end pending

The port budgets' rows (``port_budgets_*``) are the misses of
``make own-port-budgets`` under Port budgets above; runs ``025-slew-limit``
and ``026-budgets`` record the three attempts that left them open.

Known weaknesses
~~~~~~~~~~~~~~~~

These hold for the layouts of this release and are not covered by a failing
check:

- The flow's databases carry the layout tool's via resistance, a tenth of the
  kit's, so the flow's own timing, its repairs and the views that the top is
  built from read long wires fast. The routed-stage ECO repairs each level on
  the kit's values, with a setup margin of 0.1 ns (partition) and 0.5 ns
  (top), a slew limit of 0.6 ns (partition) and 2.0 ns (top), and long
  crossing nets widened at the top (run ``023-eco``). These settings were
  found on two builds and are not proved for another layout.
- The top is laid out from the views of the partition's own flow, not from
  those of its ECO; the pins and the abstract are the same, and the top's ECO
  and sign-off read the ECO's views.
- The top's synthesis reads the partition's timing views, so any change of the
  partition's layout gives the top a new netlist and placement, and both levels
  then move by up to 3 ns of slack (runs ``024-stack-stride`` and
  ``026-budgets``). The 1,500 um repeater limit of the top's placement repair
  was found on one build.
- The partition flow's last global route ends 3 tracks over the adjusted
  capacity; its detailed route then ends with no violation.
- The ECO's incremental global routes end over capacity in places (up to
  4,702 tracks before the top's widening round's detailed route), which its
  detailed routes then clear with no violation.
- Thin margins: the partition's setup slack at sign-off is +0.087 ns.
- The top's tree is built for its own registers, and each partition's clock
  pin is fed by a branch of its own, balanced after routing by one cell ahead
  of the pin (run ``030-partition-clocks``). The balance is measured on the
  partition's flow views at the slow corner and leaves up to 0.05 ns ahead
  and about 0.1 ns behind; the outputs' minimum budget in shift mode holds
  with 0.002 ns to spare at ``u_part0``.
- The ECO cuts a long net that stays slow after widening with a buffer in the
  first row beyond an end of its longest wire. It was written on two builds
  of this release, which had one and five such nets, each a 5 to 6 mm route
  through a channel other than the nearest one. A net with no row within
  150 um of those ends is left as it is.
- The partition's reset tree (``flow/scripts/reset_tree.tcl``) and the ECO's
  delay-cell removal and area price were found on the builds of run
  ``028-update-rate`` and are not proved for another layout.
- The testbench's twelve runs take 34.1 s (partition) and 41.8 s (top) of
  simulator CPU time together in the whole runs, and 32.1 to 38.2 s alone;
  the top's figure is above the 40 s that the sign-off command asks for,
  which makes its gate-level and mutant runs slow. The figure rises with the
  checks that run beside the bench.
- The testbench's clock has a constant period of 6.667 ns, and a run given
  another ``+period_ns`` fails, because a delay computed at run time makes
  the simulator evaluate the design's registers in its active region at about
  twice the time per cycle.
- The ``queuefill`` test checks the order in which bank 0 takes a READ and
  COMPLETEs at the write queue's filling threshold. It rests on the
  pipeline's timing (pushes three edges after issue, one queue pop in each
  cycle without a link read, the nominee turn) as well as on the plan's
  preference, so a change of that timing fails it on a correct design.
- The testbench's figures depend on the order in which the simulator resumes
  concurrent test processes at one edge, so another simulator can draw other
  traffic. A new clock source in the testbench changed that order in the
  four-state simulator, whose hazards run then failed an RTL assertion on an
  unknown push address of an idle cycle; the assertion has read no push
  address since ``4e91cad``.
- The bench allows 64 cycles for a freed index to return to its free list,
  against the interface specification's bound of 18.
- The top's reset trunk from the synchronizer also feeds every partition's
  ``rst_n``; a minimum budget on those pins that the top must meet pads the
  trunk and breaks the top's own recovery paths (run ``026-budgets``).
- Survivors of the partition's draw of release 1.4 (27 of 30 and 18 of 20
  caught, both above their bars): a link word's next-group merge flag stuck at
  0 in the link read's parity check, ``form[55]`` stuck at 0 in the forming
  cycle's opcode case, bit 3 of a slot's residual stuck at 0 where a head is
  removed, and in the control draw the write queue's merge of a second push
  into the first one's entry inverted (two pushes to one word in a cycle,
  which valid lists never make) and ``drained`` stuck at 1, since no run
  starts BIST while a bank's link write queue is full. No better test was
  written for them in this release.
- The third review's case 5 (slot index registers without reset) is run from
  random register values on the RTL by ``make random-start-bench``; its
  patched copy also fails in four states, so the run shows that it fails on a
  bad design, not that the random values reach every register.
- The top's mutant draw at a longer time-out (``patience`` 16) decided
  nothing: the command's equivalence step for survivors 14 and 25 keeps its
  own CPU limit of 20 s (``runs/bench.rst``).
