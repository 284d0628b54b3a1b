# Power grid stage

source flow/lib/open.tcl
read_stage 2_floorplan

# the block's grid, built by its own script
source flow/$block/pdn.tcl

# Cells are not on rows yet, so only the grid and the macros are checked.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
write_stage 3_pdn
