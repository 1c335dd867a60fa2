# Batticaloa-ICM

Batticaloa-ICM is the I/O context manager and timeout array of an 8-port 6 Gb/s SAS/SATA host bus adapter. It owns 2,048 I/O tags in four identical hardened partitions, keeps a 64-bit context and a two-level timer wheel for each tag, hands out free tags from eight banked free lists, and applies completions, aborts, timeouts and progress updates in bank arrival order. It runs on one 150 MHz clock in IHP SG13G2, with 24 SRAMs, memory BIST and full scan.

<img src="doc/layout_top.png" width="640" alt="routed top">

The picture is the routed top of run `024-stack-stride` (commit `2a868b5`), after its routed-stage ECO, drawn by `flow/scripts/picture.tcl` from its final DEF: four partitions stacked north to south between the west strip, which holds the request station and corridor, and the east strip with the eight free-list SRAMs and the egress.

**Status: not signed off.** At commit `2a868b5` (run `024-stack-stride`) the partition is SIGNOFF PASS with 29 checks, and the top's whole run ends SIGNOFF OPEN: 28 checks pass, timing, DRC on the merged GDS and LVS included, and two items stay open, the outline goal (7.27 mm2 against 7 mm2) and the mutant draw (25 of 30, 26 needed). Flat timing passes in every mode at both corners, and every own check passes. Both levels were built from a clean clone beside the project's checkout, so that the sign-off command compared the locked limits. Both levels now route with no gcell edge over the adjusted capacity in the flow's last global route: the partition's rails keep their via stacks at one stripe in four, and the top's placement repair puts a repeater on every wire over 1,500 um, which the top needed on the partition's new views (`runs/024-stack-stride.rst`). The layouts are those of a routed-stage ECO that repairs each level on the extraction that sign-off reads (`flow/scripts/eco.tcl`, run `023-eco`).

Release 1.2 (commit `21fbf09`, runs `019-rail-stacks` and `020-release`) is the last delivered top, and its release verdicts (partition SIGNOFF PASS, top SIGNOFF FAIL on the outline and the mutant draw) rest on the partition's views with the layout tool's via resistance, so its top timing is optimistic (run `022-signoff`). Release 1.1 (commit `8f1eb43`) and release 1.0 (commit `6129cdc`) have the same flaw. No release has been cut from runs `023-eco` or `024-stack-stride`.

The RTL is frozen at commit `9fe4c7d`. It is the RTL of `ca98c95`, after the partition's area change that the outline called for (run `013-outline`, design review, third review), with the arbiter fix for the latency miss of the `longwalk` run: a NEW that the bank may not issue during a walk is not urgent. The fix was held back in run `021-arbiter-fix`, because its partition then missed setup; with the routed-stage ECO both levels pass timing (run `023-eco`).

## Exit criteria

| criterion | state | run |
|---|---|---|
| SIGNOFF PASS at both levels, flat timing met in every mode | not met: the partition passes; the top is open on the outline and its mutant draw (25 of 30, 26 needed) and passes the other 28 checks; flat timing passes in every mode at both corners | `024-stack-stride`, `make own-flat-timing` |
| BIST of all 24 SRAMs on the routed netlists within 4,000 cycles, functional SRAM paths at 0.4 ns of slack or more | met: 2,831 cycles with no failing bit; SRAM paths 1.134 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.665 ns | `make own-bist`, `make own-sram-slack` |
| hand-off: GDS of both levels, budgets, pin order, chain and BIST maps | delivered by `make handoff` and `doc/integration.rst`; the partition's input and output budgets of the plan are missed at some positions on the routed top (listed there) while timing holds across them, and the allocator outputs' own budget holds with 0.578 ns to spare | `make handoff`, `doc/pin_order.rst`, run `024-stack-stride` |

## Targets and results

Figures come from `make signoff` on a clean clone of commit `2a868b5` beside the project's checkout, so that the lock item compares the locked limits, and from the own checks on the same build (run `024-stack-stride`), unless the last column names another run. The commits after `2a868b5` change documents, the open items' text, the generated tables, the run table, the pictures and the flow scripts' comments and names, with the placement repair's options built once for both of its calls; none changes the RTL, the layouts or the sign-off configuration, and a clean rebuild at the last of them gave the same final DEFs.

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C | met | partition +0.099 ns; top +0.461 ns, the partitions by their sign-off views | sign-off `slack` |
| hold, slow and fast | met | partition +0.119 ns; top +0.047 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels | sign-off `electrical` |
| flat timing, every mode, slow and fast | met | register paths: setup +0.058 ns (slow), hold +0.056 ns (fast); port paths: setup +0.472 ns (slow), hold +0.027 ns (fast) | `make own-flat-timing`, `runs/flat-timing.txt` |
| updates per 1,000 cycles, workload | 3,960 or more | 4,000 | bench `+test=workload` |
| updates per 1,000 cycles, NEW and COMPLETE alone | 3,960 or more | 3,994 | bench `+test=newcomplete` |
| latency, west sample to east response | 11 cycles or fewer | 8; 6 to 10 to a bank during its longest walk | bench `+test=latency`, `make long-bench` |
| BIST of all 24 SRAMs | 4,000 cycles or fewer | 2,830 by pin on the RTL; 2,831 on the routed netlists | bench `+test=bist`, `make own-bist` |
| setup slack of functional SRAM paths in func | 0.4 ns | 1.134 ns at the least (from a free-list SRAM's DOUT at the top); into the SRAMs 3.665 ns | `make own-sram-slack` |
| SRAM clock 0.4 to 0.8 ns ahead of its bank's registers | every SRAM | 0.625 to 0.777 ns, in the partition and in all four instances; the top's free-list SRAM of bank 0 is at 0.777 ns | `make own-clock-tree` |
| die area | 7 mm2 or less | 7.27 mm2, 4,092.48 x 1,776.60 um (miss; partition 1.53 mm2 against at most 1.6) | sign-off `goals` |
| channels between partitions | 30 um or less | 7.56 um | `make own-channels` |
| scan chains | 800 flip-flops or fewer | 680 at the longest; all 46 chains shift | `make own-scan-chains own-scan-shift` |
| DRC and LVS | clean, no waiver | pass at both levels, the top on its merged GDS | sign-off `drc`, `lvs` |
| antennas by the kit's deck made strict | no gate over 1.1 times its rule | none over its rule at either level (1,666 s, both levels side by side) | `make own-antenna` |
| static IR drop | 1.5% per level | 0.22% (partition), 0.50% (top) | sign-off `ir` |
| coverage of lines and branches | 90% | 98.5% and 98.3% (partition), 98.8% and 98.6% (top) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | partition draw 28 of 30 and 19 of 20; top draw 25 of 30 (open, 26 needed) and 18 of 20, with the bench of `c21a557` | sign-off `mutants` |
| bench run time, twelve runs in Verilator | 40 s or less | 36.7 s of simulation at the top (the sign-off figure `rtl_simulation_s` of `signoff run --only design,bench` on the same build, alone on the machine); 44.1 s in the whole run, which shared the machine with a CI run | sign-off `bench` |
| partition size | 54,000 cells at most (locked) | 29,753 cells, 6,795 flip-flops | synthesis |
| top size | 48,000 cells at most (locked) | 9,153 cells | synthesis |
| power, workload | none set | partition 54.8 mW, top 249.9 mW with its four partitions | sign-off `power` |

## Closed and open

Closed: interface specification (`doc/interface.rst`), implementation plan (`doc/plan.rst`) with the outline's floor derived from the build, design review table (`doc/design_review.rst`, three reviews, every row with its test or with what no run covers), RTL at D = 2 with the partition made smaller after its own review and the arbiter fix for the longest walk (RTL of `9fe4c7d`), testbench with twelve runs, a parity run, two long runs and a reference model, unit benches in a make target, Murphi models (`make model`), constraints by mode, synthesis, scan, clock tree, routing and GDS of both levels from one make call each, global routing of both levels with no gcell edge over the adjusted capacity, the partitions' clocks balanced against the top's after routing, a routed-stage ECO of both levels on the extraction that sign-off reads, timing and electrical limits met at both levels and in flat timing, every SRAM clock within its window, equivalence of both levels' final netlists with a decided damaged netlist at each level, the partition's mutant draw in CI, BIST on the routed netlists, antennas by the kit's deck made strict on both levels' GDS (`make own-antenna`), the hand-off views, pin order, chain and BIST maps and integration notes (`make handoff`, `doc/integration.rst`, `doc/pin_order.rst`), the packet-start resume after BIST, which the `hold` run holds to the interface specification's limit, and the latency of requests to a bank during its longest walk (6 to 10 cycles, `make long-bench`).

Open, each with its figure in `signoff/pending`:

- the die is 7.27 mm2 against 7 mm2 (4,092.48 x 1,776.60 um). At 62% the cells and SRAMs alone need 6.87 mm2, and the request corridor, sized by its wires, and the channels need more than the 0.13 mm2 left. Three attempts were made: trimming the partition's RTL twice (runs 007 and 013) and the floorplan and corridor (run 013);
- the top's mutant draw catches 25 of 30 against 26, with the same five survivors on the RTL of `9fe4c7d` as on that of `ca98c95`. Two change no port and two change only choices that the interface specification leaves free, by reading of the RTL. The fifth (21) changes only the order of issue: a k-induction proof on the bank shows that the link write queue then holds at most 7 of its 8 entries (6 without the mutant), so no link write is lost (`runs/bench.rst`). Equivalence jobs for survivors 25 and 14 against the unchanged RTL from reset ended without an answer and without a trace (`tools/README.rst`);

Weaknesses known and written down:

- the flow's databases carry the layout tool's via resistance, a tenth of the kit's, so the flow's own timing, its repairs and the views that the top is built from read long wires fast. The routed-stage ECO repairs each level on the kit's values, with a setup margin of 0.1 ns (partition) and 0.5 ns (top), a slew limit of 0.6 ns (partition) and 2.0 ns (top), and long crossing nets widened at the top, because sign-off's slow corner reads every wire with 12% more capacitance and a long crossing net's far end with up to 1.6 times the ECO's slew (run `023-eco`). These settings were found on two builds and are not proved for another layout;
- the top is laid out from the views of the partition's own flow, not from those of its ECO; the pins and the abstract are the same, and the top's ECO and sign-off read the ECO's views;
- the ECO's incremental global routes end over capacity in places (in run `024-stack-stride` 14 tracks in the partition, and 293 tracks in the top's first repair and 4,702 before its widening round's detailed route, most of them near the east strip's allocator band at about (3,773, 763) um), which its detailed routes then clear with no violation (`tools/log-excerpts.rst`);
- the partition's sign-off setup slack is +0.099 ns, the top's hold slack +0.047 ns and flat timing's port hold +0.027 ns (at `rsp_valid[3]`), and the SRAM clock of the top's bank-0 free-list SRAM leads by 0.777 ns against at most 0.8;
- the top is built from a synthesis that reads the partition's timing views, so any change of the partition's layout gives the top a new netlist and placement. On the views of run `024-stack-stride` the top first missed setup by 2.9 ns, which the 1,500 um repeater limit cured; that limit was found on one build;
- the top's first global route ends one track over the adjusted capacity in the west strip, whose middle rows carry about 900 vertical wires against about 1,040 tracks of adjusted capacity; the last route, which detailed routing follows, ends with none on the partition of run `024-stack-stride`, but one track over beside the west pins on the partition of run `023-eco` (a trial in run `024-stack-stride`), so the top's clean route has little room to spare;
- the partition's port budgets, one set for all four positions, are missed at some positions on the routed top (`doc/integration.rst`, Port budgets), and the allocator outputs now have a budget of their own, 5.2 ns, which the partition's ECO and sign-off hold;
- survivors of the partition's draw: the kind decode of `form[53]` (proved equal from reset by the equivalence checker on a patch written by reading, `tools/README.rst`), the release sequence's bit 3, argued to change no port in `runs/bench.rst`, and, in the control draw, `drained` stuck at 1, since no run starts BIST while a bank's link write queue is full;
- the third review's case 5 (slot index registers without reset) is run from random register values on the RTL by `make random-start-bench` (three starts, every bench run), and its patched copy also fails in four states, so it shows that the run fails on a bad design, not that the random values reach every register; the different failure it gives from random values (a response with no request, where four states give an unknown credit) shows that they reach the wheel. The longest walk (case 9) and the 1,023 ticks after BIST (case 6) are run by `make long-bench`, outside the sign-off bench. CI runs both.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the Debian package rumur for `make model`, the installed tools named in `tools/README.rst` (which also says which tool runs each step), and the installed sign-off command `signoff`, which judges every level. `build/` may be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the four-state reset check and bench, the unit benches, the two long runs with their patched copies (`make long-bench`), every bench run from three random register starts with a patched copy that must fail (`make random-start-bench`), the flow of both levels at full size through detailed routing and GDS, the routed-stage ECO of both levels with its GDS, the scan shift through every partition chain, the floorplan checks (a failing item passes only while `signoff/pending` lists it, and a damaged layout must fail), the gate on the flow's own reports, the equivalence check of both levels' final netlists with a damaged netlist at each level that must be found different, the pin-order check with a moved pin that must fail, and `signoff run --early` on each level's placed DEF. A clean run passed in 44 min 36 s at commit `2a868b5`, with an empty HOME, beside a whole sign-off run on the same machine, in 41 min 14 s at `64294fa`, beside a flow trial, and in 40 min 24 s at `bc02e1f`, alone on the machine; its final DEFs of both levels, the flow's and the ECO's, equal those of run `024-stack-stride` byte for byte, and its flow gate reports no gcell edge over the adjusted capacity and no router violation at either level.

`make signoff` rebuilds both levels to GDS, repairs each on the PDK's via resistance in a routed-stage ECO (`make part-eco top-eco`, a flow variant `eco` beside the flow's own results), writes the partition's sign-off views from its ECO (`make part-signoff-views`), runs the whole sign-off of the partition and then of the top with `--record`, and runs the project's own checks (`make own-checks`; `make own-checks-damaged` feeds each a bad input that it must fail). It stops at the first level whose sign-off fails, and `make own-checks` then runs the own checks on the same build. Run it from a clone beside the project's checkout, where the sign-off command finds the locked limits. `signoff run signoff/icm_part.toml --release` and then the same for `signoff/icm_top.toml` give the release verdicts.

`make random-start-bench` runs the twelve bench runs on the RTL from three random register starts, four at a time, and the `wheel` run once more on a patched copy whose slots keep an old successor, which must fail.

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
