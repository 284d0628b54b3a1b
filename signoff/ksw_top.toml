include = ["signoff/ksw_top.limits.toml", "signoff/ksw_top.power.toml"]
design = "design.json"

[files]
synth = "build/ksw_top/1_synth.v"
odb = "build/ksw_top/6_final.odb"
gds = "build/ksw_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksw_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "ksw_lane"
lef = "build/ksw_lane/views/ksw_lane.lef"
gds = "build/ksw_lane/6_final.gds"
lib = { slow = "build/ksw_lane/views/ksw_lane_SS.lib", typical = "build/ksw_lane/views/ksw_lane_TT.lib", fast = "build/ksw_lane/views/ksw_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the top's own scan outputs low"
