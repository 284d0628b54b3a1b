# Timing of the final block in one mode, on extracted parasitics, with the
# mode's constraints as read (case analysis kept)

source flow/lib/open.tcl
set mode $::env(MODE)
read_stage 6_final
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}
report_stage 6_final.$mode
