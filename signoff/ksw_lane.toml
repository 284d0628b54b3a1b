include = "signoff/ksw_lane.limits.toml"
design = "designs/ksw_lane.json"

[files]
synth = "build/ksw_lane/1_synth.v"
odb = "build/ksw_lane/6_final.odb"
gds = "build/ksw_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksw_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksw_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# lane boundary budgets: 60% of each crossing outside the lane
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# structure
[[allow]]
what = "constant_output"
names = ["result_data[28]", "result_data[29]", "result_data[30]", "result_data[31]", "result_data[60]", "result_data[61]", "result_data[62]", "result_data[63]"]
reason = "bits 31:28 and 63:60 of a result word are 0 by the word format"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer for test_mode to bypass"

# coverage exclusions
[[coverage.exclude]]
module = "ksw_lane_result_fifo"
text = ["if (checks_armed && push && full)"]
reason = "the top's sequencer reserves a word's room (40 credits per lane) before its lead read, and the 38 entries fill only while both output slice registers hold words, so no word arrives at a full FIFO; the assertion inside checks this in every run"
