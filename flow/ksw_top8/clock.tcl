# ksw_top8 clock: the six-lane top's script, which takes its lanes from the netlist
source flow/ksw_top/clock.tcl

# the top's chains ordered by clock leaf ahead of the stage's hold repair
source flow/ksw_top8/scan_order.tcl
scan_order_by_leaf $block [expr [join [dict values $scan_chains] +]]
