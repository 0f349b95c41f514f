name,figure,value
rau,cell_area_um2,2497.09
rau,core_area_um2,107161
rau,die_area_um2,110056
rau,hold_slack_ns,0.003669
rau,period_ns,1.176
rau,setup_slack_ns,-0.125709
rau,synth_cells,9543
rau,wire_length_um,167891
rau_lane,bench_burst_rate_pct,100
rau_lane,bench_cycles,2918
rau_lane,bench_fp_latency_cycles,17
rau_lane,bench_int_latency_cycles,13
rau_lane,bench_lane_fadd_interleave_rate_pct,100
rau_lane,bench_reorder_rate_pct,100
rau_lane,bench_same_word_fadd_interval_cycles,5
rau_lane,bench_same_word_fadd_paced_latency_cycles,17
rau_lane,bench_same_word_int_rate_pct,100
rau_lane,bench_same_word_int_spaced_latency_cycles,13
rau_lane,bench_throughput_pct,100
rau_lane,cell_area_um2,3598.8
rau_lane,core_area_um2,8808.65
rau_lane,die_area_um2,9641
rau_lane,excepted_endpoints,0
rau_lane,exceptions,1
rau_lane,hold_slack_ns,0.002025
rau_lane,period_ns,1.176
rau_lane,power_mw,12.7722
rau_lane,setup_slack_ns,0.032234
rau_lane,synth_cells,21402
rau_lane,timed_endpoints,19202
rau_lane,wire_length_um,185793
