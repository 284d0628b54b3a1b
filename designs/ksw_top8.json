{
 "top": "ksw_top8",
 "files": [
  "rtl/ksw_pkg.sv",
  "rtl/ksw_accbank.sv",
  "rtl/ksw_clock_gate.sv",
  "rtl/ksw_keybank.sv",
  "rtl/ksw_lane.sv",
  "rtl/ksw_lane_accumulator.sv",
  "rtl/ksw_lane_constants.sv",
  "rtl/ksw_lane_control.sv",
  "rtl/ksw_lane_datapath.sv",
  "rtl/ksw_lane_input.sv",
  "rtl/ksw_lane_keybuffer.sv",
  "rtl/ksw_lane_result_fifo.sv",
  "rtl/ksw_montmul.sv",
  "rtl/ksw_redc.sv",
  "rtl/ksw_reset_sync.sv",
  "rtl/ksw_sync.sv",
  "rtl/ksw_top.sv",
  "rtl/ksw_top_apb.sv",
  "rtl/ksw_top_bcast.sv",
  "rtl/ksw_top_corr.sv",
  "rtl/ksw_top_digit.sv",
  "rtl/ksw_top_key.sv",
  "rtl/ksw_top_regs.sv",
  "rtl/ksw_top_reset.sv",
  "rtl/ksw_top_result.sv",
  "rtl/ksw_top_seq.sv",
  "rtl/ksw_top_skid.sv"
 ],
 "inc": [],
 "defines": [
  "KSW_TOP8"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ksw_tb",
  "files": [
   "tb/ksw_tb.sv"
  ],
  "inc": [],
  "defines": [
   "KSW_TOP8"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=gaps +seed=2 +config_period_ns=5",
   "+test=digits1 +seed=3 +config_period_ns=5",
   "+test=digits4 +seed=4 +config_period_ns=5",
   "+test=extremes +seed=5 +config_period_ns=5",
   "+test=backpressure +seed=6 +config_period_ns=5",
   "+test=core_reset +seed=7 +config_period_ns=5",
   "+test=apb_reset +seed=8",
   "+test=core_reset_apb +seed=9",
   "+test=both_resets +seed=10 +config_period_ns=5",
   "+test=registers +seed=11 +config_period_ns=5",
   "+test=result_hold +seed=12 +config_period_ns=5"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ksw_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "ksw_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ksw_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
