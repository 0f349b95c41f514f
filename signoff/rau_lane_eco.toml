include = "signoff/rau_lane_eco.limits.toml"
design = "designs/rau_lane_eco.json"

[files]
synth = "build/rau_lane_eco/synth/rau_lane.v"
odb = "build/rau_lane_eco/final.odb"
gds = "build/rau_lane_eco/final.gds"

# What the ECO keeps of the signed-off lane
# The spares are rewired in metal, so every cell, its place and the fill
# stay, and so do the pins and the clock tree. The router moves neighbouring
# signal wires on M1 to M6 as well, and the layers above, which the top
# routes on, stay empty.
[frozen]
start = "build/rau_lane/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/rau_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_lane.sdc"]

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

# Memories of the lane, and of the sequencer that the top's bench simulates
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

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

# Reserved bits of the operation beat
[[allow]]
what = "unread_input"
names = ["op_data[166]", "op_data[171]", "op_data[172]", "op_data[173]", "op_data[174]", "op_data[175]"]
reason = "reserved bits of the operation beat, which the sequencer drives 0 and the lane never reads"

# Bench faults: each breaks the lane in a way that only a latency check sees
[[fault]]
patch = "tests/faults/lane_entry_kept.patch"
build = "make eco-rtl"
fails = "bench:run/test=latency"
