include = ["signoff/ksw_top8.limits.toml", "signoff/ksw_top8.power.toml"]
design = "designs/ksw_top8.json"
patience = 4

[files]
synth = "build/ksw_top8/1_synth.v"
odb = "build/ksw_top8/6_final.odb"
gds = "build/ksw_top8/6_final.gds"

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
from = ["u_apb.req", "u_regs.ack", "u_regs.core_up*"]
reason = "four-phase handshake request, acknowledge and core-reset indicator"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_regs.ack_rdata*", "u_regs.ack_error"]
reason = "held APB address, write data and strobes, taken in the core once the request is synchronized, and the read data and error, written with the acknowledge and held through a core reset until the next access, taken in the APB domain once the acknowledge is synchronized"

# structure
[[allow]]
what = "constant_output"
names = ["result_data[28]", "result_data[29]", "result_data[30]", "result_data[31]", "result_data[60]", "result_data[61]", "result_data[62]", "result_data[63]", "result_data[92]", "result_data[93]", "result_data[94]", "result_data[95]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]", "result_data[156]", "result_data[157]", "result_data[158]", "result_data[159]", "result_data[188]", "result_data[189]", "result_data[190]", "result_data[191]", "result_data[220]", "result_data[221]", "result_data[222]", "result_data[223]", "result_data[252]", "result_data[253]", "result_data[254]", "result_data[255]", "result_data[284]", "result_data[285]", "result_data[286]", "result_data[287]", "result_data[316]", "result_data[317]", "result_data[318]", "result_data[319]", "result_data[348]", "result_data[349]", "result_data[350]", "result_data[351]", "result_data[380]", "result_data[381]", "result_data[382]", "result_data[383]", "result_data[412]", "result_data[413]", "result_data[414]", "result_data[415]", "result_data[444]", "result_data[445]", "result_data[446]", "result_data[447]", "result_data[476]", "result_data[477]", "result_data[478]", "result_data[479]", "result_data[508]", "result_data[509]", "result_data[510]", "result_data[511]"]
reason = "bits 31:28 and 63:60 of every result word are 0 by the word format"

[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "bit 31 of every register is 0, since ID reads 0x4B53_01nn and no other register is wider than 28 bits, so synthesis ties the port low in place of its read data flop"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "every access is a word access, so address bits 1 and 0 are ignored, and the slave ignores the protection type"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 28 bits, and write data above a register's width is ignored"

# port rule runs
# The bench takes twelve runs at most, so these runs of the same testbench
# stand as an extra bench: a source with valid in every second cycle on the
# digit stream and on key stream 4, a core reset swept across an APB access,
# a STATUS read swept across a run's last word, and a core reset swept across
# the cycles of a mod-down pass.
[[extra_bench]]
top = "ksw_tb"
files = ["tb/ksw_tb.sv"]
defines = ["KSW_TOP8"]
timescale = "1ns/1ps"
plusargs = ["+test=digit_alternate +seed=13 +config_period_ns=5", "+test=key_alternate +seed=14 +config_period_ns=5", "+test=reset_sweep_read +seed=15", "+test=reset_sweep_error +seed=16", "+test=status_sweep +seed=17 +config_period_ns=5", "+test=reset_sweep_down +seed=18 +config_period_ns=5"]

# coverage exclusions
[[coverage.exclude]]
module = "ksw_lane_result_fifo"
text = ["if (checks_armed && push && full)"]
reason = "the sequencer reserves a word's room (40 credits per lane) before its lead read, and the 38 entries fill only while both output slice registers hold words, so no word arrives at a full FIFO; the assertion inside checks this in every run"

[[coverage.exclude]]
module = "ksw_top_seq"
text = ["default: begin"]
reason = "in the RTL the state register resets to IDLE and is loaded only with the five named states, so no input reaches codes 5 to 7; the arm recovers from a code that scan shift loads into the netlist"

[[coverage.exclude]]
module = "ksw_top_apb"
text = ["default: begin"]
reason = "in the RTL the state register resets to IDLE and is loaded only with the three named states, so no input reaches code 3; the arm recovers from a code that scan shift loads into the netlist"
