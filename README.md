# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The routed top of release 1.3 (run `027-release`, commit `a35bae9`), drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west strip (request station and corridor) and the east strip (eight free-list SRAMs, allocator and egress).

## Status

**Not signed off.** Release 1.3 is commit `a35bae9` (run `027-release`): the partition is SIGNOFF PASS (29 checks in the whole run, 30 with the release bars), and the top is SIGNOFF OPEN in the whole run (28 checks pass, timing, DRC on the merged GDS and LVS included; the outline goal and the mutant draw are open) and SIGNOFF FAIL with the release bars, which count those two open items as failed. Flat timing passes in every mode at both corners, and every own check passes, the port budget check with its misses listed as open.

Release 1.3 supersedes releases 1.0 to 1.2 (commits `6129cdc`, `8f1eb43`, `21fbf09`), whose verdicts were judged on partition views that read the vias at a tenth of the PDK's resistance, so their top timing was optimistic (run `022-signoff`). Its layouts are those of run `024-stack-stride`, rebuilt byte for byte from a clean clone.

The RTL is frozen at commit `9fe4c7d`.

## Exit criteria

| criterion | state | run |
|---|---|---|
| SIGNOFF PASS at both levels, flat timing met in every mode | not met: the partition passes; the top passes every check but the outline goal and its mutant draw; flat timing met | `027-release` |
| BIST of all 24 SRAMs on the routed netlists within 4,000 cycles, functional SRAM paths at 0.4 ns of slack or more | met: 2,831 cycles, no failing bit; SRAM paths 1.134 ns at the least from a DOUT, 3.665 ns into the SRAMs | `027-release` |
| hand-off: GDS, budgets, pin order, chain and BIST maps | delivered (`make handoff`, `doc/integration.rst`, `doc/pin_order.rst`), but the partition's port budgets, one set for all four positions, are missed at 8 of 13 figures on the routed top | `027-release`, `026-budgets` |

## Targets and results

Figures are from run `027-release` (`make signoff` on a clean clone of `a35bae9` beside the project's checkout, with the locked limits compared, the own checks on the same build, and `signoff run --release` on both levels) unless the row names another source.

| target | specification | measured |
|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.099 ns; top +0.461 ns on the partition's sign-off views |
| hold, slow and fast | met | partition +0.119 ns; top +0.047 ns |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels |
| flat timing, every mode, both corners | met | registers setup +0.058 ns, hold +0.056 ns; ports setup +0.472 ns, hold +0.027 ns (`runs/flat-timing.txt`) |
| updates per 1,000 cycles, workload / NEW and COMPLETE | 3,960 or more | 4,000 (sign-off bench) / 3,994 (`runs/bench.rst`) |
| latency, west sample to east response | 11 cycles or fewer | 8 (sign-off bench); 6 to 10 during a bank's longest walk (`make long-bench`, passed in CI at `9f2ac79`) |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 on the RTL, 2,831 on the routed netlists |
| functional SRAM path slack | 0.4 ns | 1.134 ns from a DOUT, 3.665 ns into the SRAMs |
| SRAM clock ahead of its bank's registers | 0.4 to 0.8 ns | 0.625 to 0.777 ns |
| die area | 7 mm2 or less | 7.27 mm2, 4,092.48 x 1,776.60 um (open); partition 1.53 mm2 against 1.6 |
| channels between partitions | 30 um or less | 7.56 um |
| scan chains | 800 flip-flops or fewer | 680 at the longest; all 46 chains shift |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS |
| antennas, the kit's deck made strict | no gate over its rule | none at either level |
| static IR drop | 1.5% per level | 0.22% (partition), 0.50% (top) |
| coverage of lines and branches | 90% | 98.5% and 98.3% (partition), 98.8% and 98.6% (top) |
| mutants caught | 85% of 30, 70% of 20 control | partition 28 of 30 and 18 of 20; top 25 of 30 (open) and 18 of 20 |
| bench run time, twelve runs | 40 s or less | 33.7 s in the partition's whole run and 30.2 s in the top's (beside a CI run); 29.8 and 28.0 s in the release runs |
| partition port budgets, all four positions | every figure | 5 of 13 held; 8 open (`make own-port-budgets`, `doc/integration.rst`) |
| cells, partition and top | 54,000 and 48,000 at most | 29,753 and 9,153 |
| power, workload | none set | partition 54.8 mW, top 249.9 mW with its four partitions |

## Closed and open

Closed: interface specification, implementation plan with the outline's floor and the port budgets derived from the build, design review (three reviews), RTL, testbench and reference model, constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels, a routed-stage ECO on the extraction that sign-off reads, timing met at both levels and in flat timing, SRAM clock windows, equivalence of both levels' netlists, BIST and scan on the routed netlists, antennas, hand-off views and integration notes.

Open, each with its figures in `signoff/pending` and `doc/integration.rst` (Open items):

- die area 7.27 mm2 against 7 mm2: the cells and SRAMs alone need 6.87 mm2 at 62%, and the corridor and channels more than the rest (three attempts, runs `007` and `013`);
- the top's mutant draw, 25 of 30 caught against 26: two survivors change no port and two only choices that the interface specification leaves free, and the fifth only the issue order (`runs/bench.rst`; four attempts, and a longer time-out decided nothing);
- the partition's port budgets: 8 of 13 figures missed on the routed top, the worst `req_data` at 4.697 ns against 3.5 ns and `scan_out` at 5.013 ns against 3.5 ns. The plan derives a set from what each side spends; three attempts to lay both levels out on it did not close (runs `025-slew-limit` and `026-budgets`).

The known weaknesses of the released layouts, such as thin margins (partition setup +0.099 ns, top hold +0.047 ns) and settings found on few builds, are listed in `doc/integration.rst`, Open items.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst` (which also says which tool runs each step), and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs (`.ci/run`), is below. It passed with an empty HOME at `9f2ac79` (the release's code and records) in 39 min 28 s, beside the release runs, and at `a208898` in 35 min 13 s, alone on the machine.

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the project's benches and long runs, the flow and routed-stage ECO of both levels to GDS, the floorplan, flow, equivalence, pin-order and port budget checks, each with a damaged input that must fail, and `signoff run --early` on each level's placed DEF.

A release, from a clone beside the project's checkout, where the sign-off command finds the locked limits:

    make signoff
    signoff run signoff/icm_part.toml --release --out build/signoff/release-icm_part
    signoff run signoff/icm_top.toml --release --out build/signoff/release-icm_top
    make own-checks-damaged
    make own-flat-timing-record
    make handoff-docs

`make signoff` rebuilds both levels, runs the whole sign-off of the partition and then of the top with `--record`, and runs the project's own checks (`make own-checks`). `make handoff` writes the hand-off views into `build/handoff`; `make handoff-docs` rewrites the pin order and the integration notes' tables from the final build.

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
