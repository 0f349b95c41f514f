name,figure,value
rau,bench_burst_rate_pct,100
rau,bench_cycles,19899
rau,bench_fp_latency_cycles,17
rau,bench_history_queue_rate_pct,100
rau,bench_int_latency_cycles,13
rau,bench_lane_fadd_interleave_rate_pct,100
rau,bench_reorder_rate_pct,100
rau,bench_same_word_fadd_interval_cycles,5
rau,bench_same_word_fadd_paced_latency_cycles,17
rau,bench_same_word_int_rate_pct,100
rau,bench_same_word_int_spaced_latency_cycles,13
rau,bench_throughput_pct,100
rau,cell_area_um2,2373.93
rau,core_area_um2,107841
rau,die_area_um2,110743
rau,excepted_endpoints,0
rau,exceptions,1
rau,hold_slack_ns,0.002259
rau,period_ns,1.176
rau,power_mw,142.328
rau,setup_slack_ns,0.006391
rau,synth_cells,9769
rau,timed_endpoints,20806
rau,wire_length_um,172530
rau_eco,bench_burst_rate_pct,100
rau_eco,bench_cycles,19896
rau_eco,bench_fp_latency_cycles,17
rau_eco,bench_history_queue_rate_pct,100
rau_eco,bench_int_latency_cycles,13
rau_eco,bench_lane_fadd_interleave_rate_pct,100
rau_eco,bench_reorder_rate_pct,100
rau_eco,bench_same_word_fadd_interval_cycles,5
rau_eco,bench_same_word_fadd_paced_latency_cycles,17
rau_eco,bench_same_word_int_rate_pct,100
rau_eco,bench_same_word_int_spaced_latency_cycles,13
rau_eco,bench_same_word_sat_rate_pct,100
rau_eco,bench_throughput_pct,100
rau_eco,cell_area_um2,2373.93
rau_eco,core_area_um2,107841
rau_eco,die_area_um2,110743
rau_eco,excepted_endpoints,0
rau_eco,exceptions,1
rau_eco,hold_slack_ns,0.002259
rau_eco,period_ns,1.176
rau_eco,power_mw,142.282
rau_eco,setup_slack_ns,0.006391
rau_eco,synth_cells,9769
rau_eco,timed_endpoints,20806
rau_eco,wire_length_um,172530
rau_lane,bench_burst_rate_pct,100
rau_lane,bench_cycles,19899
rau_lane,bench_fp_latency_cycles,17
rau_lane,bench_history_queue_rate_pct,100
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
rau_lane,power_mw,12.9681
rau_lane,setup_slack_ns,0.032234
rau_lane,synth_cells,21402
rau_lane,timed_endpoints,23891
rau_lane,wire_length_um,185793
rau_lane_eco,bench_burst_rate_pct,100
rau_lane_eco,bench_cycles,19896
rau_lane_eco,bench_fp_latency_cycles,17
rau_lane_eco,bench_history_queue_rate_pct,100
rau_lane_eco,bench_int_latency_cycles,13
rau_lane_eco,bench_lane_fadd_interleave_rate_pct,100
rau_lane_eco,bench_reorder_rate_pct,100
rau_lane_eco,bench_same_word_fadd_interval_cycles,5
rau_lane_eco,bench_same_word_fadd_paced_latency_cycles,17
rau_lane_eco,bench_same_word_int_rate_pct,100
rau_lane_eco,bench_same_word_int_spaced_latency_cycles,13
rau_lane_eco,bench_same_word_sat_rate_pct,100
rau_lane_eco,bench_throughput_pct,100
rau_lane_eco,cell_area_um2,3598.8
rau_lane_eco,core_area_um2,8808.65
rau_lane_eco,die_area_um2,9641
rau_lane_eco,excepted_endpoints,0
rau_lane_eco,exceptions,1
rau_lane_eco,hold_slack_ns,0.001847
rau_lane_eco,period_ns,1.176
rau_lane_eco,power_mw,12.9529
rau_lane_eco,setup_slack_ns,0.032019
rau_lane_eco,synth_cells,21519
rau_lane_eco,timed_endpoints,23891
rau_lane_eco,wire_length_um,186245
rau_seq,bench_burst_rate_pct,100
rau_seq,bench_cycles,19899
rau_seq,bench_fp_latency_cycles,17
rau_seq,bench_history_queue_rate_pct,100
rau_seq,bench_int_latency_cycles,13
rau_seq,bench_lane_fadd_interleave_rate_pct,100
rau_seq,bench_reorder_rate_pct,100
rau_seq,bench_same_word_fadd_interval_cycles,5
rau_seq,bench_same_word_fadd_paced_latency_cycles,17
rau_seq,bench_same_word_int_rate_pct,100
rau_seq,bench_same_word_int_spaced_latency_cycles,13
rau_seq,bench_throughput_pct,100
rau_seq,cell_area_um2,9370.43
rau_seq,core_area_um2,33985.2
rau_seq,die_area_um2,35694.6
rau_seq,excepted_endpoints,0
rau_seq,exceptions,1
rau_seq,hold_slack_ns,0.00189
rau_seq,period_ns,1.176
rau_seq,power_mw,83.853
rau_seq,setup_slack_ns,0.003616
rau_seq,synth_cells,47041
rau_seq,timed_endpoints,60172
rau_seq,wire_length_um,838441
