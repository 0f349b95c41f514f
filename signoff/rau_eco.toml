include = "signoff/rau_eco.limits.toml"
design = "designs/rau_eco.json"

[files]
synth = "build/rau/synth/rau.v"
odb = "build/rau_eco/final.odb"
gds = "build/rau_eco/final.gds"

# What the top keeps of its signed-off layout
# The top is finished again from its routed database on the lane's new
# views. Its post-route repair swaps Vt flavours in place, so cells keep
# their places while their implants may change.
[frozen]
start = "build/rau/route.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/rau.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau.sdc"]

# Hardened partitions
[[macro]]
name = "rau_seq"
lef = "build/rau_seq/rau_seq.lef"
gds = "build/rau_seq/final.gds"
lib = { slow = "build/rau_seq/rau_seq_SS.lib", typical = "build/rau_seq/rau_seq_TT.lib", fast = "build/rau_seq/rau_seq_FF.lib" }

[[macro]]
name = "rau_lane"
lef = "build/rau_lane_eco/rau_lane.lef"
gds = "build/rau_lane_eco/final.gds"
lib = { slow = "build/rau_lane_eco/rau_lane_SS.lib", typical = "build/rau_lane_eco/rau_lane_TT.lib", fast = "build/rau_lane_eco/rau_lane_FF.lib" }
report = "build/signoff/rau_lane_eco/report.json"

# Memories inside the partitions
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

# Scan added by the layout
# The top's chain segments end on the sequencer's scan_in pins, which the
# netlist ties to the scan_in ports. With scan_en at 0 the sequencer's scan
# muxes take no shift data, as its own equivalence run proves, so the pins
# are held for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_seq/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chain segments stitched after placement, ahead of the sequencer's scan_in pins"

# Reserved bits of the beats
[[allow]]
what = "unread_input"
names = ["req_data[168]", "req_data[169]", "req_data[170]", "req_data[171]", "req_data[172]", "req_data[173]", "req_data[174]", "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]", "req_data[180]", "req_data[181]", "req_data[182]", "req_data[183]", "req_data[184]", "req_data[185]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[189]", "req_data[190]", "req_data[191]", "req_data[192]", "req_data[193]", "req_data[194]", "req_data[195]", "req_data[196]", "req_data[197]", "req_data[198]", "req_data[199]", "req_data[200]", "req_data[201]", "req_data[202]", "req_data[203]", "req_data[204]", "req_data[205]", "req_data[206]", "req_data[207]", "req_data[208]", "req_data[209]", "req_data[210]", "req_data[211]", "req_data[212]", "req_data[213]", "req_data[214]", "req_data[215]", "req_data[216]", "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]", "req_data[222]", "req_data[223]", "req_data[224]", "req_data[225]", "req_data[226]", "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]", "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]", "req_data[237]", "req_data[238]", "req_data[239]", "req_data[240]", "req_data[241]", "req_data[242]", "req_data[243]", "req_data[244]", "req_data[245]", "req_data[246]", "req_data[247]", "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]"]
reason = "reserved bits of the request beat, ignored by the block"

[[allow]]
what = "constant_output"
names = ["rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]", "rsp_data[96]", "rsp_data[97]", "rsp_data[98]", "rsp_data[99]", "rsp_data[100]", "rsp_data[101]", "rsp_data[102]", "rsp_data[103]", "rsp_data[104]", "rsp_data[105]", "rsp_data[106]", "rsp_data[107]", "rsp_data[108]", "rsp_data[109]", "rsp_data[110]", "rsp_data[111]", "rsp_data[112]", "rsp_data[113]", "rsp_data[114]", "rsp_data[115]", "rsp_data[116]", "rsp_data[117]", "rsp_data[118]", "rsp_data[119]", "rsp_data[120]", "rsp_data[121]", "rsp_data[122]", "rsp_data[123]", "rsp_data[124]", "rsp_data[125]", "rsp_data[126]", "rsp_data[127]"]
reason = "reserved bits of the response beat, driven 0"

# Bench fault: breaks the sequencer's history queue in a way that only the
# history run's replay of a slot whose write waits sees
[[fault]]
patch = "tests/faults/history_live_reset.patch"
build = "make eco-rtl"
fails = "bench:run/test=history"
