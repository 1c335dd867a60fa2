name,figure,value
icm_part,bench_burst_updates_per_kcycle,2692
icm_part,bench_latency_cycles,9
icm_part,bench_mbist_cycles,2830
icm_part,bench_updates_per_kcycle,4000
icm_part,cell_area_um2,835622
icm_part,core_area_um2,1.59179e+06
icm_part,die_area_um2,1.59179e+06
icm_part,excepted_endpoints,0
icm_part,exceptions,5
icm_part,hold_slack_ns,0.093126
icm_part,period_ns,6.667
icm_part,power_mw,53.9651
icm_part,setup_slack_ns,-0.257252
icm_part,synth_cells,30485
icm_part,timed_endpoints,50701
icm_part,wire_length_um,3.52204e+06
