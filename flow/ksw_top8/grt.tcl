# ksw_top8 global routing stage, first session: the stage of every block
# (flow/lib/grt.tcl), then the top's register leaves balanced again on the
# routes (flow/ksw_top8/route_balance.tcl). The second session
# (flow/ksw_top8/grt_repair.tcl) repairs setup and hold on the balanced
# routes: in the session that has rerouted the changed nets, repair_timing
# stops with EST-0104 (inconsistent parasitics state), and inside an
# incremental global route its hold repair stopped with GRT-0183 (heap
# underflow) on a net that it had added (trials of run 37).

source flow/lib/grt.tcl

source flow/ksw_top8/route_balance.tcl
set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        lappend lane_pins [$inst getName]/$clock_port
    }
}
route_balance_leaves $clock_port $lane_pins $lane_clock_mean_ps $delay_buffer $delay_step_ps 3
write_stage 6_grt_balance
