# ksw_top8 pdn: the six-lane top's script, which takes its lanes from the netlist
source flow/ksw_top/pdn.tcl
