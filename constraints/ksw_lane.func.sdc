# ksw_lane, functional mode

set core_period 1000

# In functional use the chip's test controller holds scan_en and test_mode
# low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ksw_lane.common.sdc]
