# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The routed top of releases 1.5 and 1.6 (run `031-release`), drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west strip (request station and corridor) and the east strip (eight free-list SRAMs, allocator and egress).

## Status

**Not signed off.** Release 1.6 is commit `5a6138b` (run `032-release`). It keeps the layouts of release 1.5 (run `031-release`), whose top has a clock tree built for the top's own registers with a branch of its own for each partition and an ECO step that cuts slow crossing nets with a buffer. Its RTL states the link write queue's assertions over packed vectors and carries a simulation hint, and its testbench has a constant clock period, which cuts the simulator's time by about a third, and a test that kills one more mutant of the top.

The partition is SIGNOFF PASS (29 checks in the whole run). The top is SIGNOFF OPEN in its whole run: 29 checks pass, its timing (setup +0.198 ns, hold +0.149 ns, port skew 0.289 ns), its mutant draw (26 of 30), DRC on the merged GDS and LVS among them, and its outline and completion-run goals stay open in `signoff/pending`. The release bars (`signoff run --release`) were not run for this release; they count open items as failed.

The RTL's logic is frozen at commit `3941ce9`; later commits restate assertions and add a simulation hint, and synthesis gives the same netlists.

## Exit criteria

| criterion | state | run |
|---|---|---|
| SIGNOFF PASS at both levels, flat timing met in every mode | not met: the partition passes; the top meets timing and its mutant bar and misses its outline and completion-run goals; flat timing is met in every mode | `032-release`, flat timing `031-release` |
| BIST of all 24 SRAMs on the routed netlists within 4,000 cycles, functional SRAM paths at 0.4 ns of slack or more | met: 2,831 cycles, no failing bit; 0.824 ns at the least from a DOUT | `031-release` |
| hand-off: GDS, budgets, pin order, chain and BIST maps | delivered (`make handoff`, `doc/integration.rst`, `doc/pin_order.rst`), but the partition's port budgets are missed at 7 of 13 figures on the routed top | `031-release` |

## Targets and results

Figures are from run `032-release` unless the row names another source: the whole runs with `--record` on a clean clone beside the project's checkout, with the locked limits compared, of the partition at `839126f` and of the top at `5a6138b`, both on the layouts of release 1.5 (built at `aaec50e`, final DEFs byte-equal), whose own checks (run `031-release`) stand for this release.

| target | specification | measured |
|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.087 ns; top +0.198 ns on the partition's sign-off views |
| hold, slow and fast | met | partition +0.121 ns; top +0.149 ns |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels |
| clock skew at port registers | 0.5 ns or less | partition 0.185 ns; top 0.289 ns |
| flat timing, every mode, both corners | met | registers setup +0.156 ns, hold +0.098 ns; ports setup +0.391 ns, hold +0.161 ns (`runs/flat-timing.txt`, `031-release`) |
| updates per 1,000 cycles, workload / NEW and COMPLETE | 3,960 or more | 4,000 / 3,999 (sign-off bench) |
| NEW and COMPLETE, newest tag completed first | 3,960 or more, 495 a bank | 3,987, worst bank 496 |
| completions of the newest tags of a list | 150 a bank in 300 cycles | 150 |
| completions only, random order (completion burst) | 3,960 or more | 2,769 (open): two updates in three windows plus merged writes, the figure to plan with is 2,667 (`doc/integration.rst`, Update rate) |
| timer ticks under back-pressure | none lost | a 12-period stall drains 64 cycles after release; a 40-period stall in `make long-bench` |
| latency, west sample to east response | 11 cycles or fewer | 8 (sign-off bench); 6 to 10 during a bank's longest walk (`make long-bench`) |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 on the RTL, 2,831 on the routed netlists |
| SRAMs idle during scan shift | both enables low | all 24 (`make scan-check`, `make own-scan-shift`) |
| functional SRAM path slack | 0.4 ns | 0.824 ns from a DOUT, 2.757 ns into the SRAMs (`031-release`) |
| SRAM clock ahead of its bank's registers | 0.4 to 0.8 ns | partition 0.573 to 0.742 ns; top's free-list SRAMs 0.514 to 0.709 ns (`make own-clock-tree`) |
| die area | 7 mm2 or less | 7.38 mm2, 4,156.80 x 1,776.60 um (open); partition 1.56 mm2 against 1.6 |
| channels between partitions | 30 um or less | 7.56 um |
| scan chains | 800 flip-flops or fewer | 684 at the longest; all 46 chains shift |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS |
| static IR drop | 1.5% per level | 0.22% (partition), 0.60% (top) |
| coverage of lines and branches | 90% | 97.6% and 97.8% (partition), 98.0% and 98.2% (top) |
| mutants caught | 85% of 30, 70% of 20 control | partition 27 of 30 and 18 of 20; top 26 of 30 and 18 of 20 |
| bench run time, twelve runs | 40 s or less | 34.1 s (partition) and 41.8 s (top) in the whole runs (top open); 32.1 to 38.2 s for the design and bench groups alone |
| partition port budgets, all four positions | every figure | 6 of 13 held; 7 open (`make own-port-budgets`, `doc/integration.rst`) |
| cells, partition and top | 54,000 and 48,000 at most | 30,390 and 8,679 |
| power, workload | none set | partition 55.8 mW, top 254.4 mW with its four partitions |

## Closed and open

Closed: interface specification, implementation plan with the outline's floor and the port budgets derived from the build, design review (three reviews), RTL, testbench and reference model, constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels, a routed-stage ECO on the extraction that sign-off reads, the partition's timing, equivalence of both levels' netlists, BIST and scan on the routed netlists, hand-off views and integration notes. The routed-stage ECO is part of both flows; no ECO or metal patch of an earlier layout remains in the tree.

Open, each with its figures in `signoff/pending` and `doc/integration.rst` (Open items):

- the completion-run goal, 2,769 updates in 1,000 cycles against 3,960: a removal from the middle of a timer list needs three accesses of the single-port link SRAM, which serves two a window;
- die area 7.38 mm2 against 7 mm2: the cells and SRAMs alone need 6.98 mm2 at 62%, and the corridor and channels come on top;
- the partition's port budgets: 7 of 13 figures missed on the routed top;
- the bench's run time in the top's whole run, 41.8 s against the 40 s that the sign-off command asks for: the figure is the simulator's CPU time over the twelve runs, which swings with the checks that run beside the bench (34.1 s in the partition's whole run, 32.1 to 38.2 s for the bench alone); the twelve runs simulate 566,000 cycles, most of them timer ticks at the shortest tick period (run `032-release`).

The known weaknesses of the released layouts, such as the partition's thin setup margin (+0.087 ns) and settings found on few builds, are listed in `doc/integration.rst`, Open items.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst` (which also says which tool runs each step), and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs (`.ci/run`), is below. At `5a6138b` it passed with an empty HOME in 47 min 33 s, and its clean build gave both levels' final DEFs byte-equal to those of the release; the floorplan check's die-area miss there is listed in `signoff/pending`. Later commits change records and documents, and one testbench commit (`allocate` serves the `queuefill` test) after which every bench run's log is the same line for line.

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the project's benches and long runs, the flow and routed-stage ECO of both levels to GDS, the floorplan check, the flow gate on both the flow's and the ECO's reports of each level, the scan check with every SRAM's enables watched, the equivalence, pin-order and port budget checks, each with a damaged input that must fail, and `signoff run --early` on each level's placed DEF.

A release, from a clone beside the project's checkout, where the sign-off command finds the locked limits:

    make signoff
    signoff run signoff/icm_part.toml --release --out build/signoff/release-icm_part
    signoff run signoff/icm_top.toml --release --out build/signoff/release-icm_top
    make own-checks-damaged
    make own-flat-timing-record
    make handoff-docs

`make signoff` rebuilds both levels, runs the whole sign-off of the partition and then of the top with `--record` on eight cores, and runs the project's own checks (`make own-checks`). `make handoff` writes the hand-off views into `build/handoff`; `make handoff-docs` rewrites the pin order and the integration notes' tables from the final build, and exits with a failure while the clock tree check fails.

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
