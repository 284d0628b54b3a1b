# ksw_top8 floorplan: the six-lane top's script, which takes its lanes from the netlist
source flow/ksw_top/floorplan.tcl
