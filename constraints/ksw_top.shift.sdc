# ksw_top, scan shift mode at 100 MHz

set core_period 10000

# While it shifts, the tester holds scan_en and test_mode high, so every clock
# gate is open, every flop takes its scan input and the reset inputs reach the
# reset nets through the synchronizers' test bypass.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester takes 40% of the 10 ns shift period on each side of the chains.
set scan_budget 4000

source [file join [file dirname [info script]] ksw_top.common.sdc]
