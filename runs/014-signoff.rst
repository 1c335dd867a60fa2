Sign-off of the smaller partition
=================================

``make signoff`` ran in a clean clone of commit ``acb4729`` (RTL of
``ca98c95``, the flow of run 013) placed beside the project's checkout, so
that the lock item compared the locked limits. It built both levels with 8
threads and ran the whole sign-off of the partition and then of the top with
``--record``; the partition's run took 33 minutes, most of them in DRC, and the
top's 16. ``make own-checks`` followed by hand, since ``make signoff`` stops at
the top's failing verdict, and passed (run time 53 s).

The partition ends SIGNOFF PASS with the locked limits compared, and its
release run (``signoff run --release`` in a second clean clone of ``1ffc4fc``,
the same layout with the partition's figures recorded) ends SIGNOFF PASS with
all 18 recorded figures within their bounds.

The top passes every check but two. The outline goal is open (7.27 mm2, run
013). The mutant draw catches 24 of 30, against 26 needed, on the bench of
``acb4729``; the survivors are in the allocator's hold copy, a bank arbiter's
grant, the station's packing of requester 9, a free-list SRAM wrapper's read
flag, a bank's issue choice and a request-kind decode (``runs/bench.rst``).

Partition::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  placement    3 of 3 items passed, 22 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  antenna      1 of 1 items passed, 61 s
  PASS  crossings    4 of 4 items passed, 94 s
  PASS  bench        15 of 15 items passed, 97 s
  PASS  macros       11 of 11 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  parasitics   3 of 3 items passed, 112 s
  PASS  electrical   28 of 28 items passed, 112 s
  PASS  corners      15 of 15 items passed, 114 s
  PASS  slack        63 of 63 items passed, 115 s
  PASS  coverage     3 of 3 items passed, 145 s
  PASS  power        3 of 3 items passed, 323 s
  PASS  gatesim      24 of 24 items passed, 326 s
  PASS  exceptions   3 of 3 items passed, 337 s
  PASS  clocks       15 of 15 items passed, 337 s
  PASS  constrained  26 of 26 items passed, 337 s
  PASS  sdc          29 of 29 items passed, 341 s
  PASS  routing      6 of 6 items passed, 356 s
  PASS  ir           2 of 2 items passed, 416 s
  PASS  mutants      2 of 2 items passed, 565 s
  PASS  lvs          11 of 11 items passed, 576 s
  PASS  rtl          7 of 7 items passed, 634 s
  PASS  drc          3 of 3 items passed, 2002 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  placement    3 of 3 items passed, 10 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  antenna      1 of 1 items passed, 53 s
  PASS  parasitics   3 of 3 items passed, 73 s
  PASS  electrical   28 of 28 items passed, 79 s
  PASS  corners      15 of 15 items passed, 79 s
  PASS  slack        69 of 69 items passed, 80 s
  PASS  crossings    5 of 5 items passed, 84 s
  PASS  equiv        6 of 6 items passed, 92 s
  PASS  bench        15 of 15 items passed, 96 s
  PASS  rtl          6 of 6 items passed, 116 s
  PASS  macros       11 of 11 items passed, 129 s
  PASS  clocks       15 of 15 items passed, 217 s
  PASS  constrained  26 of 26 items passed, 217 s
  PASS  exceptions   3 of 3 items passed, 218 s
  PASS  coverage     3 of 3 items passed, 220 s
  PASS  gatesim      24 of 24 items passed, 221 s
  PASS  sdc          29 of 29 items passed, 223 s
  PASS  power        3 of 3 items passed, 231 s
  PASS  routing      6 of 6 items passed, 253 s
  PASS  ir           2 of 2 items passed, 522 s
  PASS  lvs          11 of 11 items passed, 635 s
  FAIL  mutants      1 of 2 items passed, 894 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/icm_top/mutants/mutants.csv
  PASS  drc          3 of 3 items passed, 968 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 7.2673e+06 (at most 7e+06) [open: 7.27 mm2 (7,267,289 um2, 4,090.56 x 1,776.60 um) against at most 7,000,000 um2, RTL of 
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL icm_top (not signed off): 28 passed; failed: mutants; open: goals; not applicable: frozen, rebuilt, faults, record

=====================================  ==================  ==================
figure                                 partition           top
=====================================  ==================  ==================
setup, slow                            +0.015 ns           +0.100 ns
hold, fast                             +0.103 ns           +0.113 ns
static IR drop                         0.06%               0.11%
power, workload, typical corner        53.8 mW             246.7 mW
lines and branches covered             98.5%, 98.3%        98.8%, 98.6%
mutants caught, main and control       28/30, 19/20        24/30, 18/20
die                                    1.53 mm2            7.27 mm2
synthesized cells                      29,861              9,097
=====================================  ==================  ==================

The project's own checks on the same layouts: flat timing passes in every
mode at both corners, register paths with +0.163 ns of setup at slow and
+0.095 ns of hold at fast, port paths with +0.160 ns and +0.068 ns
(``runs/flat-timing.txt``); the functional SRAM paths keep 0.850 ns at the
least (from a free-list SRAM's DOUT at the top); every SRAM is clocked 0.638
to 0.786 ns ahead of its bank's registers; the partitions' registers run
within 0.06 ns of the top's; the longest scan chain holds 680 flip-flops and
every chain shifts; BIST on the routed netlists ends after 2,831 cycles with
no failing bit; utilization and channels pass.
