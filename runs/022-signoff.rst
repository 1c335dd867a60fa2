Sign-off with the partition's views at the kit's via resistance
===============================================================

``make signoff`` on a clean clone of ``13d67fb`` beside the project's
checkout, so that the lock item compared the locked limits. The RTL is that
of ``ca98c95`` and the flow that of run ``019-rail-stacks``, and both final
DEFs are the same as that run's, byte for byte. What changed is what
sign-off reads for the partition at the top: timing views written with the
kit's via resistance (``make part-signoff-views``), as run
``021-arbiter-fix`` explains. The own flat timing now extracts both levels
the same way.

Verdicts
--------

The partition is SIGNOFF PASS with 29 checks, as in run
``019-rail-stacks``. The top is SIGNOFF FAIL: 26 checks pass, DRC on the
merged GDS and LVS included, slack and electrical fail, and the outline goal
and the mutant draw stay open. ``make signoff`` stops at the top's failure,
so the own checks were run after it on the same build (``make own-checks``,
``make own-checks-damaged``).

.. code-block:: text

   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   25 of 28 items passed, 84 s
         fail slew/func/slow_1p08V_125C: 20 pins over; worst antenna_edge_2200/A 2.717 ns (at most 2.507), antenna_edge_2201/A 2.717 ns (at most 2.507)
   FAIL  slack        64 of 69 items passed, 87 s
         fail setup/func/slow_1p08V_125C: -0.077269 ns (at least 0), u_part0/alloc_take[0] to u_alloc.g_bank[0].u_slice.free_count[8]$_DFF_PP1_/D; 2 of 9090 endpoints miss, by 0.09154 ns in all
         fail hold/func/fast_1p32V_m40C: -0.006695 ns (at least 0), scan_in[7] to u_part0/scan_in[7]; 3 of 9089 endpoints miss, by 0.01213 ns in all
   SIGNOFF FAIL icm_top (not signed off): 26 passed; failed: slack, electrical; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The three new misses are listed in ``signoff/pending`` with their figures.
They come from the same layout that runs ``019-rail-stacks`` and
``020-release`` passed, read with the partition's outputs at their real
speed.

========================  ==================  ==================
top, sign-off             run 019 (old view)  run 022 (kit vias)
========================  ==================  ==================
setup, slow               +0.052 ns           -0.077 ns
hold, fast                +0.149 ns           -0.007 ns
slew                      met                 20 pins over
IR drop                   0.45%               0.45%
power, workload           246.2 mW            246.2 mW
========================  ==================  ==================

Own checks
----------

``make own-checks`` on the same build. Both levels are now extracted with the
kit's via resistance, so flat timing, the SRAM slack and the clock tree read
the layouts as sign-off does.

==========================  ========================  ========================
own check                   run 019 (flow's SPEF)     run 022 (kit vias)
==========================  ========================  ========================
flat timing, registers      +0.169 / +0.101 ns        -0.336 / +0.038 ns
(setup slow / hold fast)
flat timing, ports          +0.347 / +0.121 ns        +0.181 / -0.016 ns
SRAM paths, from DOUT       0.926 ns                  0.931 ns
into the SRAMs              3.806 ns                  3.770 ns
SRAM clock lead             0.541 to 0.774 ns         0.549 to 0.842 ns
BIST on routed netlists     2,831 cycles              2,831 cycles
utilization, channels,      pass                      pass
chains, scan shift
antennas, strict deck       not run                   none over a rule
==========================  ========================  ========================

.. code-block:: text

   FAIL func_slow_setup: wns -0.336 ns, tns -0.854 ns, 6 failing endpoints, worst u_part0/g_bank[0].u_bank.alloc_take$_DFF_PN0_/Q to u_alloc.g_bank[0].u_slice.free_count[8]$_DFF_PP1_/D
   FAIL ports_func_fast_hold: wns -0.016 ns, worst u_alloc.g_bank[4].u_slice.u_sram.rdata[14]$_DFFE_PP_/Q to scan_out[44]
   FAIL early: g_bank[0].u_bank.u_context_sram.u_macro clocked at 1.073 ns, 0.842 ns ahead of the mean of 2413 registers under g_bank[0]. (1.795 to 2.043 ns), 0.4 to 0.8 ns

Flat timing and the SRAM clock lead fail and are listed in
``signoff/pending``. ``make handoff`` rebuilt the views. ``make
handoff-docs`` stops at the failing clock-tree check, so ``make pin-order
integration-tables`` rewrote the pin order (no pin moved) and the
integration tables, and reported the clock and budget misses. The port
budget table now reads the partition's sign-off views. Its west and east
input minimums fall below zero (-0.116 and -0.112 ns against 0.1), and the
allocator outputs overrun theirs by 1.561 ns.

Not run
-------

Release verdicts were not run, because no release is cut from this build.
