# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="480" alt="placed top">

The picture is the placed top at commit `2aa35ad`, drawn by `flow/scripts/picture.tcl` from its DEF: four partitions stacked north to south between the west request strip and the east strip with the free-list SRAMs.

**Status: not signed off.** The RTL, testbench, models, constraints and both levels' flow through placement are in place. The partition has been taken once through clock tree and detailed route (0 router violations, not timed after routing, record in `runs/`); the top has not been routed, and no whole sign-off run has been made. The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, at commit `2aa35ad` (bench runs and placement `place-2` in `runs/runs.csv`).

| target | specification | measured | run |
|---|---|---|---|
| clock | 6.667 ns at slow 1.08 V 125 C | placed WNS -1.27 ns (partition), -2.00 ns (top), before the clock tree (miss) | `place-2` |
| updates per 1,000 cycles, workload | 3,960 or more | 4,000 | bench `+test=workload` |
| updates per 1,000 cycles, NEW and COMPLETE alone | 3,960 or more | 3,994 | bench `+test=newcomplete` |
| latency, west sample to east response | 11 cycles or fewer | 9 | bench `+test=latency` |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 (pin), 2,831 (packet) | bench `+test=bist`, commit `51b7c1e` |
| mutants caught, all modules | 26 of 30 | 28 of 30 | sign-off mutant check, commit `de34276` |
| die area | 7 mm2 or less | 8.25 mm2 (4,586 x 1,799 um, placed) (miss) | `place-2` |
| partition size | 27,000 cells planned | 34,807 cells, 7,939 flip-flops (synthesis) | partition synthesis |
| top size | 24,000 cells planned | 8,906 cells, 2,841 flip-flops (synthesis) | top synthesis |
| scan chains | 800 flip-flops or fewer | 794 (partition), 474 (top), placed; every partition chain shifts in simulation | floorplan check |
| setup slack of SRAM paths in func | 0.4 ns | not measured after the clock tree | - |
| static IR drop | 1.5% per level | not run | - |

## Closed and open

Closed: interface specification (`doc/interface.rst`), implementation plan (`doc/plan.rst`), design review table (`doc/design_review.rst`), full RTL at D = 2, testbench with nine runs and a reference model, Murphi models of the tag messages and the bank pipeline (`make model`), constraints by mode, synthesis and placement of both levels with scan stitched, floorplan check, four-state reset check, scan shift through every partition chain, early sign-off checks at both levels, coverage and mutants.

Open:

- placed timing misses by 1.27 ns (partition) and 2.00 ns (top), against the aim of 0.33 ns; the worst paths are the bank's nominee lookup, the BIST hold register crossing the die to the allocator inputs, and the reset tree across the 3.9 mm partition;
- the placed top is 8.25 mm2, above the 7 mm2 outline, because the partition synthesizes to 34,807 cells against the planned 27,000;
- in the four-state simulator some timeout responses carry unknown type and code bits, so the runs `wheel`, `ordering` and `timer` fail there (Verilator passes them);
- review row R12 (residual 0 across a level-1 boundary) has no test that fits the bench's run time, and R9's injected parity error is covered only in the bank's unit bench;
- the top's clock tree and routing, timing after routing, GDS, partition views from a routed database, flat timing, IR drop, DRC and LVS have not been run, and neither has a whole `signoff run` or the equivalence check;
- the top's own scan chains are not yet shifted in simulation (the partition's are).

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst`, and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels and the mutant check at the top, the four-state reset check, synthesis and placement of both levels at full size, the scan shift through every partition chain, the floorplan checks (a failing item passes only while `signoff/pending` lists it, and a damaged layout must fail), and `signoff run --early` on each level's placed DEF. `make model` runs the Murphi models, and `make signoff VIEW_STAGE=6_final` is meant to build every level to GDS and run the whole sign-off, which has not been done yet.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches, the reset check and the scan shift bench |
| model/ | Murphi models |
| flow/ | constraints, flow settings and layout scripts by level |
| checks/ | floorplan and scan check, open-item filter |
| signoff/ | sign-off configurations, locked limits and open items |
| tools/ | tool-specific make includes, synthesis script and notes |
| doc/ | specification, plan, review and integration notes |
| runs/ | run table and run records |
