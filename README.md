# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The picture is the routed top of commit `bdbf0df`, drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west request strip and the east strip with the eight free-list SRAMs.

**Status: not signed off.** Both levels are routed to GDS from a clean checkout. The partition's whole sign-off run ends OPEN (25 checks pass, slack and mutants are listed), and the top has run every check but DRC. The die is over its outline, and setup misses remain at both levels. The open items are listed below and in `signoff/pending`.

The RTL is frozen at commit `d94631c`. Later commits change the testbench, flow, checks and documents only.

## Targets and results

Unless the last column says otherwise, figures come from `make part-final part-views top-final` on a clean checkout of commit `bdbf0df` (RTL of `d94631c`), the whole sign-off run of the partition and the top's run of every check but DRC on it (run 010), and the project's own checks on it (`make own-checks`).

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition -0.257 ns at 14 of 15,452 endpoints (miss); top -0.238 ns at 21 of 9,910 endpoints, partitions by their views (miss) | sign-off `slack` |
| flat timing, every mode, slow and fast | met | func setup -0.512 ns at 58 endpoints; func hold met at both corners; bist and shift hold -0.682 ns (slow) and -0.285 ns (fast) into the SRAMs' BIST inputs (miss) | `make own-flat-timing`, `runs/flat-timing.txt` |
| hold, slow and fast | met | partition +0.093 ns, top +0.080 ns | sign-off `slack` |
| updates per 1,000 cycles, workload | 3,960 or more | 4,000 | bench `+test=workload` |
| updates per 1,000 cycles, NEW and COMPLETE alone | 3,960 or more | 3,994 | bench `+test=newcomplete` |
| latency, west sample to east response | 11 cycles or fewer | 9 | bench `+test=latency` |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 by pin and 2,831 by packet on the RTL; 2,831 on the routed netlists | bench `+test=bist`, `make own-bist` |
| setup slack of functional SRAM paths in func | 0.4 ns | 0.475 ns at the least (into a free-list SRAM), 0.947 ns from DOUT | `make own-sram-slack` |
| SRAM clock 0.4 to 0.8 ns ahead of its registers | every SRAM | 29 of 32 instances; free-list SRAMs of banks 4, 6 and 7 lead by 0.88 to 1.06 ns (miss) | `make own-clock-tree` |
| die area | 7 mm2 or less | 7.74 mm2, 4,299.84 x 1,799.28 um (miss) | floorplan |
| channels between partitions | 30 um or less | 15.12 um | `make own-channels` |
| scan chains | 800 flip-flops or fewer | 747 (partition), 474 (top); all 46 chains shift | `make own-scan-chains own-scan-shift` |
| DRC and LVS | clean, no waiver | partition DRC and LVS pass; top LVS passes, top DRC not run | sign-off `drc`, `lvs` |
| static IR drop | 1.5% per level | passes sign-off `ir` at both levels (the top with the partitions' power as their views give it) | sign-off `ir` |
| coverage of lines and branches | 90% | 98.5% and 98.3% (partition), 98.8% and 98.6% (top) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | top draw 26 of 30 and 18 of 20 (`make check` at `1efb444`); partition draw 23 of 30 with the bench of `1efb444` (miss) | sign-off `mutants` |
| bench run time, nine runs in Verilator | 40 s or less | 34.0 s of CPU time at commit `1efb444`, with the machine loaded | `make check` |
| partition size | 27,000 cells planned | 30,485 cells, 7,374 flip-flops | synthesis |
| top size | 24,000 cells planned | 8,958 cells | synthesis |

## Closed and open

Closed: interface specification (`doc/interface.rst`), implementation plan (`doc/plan.rst`), design review table (`doc/design_review.rst`, every row with its test), full RTL at D = 2, testbench with nine runs, a parity run and a reference model, Murphi models of the tag messages and the bank pipeline (`make model`), constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels from one make call each, partition views from the routed database with one session a corner, equivalence of both levels' final netlists with the RTL in CI, coverage in CI, the four-state bench and reset check, scan shift through every chain of both levels, BIST on the routed netlists, the flat timing script, and a whole sign-off run of the partition with DRC, LVS, antenna, IR drop, equivalence, gate-level bench and coverage passing.

Open (each with its figure in `signoff/pending`):

- the die is 7.74 mm2 against 7 mm2; the partition shrank from 34,807 to 30,485 cells, and the west strip is held by its 1,115 corridor nets (run 007);
- setup misses by 0.257 ns in the partition (a request-valid input into a queue entry's clock gate) and by 0.238 ns at the top (scan inputs from the south pins that func mode still times); flat, func setup misses by 0.512 ns from the partitions' release outputs to the allocator's prefetch registers;
- flat hold misses in bist and shift modes into the SRAMs' BIST inputs, which the partition's own sign-off run passes in bist mode; the difference is not yet explained;
- the top has 73 slew misses (worst 5.74 ns against 2.51 ns) and one driver over its capacitance limit, on the long nets between the strips, which the flow reads at about half that slew;
- three free-list SRAMs are clocked up to 1.06 ns ahead of their registers;
- the partition's own mutant draw catches 23 of 30; the survivors and the reason each escapes are in `runs/bench.rst`;
- the top's whole sign-off run has not been made, because its DRC on the merged 7.7 mm2 GDS would outlast the session; every other check ran, and its LVS passes with each partition judged by the partition's own run (run 010);
- the equivalence check at the top gives no answer, rather than a difference, on a netlist with one damaged gate (`tools/README.rst`);
- the locked limits were not compared in the sign-off runs, which were made in a clean checkout outside the project folder.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst`, and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels and the mutant check at the top, the four-state reset check and bench, the flow of both levels at full size through detailed routing and GDS, the scan shift through every partition chain, the floorplan checks (a failing item passes only while `signoff/pending` lists it, and a damaged layout must fail), the gate on the flow's own reports, the equivalence check of both levels' final netlists with a damaged netlist that must fail, and `signoff run --early` on each level's placed DEF. A clean run took 27 min 10 s at commit `b9d0739`, of which the mutant check took 10.6 minutes and the flow about 7.5.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of the partition and then of the top with `--record`, and runs the project's own checks (`make own-checks`; `make own-checks-damaged` feeds each a bad input that it must fail). `make model` runs the Murphi models.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches, the reset check, scan and BIST benches of the own checks, bad inputs |
| model/ | Murphi models |
| flow/ | constraints, flow settings and layout scripts by level |
| checks/ | floorplan check, flow gate, own sign-off checks, open-item filter |
| signoff/ | sign-off configurations, locked limits and open items |
| tools/ | tool-specific make includes, synthesis script and notes |
| doc/ | specification, plan, review and integration notes |
| runs/ | run table, run records and layout pictures |
