# ksw_lane, scan shift mode at 100 MHz

set core_period 10000

# While it shifts, the tester holds scan_en and test_mode high, so every clock
# gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ksw_lane.common.sdc]
