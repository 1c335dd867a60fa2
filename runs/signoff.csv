name,figure,value
icm_part,bench_burst_updates_per_kcycle,2702
icm_part,bench_latency_cycles,8
icm_part,bench_mbist_cycles,2830
icm_part,bench_updates_per_kcycle,4000
icm_part,cell_area_um2,809807
icm_part,core_area_um2,1.53391e+06
icm_part,die_area_um2,1.53391e+06
icm_part,excepted_endpoints,0
icm_part,exceptions,5
icm_part,hold_slack_ns,0.119022
icm_part,period_ns,6.667
icm_part,power_mw,54.848
icm_part,setup_slack_ns,0.099463
icm_part,synth_cells,29753
icm_part,timed_endpoints,46816
icm_part,wire_length_um,3.3851e+06
icm_top,bench_burst_updates_per_kcycle,2702
icm_top,bench_latency_cycles,8
icm_top,bench_mbist_cycles,2830
icm_top,bench_updates_per_kcycle,4000
icm_top,cell_area_um2,345540
icm_top,core_area_um2,7.2707e+06
icm_top,die_area_um2,7.2707e+06
icm_top,excepted_endpoints,1782
icm_top,exceptions,10
icm_top,hold_slack_ns,0.046879
icm_top,max_delays_ns,93.334
icm_top,period_ns,6.667
icm_top,power_mw,249.918
icm_top,setup_slack_ns,0.460897
icm_top,synth_cells,9153
icm_top,timed_endpoints,31395
icm_top,wire_length_um,2.98614e+06
