First sign-off runs at the flow of 0fa489c
==========================================

Both levels were rebuilt by ``make signoff`` from a clean checkout of commit
``0fa489c`` (RTL of ``d94631c``), with 8 threads for the flow. The partition
then ran every check of the sign-off command. The top's whole run was left
out, because its DRC reads the merged GDS of about 7.7 mm2 and the
partition's DRC alone took 2,166 s for 1.6 mm2. The top ran every other check
with ``--only`` instead, started while the partition's run was still going,
with the sign-off configuration of the commit before its structure and
crossing entries. Neither run could compare the locked limits, because the
clean checkout stood outside the project's own folder.

The partition passes 25 checks, DRC, LVS, antennas, IR drop, equivalence and
the netlist bench among them. It fails three:

- setup at the slow corner by 0.257 ns on 14 endpoints, from ``req_valid[6]``
  with its 3.5 ns input budget to the enable of a queue entry's clock gate;
- the mutant check of the partition's own draw, 22 of 30 caught (85% needed),
  although the top's draw over the same RTL passes;
- the record, because the run was made without ``--record``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  placement    3 of 3 items passed, 20 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  grid         7 of 7 items passed, 37 s
  PASS  antenna      1 of 1 items passed, 52 s
  PASS  crossings    4 of 4 items passed, 88 s
  PASS  bench        12 of 12 items passed, 89 s
  PASS  macros       11 of 11 items passed, 91 s
  PASS  parasitics   3 of 3 items passed, 101 s
  PASS  corners      15 of 15 items passed, 102 s
  PASS  electrical   28 of 28 items passed, 102 s
  FAIL  slack        61 of 63 items passed, 107 s
          fail setup/func/slow_1p08V_125C: -0.25725 ns (at least 0), req_valid[6] to g_queue[6].u_queue.g_bank[0].g_entry[0].u_gate.u_gate/GATE; 14 of 15452 endpoints miss, by 1.03 ns in all
          fail setup/bist/slow_1p08V_125C: -0.25725 ns (at least 0), req_valid[6] to g_queue[6].u_queue.g_bank[0].g_entry[0].u_gate.u_gate/GATE; 14 of 15388 endpoints miss, by 1.03 ns in all
  PASS  equiv        6 of 6 items passed, 125 s
  PASS  coverage     3 of 3 items passed, 146 s
  PASS  routing      6 of 6 items passed, 349 s
  PASS  rtl          6 of 6 items passed, 350 s
  PASS  power        3 of 3 items passed, 383 s
  PASS  gatesim      18 of 18 items passed, 395 s
  PASS  exceptions   3 of 3 items passed, 454 s
  PASS  constrained  26 of 26 items passed, 455 s
  PASS  clocks       15 of 15 items passed, 455 s
  PASS  sdc          29 of 29 items passed, 457 s
  PASS  ir           2 of 2 items passed, 519 s
  PASS  lvs          11 of 11 items passed, 593 s
  FAIL  mutants      1 of 2 items passed, 713 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent); see build/signoff/icm_part/mutants/mutants.csv
  PASS  drc          3 of 3 items passed, 2166 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for icm_part: run once with --record, and commit it
  SIGNOFF FAIL icm_part (not signed off): 25 passed; failed: mutants, slack, record; not applicable: lock, frozen, rebuilt, levels, goals, faults

The top fails on items that the configuration had not yet listed (the
constant channel numbers in the response tag bits, and the reset
synchronizer's crossing, both added since), on 21 scan-input paths in func
mode (-0.238 ns), on 73 slew misses of the long nets between the strips, and
on LVS and levels, which need a passing or open partition run on the same GDS.
Its bench, equivalence, coverage and mutant checks pass.

::

  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  FAIL  structure    5 of 6 items passed, 12 s
          fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": rsp_data[169], rsp_data[170], rsp_data[265], rsp_data[266], rsp_data[361] and 3 more
  PASS  antenna      1 of 1 items passed, 52 s
  PASS  grid         7 of 7 items passed, 78 s
  PASS  placement    3 of 3 items passed, 80 s
  PASS  equiv        6 of 6 items passed, 87 s
  FAIL  crossings    2 of 4 items passed, 93 s
          fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk). Mend the design, or list them (drafts in build/signoff/top-nodrc/crossings/
          fail unlisted/bist: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk). Mend the design, or list them (drafts in build/signoff/top-nodrc/crossings/
  PASS  bench        12 of 12 items passed, 121 s
  PASS  rtl          6 of 6 items passed, 122 s
  PASS  parasitics   3 of 3 items passed, 162 s
  PASS  corners      15 of 15 items passed, 165 s
  FAIL  electrical   10 of 28 items passed, 165 s
          fail slew/func/slow_1p08V_125C: 73 pins over; worst load_slew8577/A 5.741 ns (at most 2.507), u_alloc.g_bank[7].inject_copy$_DFF_PP0_/D 5.348 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2624/X 1166 fF (at most 600)
          fail slew/func/typ_1p20V_25C: 51 pins over; worst load_slew8577/A 4.917 ns (at most 2.507), rebuffer2597/A 4.369 ns (at most 2.507)
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst rebuffer2624/X 1041 fF (at most 600)
          fail slew/func/fast_1p32V_m40C: 27 pins over; worst load_slew8577/A 4.209 ns (at most 2.507), rebuffer2597/A 3.731 ns (at most 2.507)
          fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst rebuffer2624/X 916.9 fF (at most 600)
          fail slew/bist/slow_1p08V_125C: 73 pins over; worst load_slew8577/A 5.741 ns (at most 2.507), u_alloc.g_bank[7].inject_copy$_DFF_PP0_/D 5.348 ns (at most 2.507)
          fail capacitance/bist/slow_1p08V_125C: 1 pins over; worst rebuffer2624/X 1166 fF (at most 600)
          fail slew/bist/typ_1p20V_25C: 51 pins over; worst load_slew8577/A 4.917 ns (at most 2.507), rebuffer2597/A 4.369 ns (at most 2.507)
          fail capacitance/bist/typ_1p20V_25C: 1 pins over; worst rebuffer2624/X 1041 fF (at most 600)
          fail slew/bist/fast_1p32V_m40C: 27 pins over; worst load_slew8577/A 4.209 ns (at most 2.507), rebuffer2597/A 3.731 ns (at most 2.507)
          fail capacitance/bist/fast_1p32V_m40C: 1 pins over; worst rebuffer2624/X 916.9 fF (at most 600)
  FAIL  slack        67 of 69 items passed, 202 s
          fail setup/func/slow_1p08V_125C: -0.23755 ns (at least 0), scan_in[41] to u_reset_sync.first_stage$_DFF_PN0_/SCD; 21 of 9910 endpoints miss, by 2.587 ns in all
          fail setup/bist/slow_1p08V_125C: -0.23755 ns (at least 0), scan_in[41] to u_reset_sync.first_stage$_DFF_PN0_/SCD; 21 of 9974 endpoints miss, by 2.587 ns in all
  PASS  routing      6 of 6 items passed, 276 s
  PASS  macros       11 of 11 items passed, 277 s
  PASS  coverage     3 of 3 items passed, 289 s
  PASS  power        3 of 3 items passed, 338 s
  PASS  gatesim      18 of 18 items passed, 366 s
  PASS  ir           2 of 2 items passed, 399 s
  PASS  clocks       15 of 15 items passed, 427 s
  PASS  exceptions   3 of 3 items passed, 427 s
  PASS  constrained  26 of 26 items passed, 427 s
  PASS  sdc          29 of 29 items passed, 432 s
  ERROR lvs          11 of 12 items passed, 435 s
          error inside/icm_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  PASS  mutants      2 of 2 items passed, 1069 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail icm_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL icm_top (not signed off): 21 passed; failed: structure, crossings, lvs, slack, electrical, levels; not run: lock, frozen, drc, rebuilt, goals, faults, record

The misses are listed in ``signoff/pending`` with these figures. A second
whole partition run with ``--record``, and a top run without DRC, follow on
the flow of the next commit.
