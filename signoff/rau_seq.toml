include = "signoff/rau_seq.limits.toml"
design = "designs/rau_seq.json"

[files]
synth = "build/rau_seq/synth/rau_seq.v"
odb = "build/rau_seq/final.odb"
gds = "build/rau_seq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_seq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_seq.sdc"]

# Port budgets: every port is registered inside, and the top takes 70% of
# the cycle for its station and wire
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 8 chains after placement"

# Reserved bits of the operation beats
[[allow]]
what = "constant_output"
names = ["op_data[166]", "op_data[171]", "op_data[172]", "op_data[173]", "op_data[174]", "op_data[175]", "op_data[342]", "op_data[347]", "op_data[348]", "op_data[349]", "op_data[350]", "op_data[351]", "op_data[518]", "op_data[523]", "op_data[524]", "op_data[525]", "op_data[526]", "op_data[527]", "op_data[694]", "op_data[699]", "op_data[700]", "op_data[701]", "op_data[702]", "op_data[703]"]
reason = "reserved bits 166 and 175:171 of each lane's operation beat, driven 0"

# Bench faults: each breaks the sequencer in a way that only one run sees
[[fault]]
patch = "tests/faults/answers_upper_lanes.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/history_live_reset.patch"
fails = "bench:run/test=history"
