name,figure,value
icm_part,bench_burst_updates_per_kcycle,2769
icm_part,bench_headrun_head_completes,250
icm_part,bench_headrun_updates_per_300,150
icm_part,bench_latency_cycles,8
icm_part,bench_lifo_bank_updates_per_kcycle,496
icm_part,bench_lifo_updates_per_kcycle,3987
icm_part,bench_mbist_cycles,2830
icm_part,bench_stall_short_drain_cycles,64
icm_part,bench_updates_per_kcycle,4000
icm_part,cell_area_um2,837407
icm_part,core_area_um2,1.56211e+06
icm_part,die_area_um2,1.56211e+06
icm_part,excepted_endpoints,0
icm_part,exceptions,5
icm_part,hold_slack_ns,0.120576
icm_part,period_ns,6.667
icm_part,power_mw,55.8174
icm_part,setup_slack_ns,0.087368
icm_part,synth_cells,31471
icm_part,timed_endpoints,46744
icm_part,wire_length_um,3.57009e+06
icm_top,bench_burst_updates_per_kcycle,2769
icm_top,bench_headrun_head_completes,250
icm_top,bench_headrun_updates_per_300,150
icm_top,bench_latency_cycles,8
icm_top,bench_lifo_bank_updates_per_kcycle,496
icm_top,bench_lifo_updates_per_kcycle,3987
icm_top,bench_mbist_cycles,2830
icm_top,bench_stall_short_drain_cycles,64
icm_top,bench_updates_per_kcycle,4000
icm_top,cell_area_um2,367949
icm_top,core_area_um2,7.38497e+06
icm_top,die_area_um2,7.38497e+06
icm_top,excepted_endpoints,1776
icm_top,exceptions,10
icm_top,hold_slack_ns,0.148992
icm_top,max_delays_ns,93.334
icm_top,period_ns,6.667
icm_top,power_mw,254.391
icm_top,setup_slack_ns,0.197638
icm_top,synth_cells,9089
icm_top,timed_endpoints,31392
icm_top,wire_length_um,3.01851e+06
