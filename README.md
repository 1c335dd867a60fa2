# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The picture is the routed top of commit `a796ce6` (run `019-rail-stacks`), drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west strip, which holds the request station and corridor, and the east strip with the eight free-list SRAMs and the egress.

**Status: not signed off.** At commit `a796ce6` (run `019-rail-stacks`) the partition is SIGNOFF PASS and the top's whole run ends SIGNOFF OPEN on two open items only: the outline goal (7.27 mm2 against 7 mm2) and the mutant draw (25 of 30, 26 needed). Every other check passes, the last global route of both levels ends with no gcell edge over the adjusted capacity and the router with no violation, and the own checks and flat timing pass. Both levels were built from a clean clone beside the project's checkout, so that the sign-off command compared the locked limits. Release 1.2 (commit `21fbf09`, runs `019-rail-stacks` and `020-release`) is the last delivered top: its release verdict is SIGNOFF PASS for the partition and SIGNOFF FAIL for the top, whose release bars count the two open items as failed, and CI passed at that commit. Release 1.1 (commit `8f1eb43`, runs `017-signoff` and `018-release`) was open on the same two items, with one track of global-route overflow in the partition. Release 1.0 (commit `6129cdc`, runs `014-signoff` and `015-release`) was open on the same two items, with 653 tracks of global-route overflow at the top.

The RTL is frozen at commit `ca98c95`, after the partition's area change that the outline called for (run `013-outline`, design review, third review). Release 1.2 is commit `21fbf09`.

## Exit criteria

| criterion | state | run |
|---|---|---|
| SIGNOFF PASS at both levels, flat timing met in every mode | not met: the partition passes; the top is open on the outline and its mutant draw (25 of 30, 26 needed); flat timing passes in every mode at both corners, ports included | `019-rail-stacks`, `make own-flat-timing` |
| BIST of all 24 SRAMs on the routed netlists within 4,000 cycles, functional SRAM paths at 0.4 ns of slack or more | met: 2,831 cycles with no failing bit; SRAM paths 0.926 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.806 ns | `make own-bist`, `make own-sram-slack` |
| hand-off: GDS of both levels, budgets, pin order, chain and BIST maps | delivered by `make handoff` and `doc/integration.rst`; the partition's port budgets are missed at some positions on the routed top (listed there) | `make handoff`, `doc/pin_order.rst` |

## Targets and results

Figures come from `make signoff` on a clean clone of commit `a796ce6` beside the project's checkout, so that the lock item compares the locked limits, and from the own checks on the same build (run `019-rail-stacks`), unless the last column names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.059 ns, top +0.052 ns (partitions by their views) | sign-off `slack` |
| hold, slow and fast | met | partition +0.107 ns, top +0.149 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels | sign-off `electrical` |
| flat timing, every mode, slow and fast | met | register paths: setup +0.169 ns (slow), hold +0.101 ns (fast); port paths: setup +0.347 ns (slow), hold +0.121 ns (fast) | `make own-flat-timing`, `runs/flat-timing.txt` |
| updates per 1,000 cycles, workload | 3,960 or more | 4,000 | bench `+test=workload` |
| updates per 1,000 cycles, NEW and COMPLETE alone | 3,960 or more | 3,994 | bench `+test=newcomplete` |
| latency, west sample to east response | 11 cycles or fewer | 8 | bench `+test=latency` |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 by pin and 2,831 by packet on the RTL; 2,831 on the routed netlists | bench `+test=bist`, `make own-bist` |
| setup slack of functional SRAM paths in func | 0.4 ns | 0.926 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.806 ns | `make own-sram-slack` |
| SRAM clock 0.4 to 0.8 ns ahead of its bank's registers | every SRAM | all 28, 0.541 to 0.774 ns (24 at the top, 4 in the partition's own run) | `make own-clock-tree` |
| die area | 7 mm2 or less | 7.27 mm2, 4,090.56 x 1,776.60 um (miss; partition 1.53 mm2 against at most 1.6) | sign-off `goals` |
| channels between partitions | 30 um or less | 7.56 um | `make own-channels` |
| scan chains | 800 flip-flops or fewer | 680 at the longest; all 46 chains shift | `make own-scan-chains own-scan-shift` |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS | sign-off `drc`, `lvs` |
| static IR drop | 1.5% per level | 0.12% (partition), 0.45% (top) | sign-off `ir` |
| coverage of lines and branches | 90% | 98.5% and 98.3% (partition), 98.8% and 98.6% (top) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | partition draw 28 of 30 and 19 of 20; top draw 25 of 30 (open, 26 needed) and 18 of 20, with the bench of `c21a557` | sign-off `mutants` |
| bench run time, twelve runs in Verilator | 40 s or less | 36.6 s of CPU time at commit `eaa4b1b` | `make check` |
| partition size | 54,000 cells at most (locked) | 29,861 cells, 6,795 flip-flops | synthesis |
| top size | 48,000 cells at most (locked) | 9,096 cells | synthesis |
| power, workload | none set | partition 53.8 mW, top 246.2 mW with its four partitions | sign-off `power` |

## Closed and open

Closed: interface specification (`doc/interface.rst`), implementation plan (`doc/plan.rst`) with the outline's floor derived from the build, design review table (`doc/design_review.rst`, three reviews, every row with its test or with what no run covers), RTL at D = 2 with the partition made smaller after its own review (RTL of `ca98c95`), testbench with twelve runs, a parity run, two long runs and a reference model, unit benches in a make target, Murphi models (`make model`), constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels from one make call each, the partitions' clocks balanced against the top's after routing, global routing without overflow at both levels (runs `016-routing` and `019-rail-stacks`), equivalence of both levels' final netlists with a decided damaged netlist at each level, the partition's mutant draw in CI, flat timing of register and port paths in every mode at both corners, BIST on the routed netlists, the hand-off views, pin order, chain and BIST maps and integration notes (`make handoff`, `doc/integration.rst`, `doc/pin_order.rst`), and the packet-start resume after BIST, which the `hold` run now holds to the interface specification's limit.

Open, each with its figure in `signoff/pending`:

- the die is 7.27 mm2 against 7 mm2 (4,090.56 x 1,776.60 um). At 62% the cells and SRAMs alone need 6.87 mm2, and the request corridor, sized by its wires, and the channels need more than the 0.13 mm2 left. Three attempts were made: trimming the partition's RTL twice (runs 007 and 013) and the floorplan and corridor (run 013);
- requests to a bank during its longest walk take 54 to 57 cycles against 11 while a NEW waits for the walk's end (run `longwalk` of `make long-bench`). By reading of the arbiter, the held NEW reaches its age limit and the bank then issues only urgent heads. A bank walking with no NEW held answers in 6 to 10 cycles (`runs/bench.rst`);
- the top's mutant draw catches 25 of 30 against 26. Of the five survivors, two change no port and two change only choices that the interface specification leaves free, by reading of the RTL. The fifth (21) changes only the order of issue: a k-induction proof on the bank shows that the link write queue then holds at most 7 of its 8 entries (6 without the mutant), so no link write is lost (`runs/bench.rst`). Equivalence jobs for survivors 25 and 14 against the unchanged RTL from reset ended without an answer and without a trace (`tools/README.rst`).

Weaknesses known and written down:

- the sign-off setup slack is thin at both levels: +0.059 ns in the partition, after a repair that keeps 0.35 ns in hand in the flow's own extraction, and +0.052 ns at the top, whose routed repair keeps 0.3 ns since sign-off read a long BIST status path 0.28 ns slower than the flow (run `019-rail-stacks`);
- the partition's port budgets, one set for all four positions, are missed at some positions on the routed top (`doc/integration.rst`, Port budgets); the top's timing on the partition's views and flat timing pass;
- survivors of the partition's draw: the kind decode of `form[53]` (proved equal from reset by the equivalence checker on a patch written by reading, `tools/README.rst`), the release sequence's bit 3, argued to change no port in `runs/bench.rst`, and, in the control draw, `drained` stuck at 1, since no run starts BIST while a bank's link write queue is full;
- the third review's case 5 (slot index registers without reset) is run from random known values only on the netlists, by the sign-off command's gate-level runs from three random starts; no RTL run starts from random values. The longest walk (case 9) and the 1,023 ticks after BIST (case 6) are run by `make long-bench`, outside the sign-off bench and CI.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst` (which also says which tool runs each step), and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the four-state reset check and bench, the unit benches, the two long runs with their patched copies (`make long-bench`), the flow of both levels at full size through detailed routing and GDS, the scan shift through every partition chain, the floorplan checks (a failing item passes only while `signoff/pending` lists it, and a damaged layout must fail), the gate on the flow's own reports, the equivalence check of both levels' final netlists with a damaged netlist at each level that must be found different, the pin-order check with a moved pin that must fail, and `signoff run --early` on each level's placed DEF. A clean run took 34 min 49 s at commit `8f1eb43`, with an empty HOME and a sign-off run beside it.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the partition and then of the top with `--record`, and runs the project's own checks (`make own-checks`; `make own-checks-damaged` feeds each a bad input that it must fail). Run it from a clone beside the project's checkout, where the sign-off command finds the locked limits. `signoff run signoff/icm_part.toml --release` and then the same for `signoff/icm_top.toml` give the release verdicts.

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
