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

# scan ports, outside the specification's interfaces
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets and the APB crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req*", "u_regs.ack*", "u_regs.core_up*"]
reason = "four-phase handshake request, acknowledge and core-reset indicator"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_regs.access_*"]
reason = "held APB address, data and read data, taken only after the request or acknowledge is synchronized"
