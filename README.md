# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The picture is the routed top of commit `4214091`, drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west request strip and the east strip with the eight free-list SRAMs.

**Status: SIGNOFF PASS at both levels; the design is not signed off**, because the die is 7.74 mm2 against the 7 mm2 outline, which the project's floorplan check holds and `signoff/pending` lists. Both levels are routed to GDS from a clean checkout, and the whole sign-off run of the partition and then of the top, DRC of the top's merged GDS included, ends SIGNOFF PASS (run 012). The project's own checks pass.

The RTL is frozen at commit `d94631c`. Later commits change the testbench, flow, checks and documents only.

## Targets and results

Unless the last column says otherwise, figures come from `make part-final part-views top-final` on a clean checkout of commit `b8324e6` (RTL of `d94631c`, flow of `4214091`), the whole sign-off run of the partition and then of the top on it (run 012), and the project's own checks on layouts of the same content (`make own-checks`, run 011). The flow scripts were reorganized at `64b8474`, and both levels rebuild from it to the same final DEFs (same MD5).

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.060 ns, top +0.451 ns (partitions by their views) | sign-off `slack` |
| hold, slow and fast | met | partition +0.104 ns, top +0.119 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels | sign-off `electrical` |
| flat timing, every mode, slow and fast | met | register paths: setup +0.182 ns (slow), hold +0.100 ns (fast); port paths are listed and left to each level's run | `make own-flat-timing`, `runs/flat-timing.txt` |
| updates per 1,000 cycles, workload | 3,960 or more | 4,000 | bench `+test=workload` |
| updates per 1,000 cycles, NEW and COMPLETE alone | 3,960 or more | 3,994 | bench `+test=newcomplete` |
| latency, west sample to east response | 11 cycles or fewer | 9 | bench `+test=latency` |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 by pin and 2,831 by packet on the RTL; 2,831 on the routed netlists | bench `+test=bist`, `make own-bist` |
| setup slack of functional SRAM paths in func | 0.4 ns | 0.880 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.405 ns | `make own-sram-slack` |
| SRAM clock 0.4 to 0.8 ns ahead of its bank's registers | every SRAM | all 32 instances | `make own-clock-tree` |
| die area | 7 mm2 or less | 7.74 mm2, 4,299.84 x 1,799.28 um (miss) | floorplan |
| channels between partitions | 30 um or less | 15.12 um | `make own-channels` |
| scan chains | 800 flip-flops or fewer | 738 (partition), 599 (top); all 46 chains shift | `make own-scan-chains own-scan-shift` |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS | sign-off `drc`, `lvs` |
| static IR drop | 1.5% per level | 0.06% (partition), 0.15% (top) | sign-off `ir` |
| coverage of lines and branches | 90% | 98.5% and 98.3% (partition), 98.8% and 98.6% (top) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | partition draw 27 of 30 and 18 of 20; top draw 26 of 30 and 18 of 20 | sign-off `mutants` |
| bench run time, eleven runs in Verilator | 40 s or less | 27.7 s of CPU time at commit `04ef511` | `make check` |
| partition size | 27,000 cells planned | 30,485 cells, 7,374 flip-flops | synthesis |
| top size | 24,000 cells planned | 8,957 cells | synthesis |
| power, workload | none set | partition 54.3 mW, top 252.0 mW with its four partitions | sign-off `power` |

## Closed and open

Closed: interface specification (`doc/interface.rst`), implementation plan (`doc/plan.rst`), design review table (`doc/design_review.rst`, every row with its test), full RTL at D = 2, testbench with eleven runs, a parity run and a reference model, Murphi models of the tag messages and the bank pipeline (`make model`), constraints by mode, synthesis, scan, clock tree, routing, a repair stage on extracted parasitics after routing and GDS of both levels from one make call each, partition views from the routed database with one session a corner, equivalence of both levels' final netlists with the RTL in CI, coverage in CI, the four-state bench and reset check, scan shift through every chain of both levels, BIST on the routed netlists, flat timing, and the whole sign-off runs of both levels with SIGNOFF PASS (run 012).

Open (each with its figure in `signoff/pending`):

- the die is 7.74 mm2 against 7 mm2; the partition shrank from 34,807 to 30,485 cells, and the west strip is held by its 1,115 corridor nets (run 007); further area needs a new hazard rule for the wheel lookup;
- after a BIST run started by a CONFIG packet, the packet's partition takes requests again one cycle later than the interface specification states (Memory BIST section); the `hold` bench run reports the figures and applies the limit only after pin runs, since the RTL is frozen (`runs/bench.rst`);
- global routing ends over the adjusted capacity at both levels (1,134 tracks in the partition, 17,316 at the top, mostly in the west strip and the channels); the router clears it with no violation;
- the locked limits plan 54,000 and 48,000 cells, twice the requirements' figures;
- the equivalence check at the top gives no answer, rather than a difference, on a netlist with one damaged gate (`tools/README.rst`);
- the locked limits were not compared in the sign-off runs, which were made in a clean checkout outside the project folder (`make check` compares them and passes);
- in flat timing, port paths are timed against a mean clock arrival that the partitions' registers set, so they are listed (setup -0.099 ns, hold -0.128 ns at slow) and judged only by each level's own run;
- three mutants of the partition's draw survive; two are judged equivalent by reading without a proof (`runs/bench.rst`).

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst`, and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels and the mutant check at the top, the four-state reset check and bench, the flow of both levels at full size through detailed routing and GDS, the scan shift through every partition chain, the floorplan checks (a failing item passes only while `signoff/pending` lists it, and a damaged layout must fail), the gate on the flow's own reports, the equivalence check of both levels' final netlists with a damaged netlist that must fail, and `signoff run --early` on each level's placed DEF. A clean run took 15 min 10 s at commit `b2a926b`, with an empty HOME.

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
