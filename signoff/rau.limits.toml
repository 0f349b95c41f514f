# Boehmite-RAU top level, from its specification
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own 13,000 estimated cells; partitions are hardened

[limits]
ir_drop_pct = 2.25                 # of the 3% per rail; each partition keeps 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clk, functional at 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# clk, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west, network side: 470 ps outside the block
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# east, host side: 590 ps outside, across a channel
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# reset and scan pins in functional mode, timed like the west port
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# every pin in scan shift: 40% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput with traffic spread over the lanes, from the workload run
[[goal]]
figure = "bench_throughput_pct"
min = 99.5

# uncontended latency, request accepted to response taken
[[goal]]
figure = "bench_int_latency_cycles"
max = 14

[[goal]]
figure = "bench_fp_latency_cycles"
max = 18

# die outline of the top at the partitions' starting utilization (sequencer
# 52%, lane 54%), channels of at most 12 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 111500
