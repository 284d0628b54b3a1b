# ksw_top8 clock: the six-lane top's script, which takes its lanes from the netlist
source flow/ksw_top/clock.tcl
