run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
place-stub,2026-12-23,4982bd2,icm_part,placement,-0.912,-1.823,-0.654,not run,not run,1282595,bank stand-in; figures not of the design
place-1,2026-12-23,8f3b165,icm_part,placement,-3.769,-4674.600,-0.721,not run,not run,1735729,first placement of the committed RTL
place-1,2026-12-23,8f3b165,icm_top,placement,-3.044,-1357.768,-0.439,not run,not run,8326477,die over 7 mm2
place-2,2026-12-23,2aa35ad,icm_part,placement,-1.274,-1099.341,-0.714,not run,not run,1717663,bank issue cycle shortened
place-2,2026-12-23,2aa35ad,icm_top,placement,-1.996,-1259.228,-0.468,not run,not run,8252287,die over 7 mm2
001-place-0938,2026-12-23,4982bd2,icm_top,place,-1.282,-98.407,-0.371,not run,not run,6509540,floorplan check: 3 logic cells in channels
002-partition-growth,2026-12-23,43e7bdd,icm_part,place,-3.267,-4230.404,-0.708,not run,not run,1719540,"bank rewrite: 36149 cells, 7667 flip-flops"
002-partition-growth,2026-12-23,43e7bdd,icm_top,floorplan (failed),not run,not run,not run,not run,not run,8312050,die over 7.0 mm2
003-partition-clock-tree,2026-12-23,43e7bdd,icm_part,cts,-3.692,-4883.04,-2.437,not run,not run,1719540,CTS_BUF_DISTANCE 100: 38 levels
003-partition-clock-tree,2026-12-23,2eddf37,icm_part,global route (failed),-3.482,-4181.59,-1.860,14579,not run,1719540,no buffer distance: 11 levels; figures at cts
004-top-channels,2026-12-23,43e7bdd,icm_top,place,-0.782,-15.020,-0.372,not run,not run,8312050,soft channels: 6 logic cells in them; outline limit 9.0 on the command line
004-top-channels,2026-12-23,2eddf37,icm_top,place,-4.520,-1924.827,-0.374,not run,not run,8312050,hard channels: repair buffers moved up to 2036 um
004-top-channels,2026-12-23,2eddf37,icm_top,place,-2.438,-73.819,-0.372,not run,not run,8312050,"soft channels, gates moved to both ends: 2 left"
005-partition-sram-rows,2026-12-23,bda1c34,icm_part,detailed route,-3.610,-6554.22,0.029,12106,0,1735750,staggered rows; timing at global route
005-partition-sram-rows,2026-12-23,bda1c34,icm_part,detailed route,-3.435,-4913.24,0.027,12368,0,1735750,centred rows; timing at global route
006-both-levels-eedfa54,2026-12-23,eedfa54,icm_part,detailed route,-0.970,-803.5,0.027,3761,0,1717650,timing at global route; overflow is first-pass over-demand
006-both-levels-eedfa54,2026-12-23,eedfa54,icm_top,place,-3.031,-1249.181,-0.451,not run,not run,8252220,die 8.252 mm2 over 7.0; channel check passes
007-routed-levels,2026-12-23,fbeea9d,icm_part,final,-1.719,-1617.767,0.031,3335,0,1717668,"run A on the RTL of 47e19cd, centred SRAM rows"
007-routed-levels,2026-12-23,fbeea9d,icm_top,final,-1.967,-54.432,0.016,48354,27,8252217,"run A, top settings not yet committed: Metal1 rails across the partitions"
007-routed-levels,2026-12-23,de9951a,icm_part,global route (failed),not timed,not timed,not timed,not routed,not run,1627172,"run B on the RTL of 643cf58, centred rows: 1658 nets across 1240 tracks"
007-routed-levels,2026-12-23,454a885,icm_part,final,-0.771,-72.014,0.089,229,0,1627172,"run G on the RTL of 643cf58, staggered rows, one port buffer put back"
007-routed-levels,2026-12-23,454a885,icm_top,final,-1.103,-21.676,0.103,38662,0,7880846,"run G, global route past its overflow; sign-off reads -2.686"
008-top-routing,2026-12-23,2db1a0d,icm_top,final,-2.193,-185.457,-0.377,33333,0,7736725,"run J on the RTL of 567ae14: 1 mm wire limit, hold repair on scan_out paths"
008-top-routing,2026-12-23,454a885,icm_top,final,-0.671,-45.269,0.093,25423,0,7736725,"CI run of 587fea2, 18 min 13 s for the whole CI"
008-top-routing,2026-12-23,2db1a0d,icm_top,detailed route (201 markers),not timed,not timed,not timed,not measured,201,7736725,"run K on the RTL of d94631c, no wire limit: markers beside the free-list SRAMs"
008-top-routing,2026-12-23,0fa489c,icm_part,final,-0.096,-0.132,0.031,857,0,1591788,"run L, east pins clear of the top's SRAMs"
008-top-routing,2026-12-23,0fa489c,icm_top,final,-0.697,-11.824,0.082,31066,0,7736725,"run L, clk fanout 9"
008-top-routing,2026-12-23,c8e5f2c,icm_top,final,-0.516,-12.021,0.069,31054,0,7736725,"run M, four SRAM branches on taps; sign-off reads -0.238"
008-top-routing,2026-12-23,c8dbbb7,icm_top,final,-1.151,-5.268,-0.070,31661,0,7736725,"run O, full tree nets split for four SRAM branches: routed leads 0.24 to 1.03 ns, dropped"
010-signoff-bdbf0df,2026-12-23,bdbf0df,icm_part,sign-off (whole),-0.257,-1.03,0.093,857,0,1591788,"SIGNOFF OPEN: mutants and slack listed; DRC and LVS pass"
010-signoff-bdbf0df,2026-12-23,bdbf0df,icm_top,sign-off (all but DRC),-0.238,-2.587,0.080,31054,not run,7736725,"slack and electrical listed, LVS passes, levels open; DRC not run"
011-routed-repair,2026-12-23,4214091,icm_part,final,0.060,0.000,0.104,1134,0,1591788,"sign-off slack and electrical pass (--only); setup and hold are sign-off's, router violations 0"
011-routed-repair,2026-12-23,4214091,icm_top,final,0.451,0.000,0.119,17316,0,7736725,"sign-off slack, electrical and clocks pass (--only); 8 crossing nets widened"
012-signoff-b8324e6,2026-12-23,b8324e6,icm_part,sign-off (whole),0.060,0.000,0.104,1134,0,1591788,"SIGNOFF PASS, 27 checks"
012-signoff-b8324e6,2026-12-23,b8324e6,icm_top,sign-off (whole),0.451,0.000,0.119,17316,0,7736616,"SIGNOFF PASS, 29 checks, DRC on the merged GDS included; die over 7 mm2 (own check)"
013-outline,2026-12-24,3c8e569,icm_part,global route,-0.665,-83.758,-0.702,7810,not run,1589726,"trial on uncommitted settings: 330 um high, 4,834 um wide; placed WNS (mbist_hold to bank 1); not kept"
013-outline,2026-12-24,3c8e569,icm_part,global route,0.018,0.000,0.100,25,not run,1589683,"trial: SRAM rows offset 0.27 both ways, Metal5 15%; placed WNS -0.588 ns (rst_n); not kept"
013-outline,2026-12-24,3c8e569,icm_top,global route,0.109,0.000,0.098,6232,not run,7538469,"trial: credits beside their partitions, corridor at 78%, channels 7.56 um"
013-outline,2026-12-24,ca98c95,icm_top,final,-1.532,-305.826,0.083,526,0,7267289,"trial: corridor at 72% without rows from 100 um; station hold cells crowd the rows; not kept"
013-outline,2026-12-24,acb4729,icm_part,final,0.183,0.000,0.095,1,0,1533067,"flow gate of the kept settings, clean clone"
013-outline,2026-12-24,acb4729,icm_top,final,0.142,0.000,0.117,653,0,7267289,"flow gate of the kept settings, clean clone; corridor at 72% with rows"
014-signoff,2026-12-24,acb4729,icm_part,sign-off (whole),0.015,0.000,0.103,1,0,1533066,"SIGNOFF PASS, 29 checks, locked limits compared; release run at 1ffc4fc SIGNOFF PASS"
014-signoff,2026-12-24,acb4729,icm_top,sign-off (whole),0.100,0.000,0.113,653,0,7267289,"SIGNOFF FAIL: mutants 24 of 30; goals open (die 7.27 mm2); 28 checks pass, DRC on the merged GDS included"
015-release,2026-12-24,6129cdc,icm_part,sign-off (release),0.015,0.000,0.103,1,0,1533066,"signoff run --release: SIGNOFF PASS, 30 checks"
015-release,2026-12-24,6129cdc,icm_top,sign-off (release),0.100,0.000,0.113,653,0,7267289,"signoff run --release: SIGNOFF FAIL on the open outline goal and mutant draw (25 of 30); 29 checks pass; whole run with --record SIGNOFF OPEN"
016-routing,2026-12-24,5c16444,icm_part,sign-off (whole),0.015,0.000,0.103,1,0,1533066,"SIGNOFF PASS, 29 checks, locked limits compared; layout the same as run 014"
016-routing,2026-12-24,5c16444,icm_top,sign-off (whole),-0.023,-0.033,0.129,0,0,7267289,"SIGNOFF FAIL: slack (2 endpoints) and capacitance (2 pins over 300 fF); goals and mutants open; global route without overflow"
017-signoff,2026-12-24,7cd1eb4,icm_part,sign-off (whole),0.015,0.000,0.103,1,0,1533066,"SIGNOFF PASS, 29 checks, locked limits compared; layout the same as runs 014 and 016"
017-signoff,2026-12-24,7cd1eb4,icm_top,sign-off (whole),0.081,0.000,0.119,0,0,7267289,"SIGNOFF OPEN, 28 checks pass; goals (outline) and mutants (25 of 30) open; routed repair margins 0.2 ns and 40% with long-wire drivers sized up; own checks pass"
018-release,2026-12-24,8f1eb43,icm_part,sign-off (release),0.015,0.000,0.103,1,0,1533066,"signoff run --release: SIGNOFF PASS, 30 checks"
018-release,2026-12-24,8f1eb43,icm_top,sign-off (release),0.081,0.000,0.119,0,0,7267289,"signoff run --release: SIGNOFF FAIL on the open outline goal and mutant draw (25 of 30); 29 checks pass; release 1.1"
019-rail-stacks,2026-12-24,a796ce6,icm_part,sign-off (whole),0.059,0.000,0.107,0,0,1533066,"SIGNOFF PASS, 29 checks, locked limits compared; rail stacks at every other stripe of each net; no global-route overflow"
019-rail-stacks,2026-12-24,a796ce6,icm_top,sign-off (whole),0.052,0.000,0.149,0,0,7267289,"SIGNOFF OPEN, 28 checks pass; goals (outline) and mutants (25 of 30) open; west-strip stacks at the fifth pair, routed setup margin 0.3 ns; own checks pass"
020-release,2026-12-24,21fbf09,icm_part,sign-off (release),0.059,0.000,0.107,0,0,1533066,"signoff run --release: SIGNOFF PASS, 30 checks"
020-release,2026-12-24,21fbf09,icm_top,sign-off (release),0.052,0.000,0.149,0,0,7267289,"signoff run --release: SIGNOFF FAIL on the open outline goal and mutant draw (25 of 30); 29 checks pass; release 1.2"
021-arbiter-fix,2026-12-25,0966c67,icm_part,sign-off (whole; stopped at the partition),-0.244,-3.340,not read,0,not run,1533066,"arbiter fix of longwalk's latency miss; setup missed on bank 1's long wires; five layout trials (size-up, kit via resistance, more rounds, exact extraction) ended at -0.065 ns at best; fix held back"
022-signoff,2026-12-25,13d67fb,icm_part,sign-off (whole),0.059,0.000,0.107,0,0,1533066,"SIGNOFF PASS, 29 checks, locked limits compared; same DEF as run 019"
022-signoff,2026-12-25,13d67fb,icm_top,sign-off (whole),-0.077,-0.092,-0.007,0,0,7267289,"SIGNOFF FAIL: slack and electrical (20 slews) fail on the partition's views at the kit's via resistance; goals (outline) and mutants (25 of 30) open; same DEF as run 019"
023-eco trial,2026-12-25,be44ddc,icm_part,ECO on a copy of run 022 (slack and electrical only),0.066,0.000,0.095,0,not run,1533066,"RTL of ca98c95; ECO margin 0.1 ns, the kit's slew limit; two SRAM clocks took a delay cell"
023-eco trial,2026-12-25,be44ddc,icm_top,ECO on a copy of run 022 (slack and electrical only),0.301,0.000,0.094,0,not run,7267289,"RTL of ca98c95; ECO margin 0.5 ns; no slew over; flat timing and SRAM clocks pass"
023-eco,2026-12-25,9fe4c7d,icm_part,sign-off (whole),0.089,0.000,0.118,2,0,1533908,"SIGNOFF PASS, 29 checks, locked limits compared; arbiter fix's RTL; routed-stage ECO on the kit's via resistance (margin 0.1 ns, edges under 0.6 ns); overflow is the flow's last global route"
023-eco,2026-12-25,9fe4c7d,icm_top,sign-off (whole),0.494,0.000,0.125,1,0,7270700,"SIGNOFF OPEN: 28 pass (slack, electrical, DRC and LVS included); goals (outline) and mutants (25 of 30) open; routed-stage ECO (margin 0.5 ns, edges under 2.0 ns, 8 crossing nets widened); flat timing met"
024-stack-stride trial,2026-12-25,ab2ec62,icm_top,ECO on the partition views of one stripe in four (slack and electrical only),-1.985,-63.880,not run,0,not run,7270700,"a copy of ab2ec62 with the stack change; no wire limit in the top's placement repair; recovery -1.894 ns and port setup -2.802 ns from a 3.5 mm reset crossing with a buffer at each end; one slew over; not kept"
024-stack-stride,2026-12-25,2a868b5,icm_part,sign-off (whole),0.099,0.000,0.119,0,0,1533908,"SIGNOFF PASS, 29 checks, locked limits compared; rails keep their via stacks at one stripe in four; static IR drop 0.22%"
024-stack-stride,2026-12-25,2a868b5,icm_top,sign-off (whole),0.461,0.000,0.047,0,0,7270700,"SIGNOFF OPEN: 28 pass (slack, electrical, DRC and LVS included); goals (outline) and mutants (25 of 30) open; placement repair puts a repeater on every wire over 1,500 um; flat timing met"
024-stack-stride trial,2026-12-25,64294fa,icm_top,ECO on the partition of run 023-eco (slack and electrical only),0.296,0.000,0.046,1,not run,7270700,"a copy of 64294fa with ROUTE_RAIL_STACK_STRIDE = 2; the 1,500 um repeater limit costs no timing there, but the top's last global route ends one track over beside the west pins; not kept"
025-slew-limit trial A,2026-12-25,2e085e4,icm_top,detailed route (stopped),not run,not run,not run,1232,not run,not run,"0.6 ns slew limit in both levels' flow constraints and the top's ECO; last global route 1,232 tracks over on 874 edges in the west strip; detailed routing stopped on three open nets; not kept"
025-slew-limit trial C,2026-12-25,2e085e4,icm_top,ECO (flow's extraction),-2.231,not run,0.032,12,not run,not run,"1.0 ns slew limit in the top only; budget figures no better (west inputs 4.618 ns, west outputs 5.189 ns); not kept"
026-budgets first set,2026-12-25,2e085e4,icm_part,ECO (flow's extraction),-0.527,not run,0.084,not read,not run,not run,"derived budgets with minima of -0.2 ns; about 2,300 more hold buffers; not kept"
026-budgets first set,2026-12-25,2e085e4,icm_top,ECO (flow's extraction),-1.472,not run,0.110,4,not run,not run,"top's flow timed by budget views; 18 of 22 budget figures held; reset recovery through about 30 buffers; not kept"
026-budgets second set,2026-12-25,2e085e4,icm_part,sign-off slack and electrical,-0.00002,0.000,0.115,1,not run,not run,"minima of 0.0 ns; one endpoint (mbist_hold to bank 0's context_address[6]); not kept"
026-budgets second set,2026-12-25,2e085e4,icm_top,routed (final report stopped),0.290,not run,0.047,not read,not run,not run,"16 cells on a ground rail segment without a via in the first row east of the lowest SRAM keep-out; not kept"
026-budgets third set,2026-12-25,2e085e4,icm_part,ECO (flow's extraction),-0.221,not run,0.102,1,not run,not run,"BIST inputs at 3.0 ns; not kept"
026-budgets third set,2026-12-25,2e085e4,icm_top,ECO (flow's extraction),-3.331,not run,0.103,1,not run,not run,"keep-out on that row; hold repair padded the reset trunk for the partitions' rst_n minimum; recovery missed; not kept"
027-release,2026-12-25,a35bae9,icm_part,sign-off (whole and release),0.099,0.000,0.119,0,0,1533908,"release 1.3: SIGNOFF PASS (29 checks with --record, 30 with --release); final DEFs byte-equal to run 024-stack-stride"
027-release,2026-12-25,a35bae9,icm_top,sign-off (whole and release),0.461,0.000,0.047,0,0,7270700,"release 1.3: SIGNOFF OPEN with --record (28 pass; goals and mutants open), SIGNOFF FAIL with --release on the same two; port budget check 5 of 13 figures, 8 misses open; flat timing met"
028-update-rate first partition,2026-12-26,a0dc6d5+,icm_part,ECO (flow's extraction),-0.547,-91.539,0.094,not read,not run,1562111,"rst_n buffered as a chain of up to 27 buf_16; not kept"
028-update-rate reset tree,2026-12-26,3941ce9+,icm_part,ECO (flow's extraction),0.257,0.000,0.047,not read,not run,1562111,"4 threads; reset tree by location; ECO on the kit's vias +0.077"
028-update-rate first top,2026-12-26,3941ce9+,icm_top,ECO (flow's extraction),-2.086,-228.796,-0.051,not read,not run,7384970,"south outputs padded with delay cells; SRAM branches set against a tree estimate 1.4 ns late"
028-update-rate outputs out of tree hold repair,2026-12-26,3941ce9+,icm_top,ECO (flow's extraction),-2.362,-89.993,-0.102,not read,not run,7384970,"delay cells added by later repairs instead"
028-update-rate surplus delay cells,2026-12-26,6790ee6,icm_top,ECO (flow's extraction),-0.664,-16.457,0.045,5,0,7384970,"190 delay cells taken off; area price 20; partition ECO +0.125 (+0.096 on the kit's vias)"
029-release,2026-12-26,a037150,icm_part,sign-off (whole and release),0.087,0.000,0.121,3,0,1562111,"release 1.4: SIGNOFF PASS (29 checks with --record at 23c5a30, 30 with --release); final DEF byte-equal at a037150"
029-release,2026-12-26,a037150,icm_top,sign-off (whole and release),-0.403,-9.332,0.102,5,0,7384971,"release 1.4: SIGNOFF FAIL with --record (26 pass; slack and port skew failed, goals and mutants open) and with --release; flat timing registers met, ports missed"
030-partition-clocks,2026-12-26,1d71211,icm_top,sign-off (timing and layout groups),0.483,0.000,0.152,0,not run,7384971,"register-only tree and partition branches on a copy of release 1.4's build; flow final +0.331, ECO +0.459; port skew 0.240; one slew miss cut by the ECO"
031-release,2026-12-26,c9dff42,icm_part,sign-off (whole),0.087,0.000,0.121,3,0,1562111,"release 1.5: SIGNOFF PASS (29 checks); final DEF byte-equal to release 1.4's"
031-release,2026-12-26,c9dff42,icm_top,sign-off (whole),0.198,0.000,0.149,0,0,7384971,"release 1.5: SIGNOFF OPEN (28 pass; mutants 25 of 30 and the die-area and completion-run goals open); layouts of aaec50e; own checks pass"
032-release,2026-12-26,839126f,icm_part,sign-off (whole),0.087,0.000,0.121,3,0,1562111,"release 1.6: SIGNOFF PASS (29 checks) on the layouts of release 1.5; bench 34.1 s; RTL assertions restated and a simulation hint, netlists byte-equal"
032-release,2026-12-26,5a6138b,icm_top,sign-off (whole),0.198,0.000,0.149,0,0,7384971,"release 1.6: SIGNOFF OPEN (29 pass; the die-area and completion-run goals open); mutants 26 of 30 with the queuefill test; bench 41.8 s with eight cores (48 s with all cores at 839126f, a run stopped after its mutant draw)"
