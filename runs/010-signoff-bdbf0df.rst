Sign-off at commit bdbf0df
==========================

Both levels were built by ``make part-final part-views top-final`` with 8
threads from a clean checkout of commit ``bdbf0df`` (RTL of ``d94631c``, the
frozen RTL), in 7 minutes for the partition and 9 for the top. The partition
then ran the whole sign-off with ``--record``, which wrote
``runs/signoff.csv``. The top ran every check but DRC with ``--only``, because
DRC on its merged GDS of 7.7 mm2 was judged to outlast the session (the
partition's DRC alone takes 36 minutes for 1.6 mm2). Its LVS and levels
checks were run again once the partition's run had ended, since they read
that run's verdict. The locked limits were not compared, because the clean
checkout stood outside the project folder.

The partition is OPEN: 25 checks pass, DRC, LVS, IR drop, antennas,
equivalence, the netlist bench and coverage among them, and the two that fail
are listed. Its layout and sign-off figures equal those of run 009, since the
flow changes between the two commits touch only the top's clock tree.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  placement    3 of 3 items passed, 37 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  antenna      1 of 1 items passed, 66 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  crossings    4 of 4 items passed, 90 s
  PASS  bench        12 of 12 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 121 s
  PASS  macros       11 of 11 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 182 s
  PASS  electrical   28 of 28 items passed, 185 s
  PASS  corners      15 of 15 items passed, 186 s
  PASS  coverage     3 of 3 items passed, 186 s
  OPEN  slack        61 of 63 items passed, 188 s
          fail setup/func/slow_1p08V_125C: -0.25725 ns (at least 0), req_valid[6] to g_queue[6].u_queue.g_bank[0].g_entry[0].u_gate.u_gate/GATE; 14 of 15452 endpoints miss,
          fail setup/bist/slow_1p08V_125C: -0.25725 ns (at least 0), req_valid[6] to g_queue[6].u_queue.g_bank[0].g_entry[0].u_gate.u_gate/GATE; 14 of 15388 endpoints miss,
  PASS  routing      6 of 6 items passed, 416 s
  PASS  power        3 of 3 items passed, 493 s
  PASS  exceptions   3 of 3 items passed, 606 s
  PASS  constrained  26 of 26 items passed, 607 s
  PASS  clocks       15 of 15 items passed, 607 s
  PASS  sdc          29 of 29 items passed, 608 s
  PASS  rtl          6 of 6 items passed, 612 s
  PASS  gatesim      18 of 18 items passed, 664 s
  PASS  ir           2 of 2 items passed, 679 s
  PASS  lvs          11 of 11 items passed, 824 s
  OPEN  mutants      1 of 2 items passed, 1088 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent); see build/signoff/icm_part/mutants/mutants.csv [open]
  PASS  drc          3 of 3 items passed, 2541 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN icm_part (not signed off): 25 passed; open: mutants, slack; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The top passes 24 of its checks, LVS with the partition as a black box that its
own run judged. Setup misses by 0.238 ns on 21 scan-input paths that func mode
times, and 73 long nets between the strips miss the slew limit; both are
listed. The levels check stays open while the partition is open.

::

  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  antenna      1 of 1 items passed, 56 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 88 s
  PASS  placement    3 of 3 items passed, 101 s
  PASS  parasitics   3 of 3 items passed, 154 s
  PASS  corners      15 of 15 items passed, 171 s
  OPEN  electrical   10 of 28 items passed, 171 s
          fail slew/func/slow_1p08V_125C: 73 pins over; worst load_slew8577/A 5.741 ns (at most 2.507), u_alloc.g_bank[7].inject_copy$_DFF_PP0_/D 5.348 ns (at most 2.507) [
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2624/X 1166 fF (at most 600) [open]
          fail slew/func/typ_1p20V_25C: 51 pins over; worst load_slew8577/A 4.917 ns (at most 2.507), rebuffer2597/A 4.369 ns (at most 2.507) [open]
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst rebuffer2624/X 1041 fF (at most 600) [open]
          fail slew/func/fast_1p32V_m40C: 27 pins over; worst load_slew8577/A 4.209 ns (at most 2.507), rebuffer2597/A 3.731 ns (at most 2.507) [open]
          fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst rebuffer2624/X 916.9 fF (at most 600) [open]
          fail slew/bist/slow_1p08V_125C: 73 pins over; worst load_slew8577/A 5.741 ns (at most 2.507), u_alloc.g_bank[7].inject_copy$_DFF_PP0_/D 5.348 ns (at most 2.507) [
          fail capacitance/bist/slow_1p08V_125C: 1 pins over; worst rebuffer2624/X 1166 fF (at most 600) [open]
          fail slew/bist/typ_1p20V_25C: 51 pins over; worst load_slew8577/A 4.917 ns (at most 2.507), rebuffer2597/A 4.369 ns (at most 2.507) [open]
          fail capacitance/bist/typ_1p20V_25C: 1 pins over; worst rebuffer2624/X 1041 fF (at most 600) [open]
          fail slew/bist/fast_1p32V_m40C: 27 pins over; worst load_slew8577/A 4.209 ns (at most 2.507), rebuffer2597/A 3.731 ns (at most 2.507) [open]
          fail capacitance/bist/fast_1p32V_m40C: 1 pins over; worst rebuffer2624/X 916.9 fF (at most 600) [open]
  PASS  rtl          6 of 6 items passed, 171 s
  OPEN  slack        67 of 69 items passed, 173 s
          fail setup/func/slow_1p08V_125C: -0.23755 ns (at least 0), scan_in[41] to u_reset_sync.first_stage$_DFF_PN0_/SCD; 21 of 9910 endpoints miss, by 2.587 ns in all [o
          fail setup/bist/slow_1p08V_125C: -0.23755 ns (at least 0), scan_in[41] to u_reset_sync.first_stage$_DFF_PN0_/SCD; 21 of 9974 endpoints miss, by 2.587 ns in all [o
  PASS  crossings    5 of 5 items passed, 224 s
  PASS  macros       11 of 11 items passed, 241 s
  PASS  bench        12 of 12 items passed, 281 s
  PASS  power        3 of 3 items passed, 293 s
  PASS  coverage     3 of 3 items passed, 307 s
  PASS  routing      6 of 6 items passed, 310 s
  PASS  gatesim      18 of 18 items passed, 406 s
  PASS  ir           2 of 2 items passed, 414 s
  PASS  clocks       15 of 15 items passed, 421 s
  PASS  exceptions   3 of 3 items passed, 421 s
  PASS  constrained  26 of 26 items passed, 421 s
  PASS  sdc          29 of 29 items passed, 423 s
  ERROR lvs          11 of 12 items passed, 472 s
          error inside/icm_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  PASS  mutants      2 of 2 items passed, 1128 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail icm_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL icm_top (not signed off): 23 passed; failed: lvs, levels; open: slack, electrical; not run: lock, frozen, drc, rebuilt, goals, faults, record
  PASS  lvs          11 of 11 items passed, 355 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail icm_part: build/signoff/icm_part/report.json says OPEN [open]
  SIGNOFF PARTIAL icm_top (not signed off): 1 passed; open: levels; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen

The project's own checks on the same layouts (``make own-checks``) pass for the
SRAM path slack (0.475 ns at the least), utilization against the plan's
outlines, the channels (15.12 um), the chains (747 and 474 flip-flops, all 46
shift) and BIST on the routed netlists (2,831 cycles). They fail on flat timing
(func setup -0.512 ns, hold in bist and shift modes -0.682 ns) and on the clock
lead of three free-list SRAMs (0.88 to 1.06 ns against 0.8 ns), which are
listed.

=============================  ==================  ==================
figure                         icm_part            icm_top
=============================  ==================  ==================
verdict                        OPEN                not run whole (DRC)
setup WNS, slow, sign-off      -0.257 ns           -0.238 ns
hold WNS, sign-off             +0.093 ns           +0.080 ns
die                            1.592 mm2           7.737 mm2
synthesized cells              30,485              8,958
power, workload                53.97 mW            34.42 mW (partitions excluded)
=============================  ==================  ==================
