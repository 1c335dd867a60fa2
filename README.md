# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The routed top of release 1.4 (run `029-release`), drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west strip (request station and corridor) and the east strip (eight free-list SRAMs, allocator and egress).

## Status

**Not signed off.** Release 1.4 is commit `a037150` (run `029-release`). Its RTL keeps every timer tick that arrives while back-pressure holds a walk, completes a run of the newest tags at one update a window, merges queued link writes, and keeps the banks' SRAMs idle during scan shift; CI judges the delivered layouts, those of the routed-stage ECO.

The partition is SIGNOFF PASS (29 checks in the whole run, 30 with the release bars). The top passes 26 checks in the whole run, DRC on the merged GDS, LVS and the bench included, and is SIGNOFF FAIL there on its setup slack (-0.403 ns) and the clock skew at its port registers (0.703 ns against 0.5), with the outline goal, the completion-run goal and its mutant draw open. Those two misses now stand in `signoff/pending`, so its next whole run reads OPEN; with the release bars, which count open items as failed, it is FAIL. Release 1.3 (`a35bae9`) met the top's timing but broke the four rules that 1.4 mends.

The RTL is frozen at commit `3941ce9`.

## Exit criteria

| criterion | state | run |
|---|---|---|
| SIGNOFF PASS at both levels, flat timing met in every mode | not met: the partition passes; the top misses setup by 0.403 ns and port skew by 0.203 ns, and its outline, completion-run and mutant bars; flat timing meets at the registers and misses at the ports | `029-release` |
| BIST of all 24 SRAMs on the routed netlists within 4,000 cycles, functional SRAM paths at 0.4 ns of slack or more | BIST met: 2,831 cycles, no failing bit; three free-list SRAMs read with 0.367 to 0.386 ns from DOUT (open) | `029-release` |
| hand-off: GDS, budgets, pin order, chain and BIST maps | delivered (`make handoff`, `doc/integration.rst`, `doc/pin_order.rst`), but the partition's port budgets are missed at 8 of 13 figures on the routed top | `029-release` |

## Targets and results

Figures are from run `029-release` unless the row names another source: `make signoff` on a clean clone beside the project's checkout, with the locked limits compared, the partition's whole run at `23c5a30`, the top's ECO and whole run at `a037150` (whose partition DEF is byte-equal), the own checks on the same build, and `signoff run --release` on both levels.

| target | specification | measured |
|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.087 ns; top -0.403 ns (open) on the partition's sign-off views |
| hold, slow and fast | met | partition +0.121 ns; top +0.102 ns |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels |
| clock skew at port registers | 0.5 ns or less | partition 0.185 ns; top 0.703 ns (open) |
| flat timing, every mode, both corners | met | registers setup +0.017 ns, hold +0.098 ns; ports setup -0.043 ns, hold -0.070 ns (open, `runs/flat-timing.txt`) |
| updates per 1,000 cycles, workload / NEW and COMPLETE | 3,960 or more | 4,000 / 3,999 (sign-off bench) |
| NEW and COMPLETE, newest tag completed first | 3,960 or more, 495 a bank | 3,987, worst bank 496 |
| completions of the newest tags of a list | 150 a bank in 300 cycles | 150 |
| completions only, random order (completion burst) | 3,960 or more | 2,769 (open): two updates in three windows plus merged writes, the figure to plan with is 2,667 (`doc/integration.rst`, Update rate) |
| timer ticks under back-pressure | none lost | a 12-period stall drains 64 cycles after release; a 40-period stall in `make long-bench` |
| latency, west sample to east response | 11 cycles or fewer | 8 (sign-off bench); 6 to 10 during a bank's longest walk (`make long-bench`) |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 on the RTL, 2,831 on the routed netlists |
| SRAMs idle during scan shift | both enables low | all 24 (`make scan-check`, `make own-scan-shift`) |
| functional SRAM path slack | 0.4 ns | 0.367 ns from a DOUT (open, three free-list SRAMs), 2.757 ns into the SRAMs |
| SRAM clock ahead of its bank's registers | 0.4 to 0.8 ns | partition 0.488 to 0.714 ns; top 0.061 to 0.083 ns at three free-list SRAMs (open) |
| die area | 7 mm2 or less | 7.38 mm2, 4,156.80 x 1,776.60 um (open); partition 1.56 mm2 against 1.6 |
| channels between partitions | 30 um or less | 7.56 um |
| scan chains | 800 flip-flops or fewer | 684 at the longest; all 46 chains shift |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS |
| static IR drop | 1.5% per level | 0.22% (partition), 0.49% (top) |
| coverage of lines and branches | 90% | 97.6% and 97.8% (partition), 98.0% and 98.2% (top) |
| mutants caught | 85% of 30, 70% of 20 control | partition 27 of 30 and 18 of 20; top 24 of 30 (open) and 18 of 20 |
| bench run time, twelve runs | 40 s or less | 53.0 s (partition) and 55.9 s (top) in the whole runs (open) |
| partition port budgets, all four positions | every figure | 5 of 13 held; 8 open (`make own-port-budgets`, `doc/integration.rst`) |
| cells, partition and top | 54,000 and 48,000 at most | 30,390 and 8,679 |
| power, workload | none set | partition 55.8 mW, top 254.4 mW with its four partitions |

## Closed and open

Closed: interface specification, implementation plan with the outline's floor and the port budgets derived from the build, design review (three reviews), RTL, testbench and reference model, constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels, a routed-stage ECO on the extraction that sign-off reads, the partition's timing, equivalence of both levels' netlists, BIST and scan on the routed netlists, hand-off views and integration notes. The routed-stage ECO is part of both flows; no ECO or metal patch of an earlier layout remains in the tree.

Open, each with its figures in `signoff/pending` and `doc/integration.rst` (Open items):

- the top's setup (-0.403 ns), the skew at its port registers (0.703 ns), its flat port timing and the clock lead of three free-list SRAMs: the top's clock tree runs its registers 3.4 to 5.3 ns after the pin, and the tree's estimates, on which hold repair and the SRAM branches were set, read the mean arrival 1.4 ns late (run `028-update-rate`, three attempts);
- the completion-run goal, 2,769 updates in 1,000 cycles against 3,960: a removal from the middle of a timer list needs three accesses of the single-port link SRAM, which serves two a window;
- die area 7.38 mm2 against 7 mm2: the cells and SRAMs alone need 6.98 mm2 at 62%, and the corridor and channels come on top;
- the top's mutant draw, 24 of 30 caught against 26;
- the partition's port budgets: 8 of 13 figures missed on the routed top;
- the bench's run time, 53 to 56 s against the 40 s that the sign-off command asks for.

The known weaknesses of the released layouts, such as the partition's thin setup margin (+0.087 ns) and settings found on few builds, are listed in `doc/integration.rst`, Open items.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst` (which also says which tool runs each step), and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs (`.ci/run`), is below. At `a0974f7` it ran with an empty HOME for 32 min 41 s and stopped at the damaged equivalence input of the partition, on which the checker found no answer within its budget. Commit `fa0d71a` moves that damage to a gate ahead of a response merge register; on the same build that target and every later CI target then passed (`make equiv-damaged equiv-damaged-top pin-order-check pin-order-check-damaged unit-bench long-bench random-start-bench early own-port-budgets own-port-budgets-damaged`, 12 min 41 s). A whole CI run at `fa0d71a` was still running when this release was recorded.

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the project's benches and long runs, the flow and routed-stage ECO of both levels to GDS, the floorplan check, the flow gate on both the flow's and the ECO's reports of each level, the scan check with every SRAM's enables watched, the equivalence, pin-order and port budget checks, each with a damaged input that must fail, and `signoff run --early` on each level's placed DEF.

A release, from a clone beside the project's checkout, where the sign-off command finds the locked limits:

    make signoff
    signoff run signoff/icm_part.toml --release --out build/signoff/release-icm_part
    signoff run signoff/icm_top.toml --release --out build/signoff/release-icm_top
    make own-checks-damaged
    make own-flat-timing-record
    make handoff-docs

`make signoff` rebuilds both levels, runs the whole sign-off of the partition and then of the top with `--record`, and runs the project's own checks (`make own-checks`). `make handoff` writes the hand-off views into `build/handoff`; `make handoff-docs` rewrites the pin order and the integration notes' tables from the final build, and exits with a failure while the clock tree check fails, as it does on this release at three free-list SRAMs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches, the reset check, scan and BIST benches of the own checks, bad inputs |
| model/ | Murphi models |
| flow/ | constraints, flow settings, layout and hand-off scripts by level |
| checks/ | floorplan check, flow gate, own sign-off checks, port budgets, pin order, open-item filter |
| signoff/ | sign-off configurations, locked limits and open items |
| tools/ | tool-specific make includes, synthesis script and notes |
| doc/ | specification, plan, review, integration notes and pin order |
| runs/ | run table, run records and layout pictures |
