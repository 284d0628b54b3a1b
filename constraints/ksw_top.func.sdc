# ksw_top, functional mode

set core_period 1000

# In functional use the chip's test controller holds scan_en and test_mode
# low, so the clock gates follow their enables and the reset synchronizers,
# not their test bypass, drive the reset nets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The chains' inputs are ignored while scan_en is low, and the tester drives
# them only in shift mode, where they are timed. Holding them here keeps the
# flow from buffering the long scan nets for 1 GHz.
set_case_analysis 0 [get_ports scan_in*]

# Nothing reads the chains' outputs in functional use, so they get only a
# small budget that keeps them timed.
set scan_budget 100

source [file join [file dirname [info script]] ksw_top.common.sdc]
