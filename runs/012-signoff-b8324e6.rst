Sign-off at commit b8324e6
==========================

Both levels were built by ``make part-final part-views top-final`` with 8
threads in a clean checkout of commit ``b8324e6`` (RTL of ``d94631c``; the
flow of ``4214091`` and the bench of ``04ef511``). The partition and then the
top ran the whole sign-off with ``--record``, which wrote
``runs/signoff.csv``; this is the sequence that ``make signoff`` runs. The
partition's run took 29.5 minutes and the top's 13.6. In both, DRC (the kit's
main and extra rules, without the density rules) was the last check to end,
at 1,763 s on the partition and 814 s on the merged 7.7 mm2 GDS of the top.
The locked limits were not compared, because the clean checkout stood outside
the project folder; ``make check`` compares them in the project folder and
passes.

Both levels end SIGNOFF PASS. The top's LVS and levels checks read the
partition's run from the same checkout, so each partition instance is judged
by that run's DRC and LVS.

Partition::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  placement    3 of 3 items passed, 18 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  antenna      1 of 1 items passed, 44 s
  PASS  bench        14 of 14 items passed, 54 s
  PASS  crossings    4 of 4 items passed, 63 s
  PASS  macros       11 of 11 items passed, 71 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  parasitics   3 of 3 items passed, 98 s
  PASS  corners      15 of 15 items passed, 101 s
  PASS  electrical   28 of 28 items passed, 101 s
  PASS  slack        63 of 63 items passed, 106 s
  PASS  coverage     3 of 3 items passed, 116 s
  PASS  gatesim      22 of 22 items passed, 269 s
  PASS  rtl          6 of 6 items passed, 286 s
  PASS  power        3 of 3 items passed, 304 s
  PASS  routing      6 of 6 items passed, 340 s
  PASS  ir           2 of 2 items passed, 407 s
  PASS  exceptions   3 of 3 items passed, 429 s
  PASS  constrained  26 of 26 items passed, 429 s
  PASS  clocks       15 of 15 items passed, 429 s
  PASS  sdc          29 of 29 items passed, 431 s
  PASS  lvs          11 of 11 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 543 s
  PASS  drc          3 of 3 items passed, 1763 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS icm_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 6 s
  PASS  placement    3 of 3 items passed, 10 s
  PASS  antenna      1 of 1 items passed, 46 s
  PASS  grid         7 of 7 items passed, 47 s
  PASS  crossings    5 of 5 items passed, 52 s
  PASS  equiv        6 of 6 items passed, 55 s
  PASS  bench        14 of 14 items passed, 59 s
  PASS  parasitics   3 of 3 items passed, 62 s
  PASS  corners      15 of 15 items passed, 64 s
  PASS  electrical   28 of 28 items passed, 64 s
  PASS  slack        69 of 69 items passed, 64 s
  PASS  rtl          6 of 6 items passed, 67 s
  PASS  macros       11 of 11 items passed, 78 s
  PASS  gatesim      22 of 22 items passed, 145 s
  PASS  coverage     3 of 3 items passed, 146 s
  PASS  clocks       15 of 15 items passed, 150 s
  PASS  constrained  26 of 26 items passed, 150 s
  PASS  exceptions   3 of 3 items passed, 150 s
  PASS  sdc          29 of 29 items passed, 153 s
  PASS  power        3 of 3 items passed, 156 s
  PASS  routing      6 of 6 items passed, 339 s
  PASS  ir           2 of 2 items passed, 369 s
  PASS  lvs          11 of 11 items passed, 471 s
  PASS  mutants      2 of 2 items passed, 685 s
  PASS  drc          3 of 3 items passed, 814 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS icm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The project's own checks (``make own-checks``) ran on layouts with the same
DEF and GDS content (same MD5 of both final DEFs) in the working checkout and
all pass: flat timing between registers in every mode at both corners, SRAM
path slack, utilization, channels, chain lengths, scan shift through all 46
chains, BIST on the routed netlists and the SRAM clock lead. The floorplan
check of the top still fails on the die area, which stays listed, so the
design as a whole is not signed off.

=============================  ==================  ==================
figure                         icm_part            icm_top
=============================  ==================  ==================
verdict                        PASS                PASS
setup WNS, slow, sign-off      +0.060 ns           +0.451 ns
hold WNS, sign-off             +0.104 ns           +0.119 ns
die                            1.592 mm2           7.737 mm2
placed cells, no fill          44,650              23,630
utilization                    71.3%               90.0% (partitions
                                                   counted as macros)
power, workload                54.31 mW            251.97 mW, 217.65 mW
                                                   of it in partitions
static IR drop                 0.06%               0.15%
mutants, draw and control      27 and 18 of 30     26 and 18 of 30
                               and 20              and 20
coverage, lines and branches   98.5%, 98.3%        98.8%, 98.6%
=============================  ==================  ==================
