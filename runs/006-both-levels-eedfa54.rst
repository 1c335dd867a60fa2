Both levels at commit eedfa54
=============================

The partition ran from synthesis to detailed route and fill, and the top to
placement, from a clean copy of commit ``eedfa54``. The targets were
``make part-route``, ``make top-check VIEW_STAGE=3_place``, ``make
part-check``, ``make check-damaged``, and ``make part-picture top-picture``.
The top reads the partition's views made from its placement. Partition stages
took 2 s (floorplan), 16 s (placement), 18 s (clock tree), 32 s (global route)
and 7 s (detailed route) on 8 threads. The whole chain took 1 min 28 s, and
the top placement with its check 27 s.

The bank issue cycle shortened by this RTL brings synthesis within its own
estimate of the clock (0.03 ns to spare). The partition has 34,807 cells and
7,939 flip-flops and is 3,917.28 x 438.48 um (1.718 mm2) at 62%.

Partition by stage, from the stage reports of the layout flow:

===================  ==========  ==========  ========  =====================
stage                WNS ns      TNS ns      hold WNS  other
===================  ==========  ==========  ========  =====================
placement            -1.251      -1,041.888  -0.706    66.5% placed utilization
clock tree           -1.436      -373.4      -1.584    11 levels, 2,003 buffers
global route         -0.970      -803.5      0.027     over-demand 3,761
detailed route       not timed   not timed   \-        0 router violations
===================  ==========  ==========  ========  =====================

The clock-tree stage's hold figure has the port-budget question of run 003.
All four SRAM clock branches are early by 0.62 to 0.79 ns, within 0.4 to
0.8 ns. The SRAM read paths keep 0.714 ns of setup slack. No timing was taken
after detailed route, because the extracted-parasitics step is not part of the
route target.

Worst placed partition paths:

======  ===================================  ===============================  =============  ================
slack   start                                end                              logic          repeaters
======  ===================================  ===============================  =============  ================
-1.251  ``g_bank[0].u_bank.u_wheel.          ``g_bank[0].u_bank.first[28]``   25, 3.83 ns    27, 3.55 ns
        walk_state[0]``
-1.249  ``g_bank[1].u_bank.last_index[6]``   ``g_bank[1].u_bank.              23, 4.40 ns    17, 2.91 ns
                                             nominee_next_index[3]``
-1.234  ``cfg_class_ticks[8]`` (port)        ``g_bank[0].u_bank.second[17]``  8, 1.69 ns     9, 2.14 ns
======  ===================================  ===============================  =============  ================

The first two paths are at the top of the 20 to 25 level range and run across
much of the 3.9 mm core, so both the RTL depth and the wire count. The third
comes from the budget: the port is given 3.5 ns of input delay, so 2.97 ns is
left for a wire that crosses the core from the west pins to bank 0.

Top placement (8,897 cells, 2,841 flip-flops, die 4,586.40 x 1,799.28 um,
8.252 mm2)::

  worst slack max -3.031
  tns max -1249.181
  worst slack min -0.451
  tns min -52.176

=======  ==========================================  =============================  ==================
slack    start                                       end                            cause
=======  ==========================================  =============================  ==================
-3.031   ``u_mbist_seq.inject_select[0]``            ``u_part0/mbist_inject``       wire, 12 repeaters
                                                                                    7.08 ns
-2.376   ``scan_en`` (port)                          ``u_part2/scan_en``            constraint, 31
                                                                                    repeaters 3.20 ns
-2.263   ``u_mbist_seq.mbist_hold``                  ``u_part0/alloc_valid``        wire across the die
-0.129   ``u_reset_sync.second_stage``               ``u_alloc.g_bank[7]...``       reset wire across
         (recovery)                                                                 the die
=======  ==========================================  =============================  ==================

The flow constraints time ``scan_en`` at the functional period, although it is
constant in functional mode and changes only at the 25 MHz shift clock. A
relaxed exception would need a proof or a testbench assertion, so it is not
made here. ``mbist_hold`` reaches the partitions' ``alloc_valid`` through an
and-or gate in the east strip, from a register in the west strip.

Checks:

==============================  ===================================================
check                           result
==============================  ===================================================
partition floorplan check       17 passed, 0 failed
top floorplan check             29 passed, 1 failed (die area 8.252 mm2, at most 7.0)
damaged copy of the partition   fails 4 items, as it must
==============================  ===================================================

The pictures ``pictures/icm_part_3_place.png`` and
``pictures/icm_top_3_place.png`` are generated by ``make part-picture`` and
``make top-picture`` from the placed DEFs of this run.

Not run: timing after detailed route, the mode reports, sign-off DRC and LVS,
and the top's clock tree and routing. The top remains over the outline of the
requirements.
