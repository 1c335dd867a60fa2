Arbiter fix for the walk's latency miss, and the flow's via resistance
=====================================================================

The ``longwalk`` run showed requests to a walking bank waiting 54 to 57
cycles while a NEW was held back by the walk (``runs/bench.rst``). The fix
took a held NEW out of the arbiter's urgency (commit ``c503656``). Bench,
four-state bench, unit benches and both mutant draws passed on it, and
``make long-bench`` gave 6 to 10 cycles. This record covers the rebuild of
both levels that followed, why the fix was held back, and a fault of the
flow's parasitics that the diagnosis found.

Sign-off at 0966c67
-------------------

``make signoff`` on a clean clone of ``0966c67`` (RTL with the fix) stopped
on the partition's slack. Every other partition check that had finished
passed (lock, design, size, placement, structure, grid, antenna, bench,
crossings, macros, parasitics, electrical, equiv, corners, coverage,
routing, exceptions, constrained, clocks, sdc, gatesim, power). The run was
stopped before the top.

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 108 s
         fail setup/func/slow_1p08V_125C: -0.24447 ns (at least 0), g_bank[1].u_bank.u_context_sram.rdata[57]$_DFFE_PP_/Q to g_bank[1].u_bank.context_din[63]$_DFF_P_/D; 51 of 14288 endpoints miss, by 3.34 ns in all

The worst path runs through ``rebuffer17166``, a size-1 buffer that drives
775 um of wire (208 fF) with a 1.31 ns edge, and the XNOR behind it takes
1.21 ns more. The flow's routed repair had read the same layout at +0.021 ns
and stopped there, each further round undone for too little gain. The fix
changes no logic on these paths, so the new RTL only moved bank 1's cells,
and the partition's margin of +0.059 ns (run ``019-rail-stacks``) did not
absorb the move.

Cause of the gap between the flow and sign-off
----------------------------------------------

Sign-off extracts with the kit's via resistance. The platform's RC script,
which the flow sources in every stage, sets Via1 to Via4 at 2 ohm, TopVia1 at
0.4 and TopVia2 at 0.22, a tenth of the kit's technology LEF (20, 4 and 2.2
ohm), and the flow's databases keep those values. Every extraction of the
project read them: the routed repair, the partition's timing views that the
top is built and signed off with, the hand-off parasitics and the own flat
timing. The margins of the routed repair (0.35 ns in the partition, 0.3 ns
at the top) had been sized against that gap without its cause being known.

``flow/scripts/kit_vias.tcl`` gives the cut layers the kit's resistance
again, read from the kit's technology LEF, before each extraction.

Trials on the partition at 0966c67
----------------------------------

Each trial is a full partition build and ``signoff run --only
slack,electrical``.

=====================================  ===============  ============  ===========
trial                                  repair's slack   sign-off      endpoints
=====================================  ===============  ============  ===========
as built                               +0.021 ns        -0.244 ns     51
size-1 drivers over 600 um to size 2   +0.021 ns        -0.189 ns     35
kit via resistance                     -0.006 ns        -0.065 ns     14
kit vias, rounds for any gain          -0.006 ns        -0.065 ns     14
kit vias, every net extracted exactly  -0.035 ns        -0.132 ns     14
=====================================  ===============  ============  ===========

With the kit's vias the repair saw the paths that sign-off fails (it started
from -0.549 ns and -8.144 ns in total) and took the miss from -0.244 to
-0.065 ns. Its rounds then stopped short, because sizing and buffering no
longer shortened the long wires of bank 1. The rest of the gap is the slow
corner, for which sign-off takes the nominal rules' capacitance times 1.12.
No trial closed the partition, so the fix is held back, the RTL stays at
``ca98c95`` and the miss stays listed.

The same repair on the kit's vias, on the RTL of ``ca98c95`` and the
placement of run ``019-rail-stacks``, ended at -0.221 ns (9 endpoints)
against +0.059 ns with the platform's vias, so the routed repair of both
levels keeps the platform's values and its margins of 0.35 and 0.3 ns.

On the fix's RTL the partition's control mutant 106 survived the draw. The
term that it removes is zero whenever the wheel reads it, because a bank
issues only in every other cycle and a step is in the first stage only in
the cycles between. The equivalence checker proved the mutant equal to the
unchanged RTL from reset (exit 0 in 383 s, patch not kept, since the fix
waits).

The signed-off layouts read with the kit's vias
-----------------------------------------------

The partition of run ``019-rail-stacks`` was written out again as timing
views with the kit's via resistance. Against its delivered views:

=======================================  ==============  ==============
figure, slow corner                      delivered view  kit via view
=======================================  ==============  ==============
mean register clock arrival              1.712 ns        1.864 ns
``rsp_data[29]`` clock to output,        2.985 ns        3.544 ns
smallest slew and load
clock-to-output arcs, mean increase      \-              +0.511 ns
setup arcs, mean change                  \-              -0.124 ns
=======================================  ==============  ==============

The top of run ``019-rail-stacks`` then fails sign-off's slack and
electrical checks when it reads those views:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 20 pins over; worst antenna_edge_2200/A 2.717 ns (at most 2.507), antenna_edge_2201/A 2.717 ns (at most 2.507)
   fail setup/func/slow_1p08V_125C: -0.077269 ns (at least 0), u_part0/alloc_take[0] to u_alloc.g_bank[0].u_slice.free_count[8]$_DFF_PP1_/D; 2 of 9090 endpoints miss, by 0.09154 ns in all
   fail hold/func/fast_1p32V_m40C: -0.006695 ns (at least 0), scan_in[7] to u_part0/scan_in[7]; 3 of 9089 endpoints miss, by 0.01213 ns in all

The top's SIGNOFF OPEN of runs ``017-signoff`` and ``019-rail-stacks`` and
its release verdicts therefore rest on partition views that read the
partition's outputs up to 0.56 ns early.

Flat timing of the same layouts, with both levels extracted with the kit's
vias, fails setup in the functional and BIST modes at the slow corner and
port hold at the fast corner:

.. code-block:: text

   FAIL func_slow_setup: wns -0.336 ns, tns -0.854 ns, 6 failing endpoints, worst u_part0/g_bank[0].u_bank.alloc_take$_DFF_PN0_/Q to u_alloc.g_bank[0].u_slice.free_count[8]$_DFF_PP1_/D
   FAIL ports_func_fast_hold: wns -0.016 ns, worst u_alloc.g_bank[4].u_slice.u_sram.rdata[14]$_DFFE_PP_/Q to scan_out[44]

The flat timing of runs ``017-signoff`` and ``019-rail-stacks`` had read the
partition from the flow's own SPEF and passed.

Building the top from the corrected views
-----------------------------------------

The top was then built again from the partition of run ``019-rail-stacks``
with the corrected views, once with the routed repair on the platform's vias
and once on the kit's. Both came out far worse, because the top's paths from
the partitions' allocator outputs to the slices in the east strip take more
than their budget and the routed repair could not recover them:

==========================  ===============  ===============
top, sign-off               platform vias    kit vias
==========================  ===============  ===============
setup                       -1.747 ns        -2.218 ns
recovery (reset)            -1.571 ns        -1.011 ns
output setup                -0.482 ns        -0.651 ns
==========================  ===============  ===============

The top of run ``019-rail-stacks``, built from the old views, stays the best
routed top. Sign-off now reads the corrected views
(``make part-signoff-views``), the hand-off carries them, and the top's
misses that they show are listed in ``signoff/pending``.
