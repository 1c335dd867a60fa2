Release 1.4
===========

Release 1.4 carries the RTL, testbench, checks and flow changes of run
``028-update-rate``. ``make signoff`` ran on a clean clone of ``23c5a30``
beside the project's checkout, so that the lock item compared the locked
limits. Its partition run passed, and its top run was stopped, because the
ECO had taken the delay cells off seven ``req_credit`` ports whose own buffers
hold repair had turned into delay cells, which the sign-off command's port
buffer check failed. Commit ``a037150`` keeps a delay cell on a port's net.
The partition's ECO took no delay cell off in either version, so its final
DEF stayed byte-equal (md5 prefix ``ee885396``), and only the top's ECO, its
whole run (``--record``) and ``make own-checks`` were run again at
``a037150``. Then, in the same clone, came ``signoff run --release`` on both
levels, ``make own-checks-damaged``, ``make own-flat-timing-record``, the
pictures and ``make handoff-docs``. The last stopped at its own clock tree
check, which fails at three free-list SRAMs, so its two remaining targets,
``make pin-order integration-tables``, were run by hand; the table generator
wrote every table and exited with a failure on that check. CI (``.ci/run``, empty home folder) ran at ``a0974f7`` for 32 min 41 s
beside the release runs and stopped at the partition's damaged equivalence
input: the checker found no answer within its budget (254 s) on the first AND2
ahead of a register, deep in a bank. Commit ``fa0d71a`` moves the damage ahead
of a response merge register, which the checker finds not equivalent in 26 s,
and on the same build that target and every later CI target passed.

Verdicts
--------

.. code-block:: text

   make signoff (--record):
   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL icm_top (not signed off): 26 passed; failed: slack, clocks; open: mutants, goals; not applicable: frozen, rebuilt, faults, record
   FAIL  slack   fail setup/func/slow_1p08V_125C: -0.40342 ns (at least 0), scan_in[28] to u_part2/scan_in[8]; 43 of 9090 endpoints miss, by 9.332 ns in all
   FAIL  clocks  fail port_skew/func/slow_1p08V_125C/clk: 0.70293 ns (at most 0.5), u_station.part_valid[14]$_DFF_PP0_/CLK at 4.869, mean 5.572; 759 of 1149 port registers over
   OPEN  mutants fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

   --release:
   SIGNOFF PASS icm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL icm_top (not signed off): 27 passed; failed: mutants, slack, clocks, goals; not applicable: frozen, rebuilt, faults

The top's slack and port skew misses went into ``signoff/pending`` after its
whole run, so that run reads FAIL and a later one OPEN; the release bars
count open items as failed either way. The release run of the top read the
pending rows of ``1beb26b`` and the figures match the whole run.

Before and after
----------------

==========================================  ==================  ==================
figure                                      release 1.3         release 1.4
==========================================  ==================  ==================
partition setup, hold (ns)                  +0.099, +0.119      +0.087, +0.121
top setup, hold (ns)                        +0.461, +0.047      -0.403, +0.102
top port skew (ns)                          within 0.5          0.703
flat timing, registers setup, hold (ns)     +0.058, +0.056      +0.017, +0.098
flat timing, ports setup, hold (ns)         +0.472, +0.027      -0.043, -0.070
SRAM slack from DOUT, into SRAMs (ns)       1.134, 3.665        0.367, 2.757
static IR drop, partition and top           0.22%, 0.50%        0.22%, 0.49%
power, partition and top (mW)               54.8, 249.9         55.8, 254.4
cells, partition and top                    29,753, 9,153       30,390, 8,679
die (um2)                                   7,270,700           7,384,971
BIST on the routed netlists (cycles)        2,831               2,831
bench runs, partition and top (s)           33.7, 30.2          53.0, 55.9
mutants, partition and top (of 30)          28, 25              27, 24
==========================================  ==================  ==================

The partition passes with a thinner margin. The top's registers meet in flat
timing, but its clock tree, which the new partition views and placement gave
a depth of 19 to 40 buffers and 1.1 ns of skew at sign-off, runs the station's
and the BIST sequencer's registers up to 0.7 ns ahead of the ports' reference
and of the partitions, so port paths and three free-list SRAM branches miss.
Run ``028-update-rate`` records the three attempts on it.

Own checks
----------

``make own-checks``: channels, scan chains (684 flip-flops at the longest),
scan shift with all 24 SRAMs' enables low, BIST (2,831 cycles), port budgets
(8 misses listed), antennas (none over a rule) and utilization pass; flat timing fails at the
ports, SRAM slack at three free-list SRAMs (0.367 to 0.386 ns from DOUT) and
the clock tree check at their leads (0.061 to 0.083 ns), each listed in
``signoff/pending``. ``make own-checks-damaged`` passed: each own check fails on its damaged input.

The kit's antenna deck made strict found no gate over a rule at either level
(929 s for the partition, 1,950 s for the top). No further probe was run.
