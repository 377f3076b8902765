name,figure,value
efov,bench_full_end_ns,96037.8
efov,bench_full_start_ns,2967.98
efov,bench_idle_end_ns,111096
efov,bench_idle_start_ns,96556.1
efov,bench_ingest_cycles,2048
efov,bench_mosaic_cycles,52848
efov,bench_search_cycles,16367
efov,bench_warp_latency_cycles,17
efov,cell_area_um2,15138
efov,core_area_um2,60047.4
efov,die_area_um2,62226.9
efov,excepted_endpoints,316
efov,exceptions,8
efov,hold_slack_ns,0.005831
efov,max_delays_ns,10.727
efov,period_ns,0.727
efov,power_mw,65.4615
efov,setup_slack_ns,0.028807
efov,synth_cells,80886
efov,timed_endpoints,85702
efov,wire_length_um,866165
efov_rev2,bench_full_end_ns,96037.8
efov_rev2,bench_full_start_ns,2967.98
efov_rev2,bench_idle_end_ns,111096
efov_rev2,bench_idle_start_ns,96556.1
efov_rev2,bench_ingest_cycles,2048
efov_rev2,bench_mosaic_cycles,52848
efov_rev2,bench_search_cycles,16367
efov_rev2,bench_warp_latency_cycles,17
efov_rev2,cell_area_um2,15216.5
efov_rev2,core_area_um2,60047.4
efov_rev2,die_area_um2,62226.9
efov_rev2,excepted_endpoints,316
efov_rev2,exceptions,8
efov_rev2,hold_slack_ns,0.006317
efov_rev2,max_delays_ns,10.727
efov_rev2,period_ns,0.727
efov_rev2,power_mw,65.4991
efov_rev2,setup_slack_ns,0.01451
efov_rev2,synth_cells,80668
efov_rev2,timed_endpoints,85694
efov_rev2,wire_length_um,888624
