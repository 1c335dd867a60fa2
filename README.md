# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The picture is the routed top of commit `a796ce6` (run `019-rail-stacks`), drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west strip, which holds the request station and corridor, and the east strip with the eight free-list SRAMs and the egress.

**Status: not signed off.** At commit `13d67fb` (run `022-signoff`) the partition is SIGNOFF PASS and the top's whole run ends SIGNOFF FAIL. Besides the outline goal (7.27 mm2 against 7 mm2) and the mutant draw (25 of 30, 26 needed), the top now misses setup by 0.077 ns, hold by 0.007 ns and the slew limit at 20 pins. These misses were there before and are shown now because sign-off reads the partition's timing views with the kit's via resistance. The flow's databases carry a tenth of it, from the platform's RC script, so the views that the top was built and signed off with read the partition's outputs up to 0.56 ns early (run `021-arbiter-fix`). Flat timing, now extracted the same way, fails setup by 0.336 ns in the functional and BIST modes and port hold by 0.016 ns. The layouts are those of run `019-rail-stacks`, byte for byte, and both were built from a clean clone beside the project's checkout, so that the sign-off command compared the locked limits. The new misses stand in `signoff/pending` after one attempt, a top built again from the corrected views, which came out 1.75 ns worse.

Release 1.2 (commit `21fbf09`, runs `019-rail-stacks` and `020-release`) is the last delivered top, and its release verdicts (partition SIGNOFF PASS, top SIGNOFF FAIL on the outline and the mutant draw) rest on the old views, so its top timing is optimistic as described. Release 1.1 (commit `8f1eb43`) and release 1.0 (commit `6129cdc`) have the same flaw.

The RTL is frozen at commit `ca98c95`, after the partition's area change that the outline called for (run `013-outline`, design review, third review). A fix in the arbiter for the latency miss of the `longwalk` run is held back, because the partition rebuilt with it missed setup (run `021-arbiter-fix`).

## Exit criteria

| criterion | state | run |
|---|---|---|
| SIGNOFF PASS at both levels, flat timing met in every mode | not met: the partition passes; the top fails setup, hold and slew on the partition's views at the kit's via resistance, and is open on the outline and its mutant draw (25 of 30, 26 needed); flat timing fails setup in the functional and BIST modes and port hold at the fast corner | `022-signoff`, `make own-flat-timing` |
| BIST of all 24 SRAMs on the routed netlists within 4,000 cycles, functional SRAM paths at 0.4 ns of slack or more | met: 2,831 cycles with no failing bit; SRAM paths 0.931 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.770 ns | `make own-bist`, `make own-sram-slack` |
| hand-off: GDS of both levels, budgets, pin order, chain and BIST maps | delivered by `make handoff` and `doc/integration.rst`; the partition's port budgets are missed at some positions on the routed top (listed there) | `make handoff`, `doc/pin_order.rst` |

## Targets and results

Figures come from `make signoff` on a clean clone of commit `13d67fb` beside the project's checkout, so that the lock item compares the locked limits, and from the own checks on the same build (run `022-signoff`, whose layouts are those of run `019-rail-stacks`), unless the last column names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.059 ns; top -0.077 ns at 2 endpoints (miss, partitions by their views at the kit's via resistance; +0.052 ns on the flow's views in run `019-rail-stacks`) | sign-off `slack` |
| hold, slow and fast | met | partition +0.107 ns; top -0.007 ns at 3 endpoints (miss; +0.149 ns on the flow's views) | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met in the partition; top: 20 pins over the slew limit, worst 2.717 ns against 2.507 (miss), capacitance and fanout met | sign-off `electrical` |
| flat timing, every mode, slow and fast | met | register paths: setup -0.336 ns at 6 endpoints in func and bist (slow, miss), hold +0.038 ns (fast); port paths: setup +0.181 ns (slow), hold -0.016 ns (fast, miss) | `make own-flat-timing`, `runs/flat-timing.txt` |
| updates per 1,000 cycles, workload | 3,960 or more | 4,000 | bench `+test=workload` |
| updates per 1,000 cycles, NEW and COMPLETE alone | 3,960 or more | 3,994 | bench `+test=newcomplete` |
| latency, west sample to east response | 11 cycles or fewer | 8 | bench `+test=latency` |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 by pin and 2,831 by packet on the RTL; 2,831 on the routed netlists | bench `+test=bist`, `make own-bist` |
| setup slack of functional SRAM paths in func | 0.4 ns | 0.931 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.770 ns | `make own-sram-slack` |
| SRAM clock 0.4 to 0.8 ns ahead of its bank's registers | every SRAM | 23 of 28 within, 0.549 to 0.842 ns; bank 0's context SRAM is 0.842 ns ahead in the partition's own run and in all four instances (miss; 0.541 to 0.774 ns on the flow's extraction in run `019-rail-stacks`) | `make own-clock-tree` |
| die area | 7 mm2 or less | 7.27 mm2, 4,090.56 x 1,776.60 um (miss; partition 1.53 mm2 against at most 1.6) | sign-off `goals` |
| channels between partitions | 30 um or less | 7.56 um | `make own-channels` |
| scan chains | 800 flip-flops or fewer | 680 at the longest; all 46 chains shift | `make own-scan-chains own-scan-shift` |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS | sign-off `drc`, `lvs` |
| antennas by the kit's deck made strict | no gate over 1.1 times its rule | none over its rule at either level (29 min, both levels side by side) | `make own-antenna` |
| static IR drop | 1.5% per level | 0.12% (partition), 0.45% (top) | sign-off `ir` |
| coverage of lines and branches | 90% | 98.5% and 98.3% (partition), 98.8% and 98.6% (top) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | partition draw 28 of 30 and 19 of 20; top draw 25 of 30 (open, 26 needed) and 18 of 20, with the bench of `c21a557` | sign-off `mutants` |
| bench run time, twelve runs in Verilator | 40 s or less | 36.6 s of CPU time at commit `eaa4b1b` | `make check` |
| partition size | 54,000 cells at most (locked) | 29,861 cells, 6,795 flip-flops | synthesis |
| top size | 48,000 cells at most (locked) | 9,096 cells | synthesis |
| power, workload | none set | partition 53.8 mW, top 246.2 mW with its four partitions | sign-off `power` |

## Closed and open

Closed: interface specification (`doc/interface.rst`), implementation plan (`doc/plan.rst`) with the outline's floor derived from the build, design review table (`doc/design_review.rst`, three reviews, every row with its test or with what no run covers), RTL at D = 2 with the partition made smaller after its own review (RTL of `ca98c95`), testbench with twelve runs, a parity run, two long runs and a reference model, unit benches in a make target, Murphi models (`make model`), constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels from one make call each, the partitions' clocks balanced against the top's after routing, global routing without overflow at both levels (runs `016-routing` and `019-rail-stacks`), equivalence of both levels' final netlists with a decided damaged netlist at each level, the partition's mutant draw in CI, BIST on the routed netlists, antennas by the kit's deck made strict on both levels' GDS (`make own-antenna`), the hand-off views, pin order, chain and BIST maps and integration notes (`make handoff`, `doc/integration.rst`, `doc/pin_order.rst`), and the packet-start resume after BIST, which the `hold` run now holds to the interface specification's limit.

Open, each with its figure in `signoff/pending`:

- the die is 7.27 mm2 against 7 mm2 (4,090.56 x 1,776.60 um). At 62% the cells and SRAMs alone need 6.87 mm2, and the request corridor, sized by its wires, and the channels need more than the 0.13 mm2 left. Three attempts were made: trimming the partition's RTL twice (runs 007 and 013) and the floorplan and corridor (run 013);
- the top misses setup by 0.077 ns (2 endpoints, a partition's allocator output into its slice), hold by 0.007 ns (3 endpoints, `scan_in[7]` into `u_part0`) and the slew limit at 20 pins (2.717 ns against 2.507, at the antenna diodes beside the partitions' outputs) when sign-off reads the partition's views at the kit's via resistance (run `022-signoff`). One attempt: a top built again from these views missed setup by 1.75 ns, because the paths from the partitions' allocator outputs to the east strip take more than their budget (run `021-arbiter-fix`);
- flat timing, with both levels extracted at the kit's via resistance, fails setup by 0.336 ns (6 endpoints, the same allocator paths) in the functional and BIST modes and port hold by 0.016 ns at the fast corner (`runs/flat-timing.txt`);
- bank 0's context SRAM is clocked 0.842 ns ahead of its bank's registers against 0.8 ns at most, in the partition and in all four instances, with both levels extracted at the kit's via resistance (`make own-clock-tree`, run `022-signoff`). It was within the window on the flow's extraction;
- requests to a bank during its longest walk take 54 to 57 cycles against 11 while a NEW waits for the walk's end (run `longwalk` of `make long-bench`). By reading of the arbiter, the held NEW reaches its age limit and the bank then issues only urgent heads. A bank walking with no NEW held answers in 6 to 10 cycles (`runs/bench.rst`). Taking a held NEW out of the urgency gives 6 to 10 cycles, but the partition rebuilt with that fix missed setup, so it is held back (run `021-arbiter-fix`);
- the top's mutant draw catches 25 of 30 against 26. Of the five survivors, two change no port and two change only choices that the interface specification leaves free, by reading of the RTL. The fifth (21) changes only the order of issue: a k-induction proof on the bank shows that the link write queue then holds at most 7 of its 8 entries (6 without the mutant), so no link write is lost (`runs/bench.rst`). Equivalence jobs for survivors 25 and 14 against the unchanged RTL from reset ended without an answer and without a trace (`tools/README.rst`).

Weaknesses known and written down:

- the flow's databases carry the platform's via resistance, a tenth of the kit's, so the flow's own timing, its repairs and the views that the top is built from read long wires fast. The routed repair keeps 0.35 ns (partition) and 0.3 ns (top) in hand for this gap; on the kit's values it ended further from sign-off in the partition (run `021-arbiter-fix`). Sign-off, the sign-off views, the hand-off views and parasitics and the own checks use the kit's values;
- the partition's sign-off setup slack is thin (+0.059 ns), and the partition's port budgets, one set for all four positions, are missed at some positions on the routed top (`doc/integration.rst`, Port budgets). The top's allocator paths overrun their share of the cycle, which is what its new misses show;
- survivors of the partition's draw: the kind decode of `form[53]` (proved equal from reset by the equivalence checker on a patch written by reading, `tools/README.rst`), the release sequence's bit 3, argued to change no port in `runs/bench.rst`, and, in the control draw, `drained` stuck at 1, since no run starts BIST while a bank's link write queue is full;
- the third review's case 5 (slot index registers without reset) is run from random known values only on the netlists, by the sign-off command's gate-level runs from three random starts; no RTL run starts from random values. The longest walk (case 9) and the 1,023 ticks after BIST (case 6) are run by `make long-bench`, outside the sign-off bench, and CI runs it.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst` (which also says which tool runs each step), and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the four-state reset check and bench, the unit benches, the two long runs with their patched copies (`make long-bench`), the flow of both levels at full size through detailed routing and GDS, the scan shift through every partition chain, the floorplan checks (a failing item passes only while `signoff/pending` lists it, and a damaged layout must fail), the gate on the flow's own reports, the equivalence check of both levels' final netlists with a damaged netlist at each level that must be found different, the pin-order check with a moved pin that must fail, and `signoff run --early` on each level's placed DEF. A clean run passed in 30 min 16 s at commit `b2a7812`, with an empty HOME.

`make signoff` rebuilds both levels to GDS, writes the partition's sign-off views with the PDK's via resistance (`make part-signoff-views`), runs the whole sign-off of the partition and then of the top with `--record`, and runs the project's own checks (`make own-checks`; `make own-checks-damaged` feeds each a bad input that it must fail). It stops at the first level whose sign-off fails, and `make own-checks` then runs the own checks on the same build. Run it from a clone beside the project's checkout, where the sign-off command finds the locked limits. `signoff run signoff/icm_part.toml --release` and then the same for `signoff/icm_top.toml` give the release verdicts.

`make long-bench` runs `longwalk` and `bistticks` in the simulator, one core each, and once more each on a patched copy of the RTL that must fail; a run that fails only as its row in `signoff/pending` says is reported as a miss.

`make handoff` builds the hand-off views of both levels into `build/handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, mode constraints and a manifest); `doc/integration.rst` lists them, and `make handoff-docs` regenerates the pin order and the integration notes' tables from the final build. `make model` runs the Murphi models.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches, the reset check, scan and BIST benches of the own checks, bad inputs |
| model/ | Murphi models |
| flow/ | constraints, flow settings, layout and hand-off scripts by level |
| checks/ | floorplan check, flow gate, own sign-off checks, pin order, area inventory, open-item filter |
| signoff/ | sign-off configurations, locked limits and open items |
| tools/ | tool-specific make includes, synthesis script and notes |
| doc/ | specification, plan, review, integration notes and pin order |
| runs/ | run table, run records and layout pictures |
