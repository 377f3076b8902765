name,figure,value
efov,bench_full_end_ns,90085.1
efov,bench_full_start_ns,2967.98
efov,bench_idle_end_ns,105106
efov,bench_idle_start_ns,90565.7
efov,bench_ingest_cycles,2048
efov,bench_mosaic_cycles,52848
efov,bench_search_cycles,8179
efov,bench_warp_latency_cycles,17
efov,cell_area_um2,18729.4
efov,core_area_um2,65007.7
efov,die_area_um2,67274.8
efov,excepted_endpoints,316
efov,exceptions,8
efov,hold_slack_ns,0.009598
efov,max_delays_ns,10.727
efov,period_ns,0.727
efov,power_mw,90.004
efov,setup_slack_ns,0.021519
efov,synth_cells,97343
efov,timed_endpoints,102004
efov,wire_length_um,1.02782e+06
