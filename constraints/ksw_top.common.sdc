# ksw_top constraints shared by both modes; the mode files set core_period
# and scan_budget

set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk, asynchronous to core_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# A mid-size kit buffer drives every input, the clocks included. 10 fF stands
# for about 50 um of wire to the neighbouring unit's port register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at our registers, about 530 ps
# after the core_clk port (330 ps to the lanes' clock pins and 200 ps inside
# them, with the spine's registers balanced to the lanes' mean). We assume that
# the neighbouring units clock their port registers with the same insertion
# from the chip's clock spine, so that their edges meet ours and each budget
# applies from that mean. The same holds for the APB master on apb_clk. Before
# the tree the budgets count from the ideal clock edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# digit stream, west edge
set_input_delay -max 400 {*}$core_edge [get_ports {digit_valid digit_data*}]
set_input_delay -min 0 {*}$core_edge [get_ports {digit_valid digit_data*}]
set_output_delay -max 400 {*}$core_edge [get_ports digit_ready]
set_output_delay -min 0 {*}$core_edge [get_ports digit_ready]

# key streams, north edge
set_input_delay -max 550 {*}$core_edge [get_ports {key_valid* key_data*}]
set_input_delay -min 0 {*}$core_edge [get_ports {key_valid* key_data*}]
set_output_delay -max 550 {*}$core_edge [get_ports key_ready*]
set_output_delay -min 0 {*}$core_edge [get_ports key_ready*]

# result streams, east edge
set_input_delay -max 450 {*}$core_edge [get_ports result_ready*]
set_input_delay -min 0 {*}$core_edge [get_ports result_ready*]
set_output_delay -max 450 {*}$core_edge [get_ports {result_valid* result_data*}]
set_output_delay -min 0 {*}$core_edge [get_ports {result_valid* result_data*}]

# APB, south edge
set_input_delay -max 4500 {*}$apb_edge [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay -min 0 {*}$apb_edge [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_output_delay -max 4500 {*}$apb_edge [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -min 0 {*}$apb_edge [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains
# The last scan bit is the top's own chain on apb_clk; all others run on
# core_clk. The mode file sets scan_budget, the time taken outside the chip.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[$apb_chain\]"} {
        lappend core_scan_in $port
    }
}
set core_scan_out {}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[$apb_chain\]"} {
        lappend core_scan_out $port
    }
}
set_input_delay -max $scan_budget {*}$core_edge $core_scan_in
set_input_delay -min 0 {*}$core_edge $core_scan_in
set_output_delay -max $scan_budget {*}$core_edge $core_scan_out
set_output_delay -min 0 {*}$core_edge $core_scan_out
set_input_delay -max $scan_budget {*}$apb_edge [get_ports "scan_in\[$apb_chain\]"]
set_input_delay -min 0 {*}$apb_edge [get_ports "scan_in\[$apb_chain\]"]
set_output_delay -max $scan_budget {*}$apb_edge [get_ports "scan_out\[$apb_chain\]"]
set_output_delay -min 0 {*}$apb_edge [get_ports "scan_out\[$apb_chain\]"]

# Resets
# core_rst_n and apb_rst_n are asynchronous. They clear the first two flops of
# their reset synchronizer and, in test mode, drive the domain's reset net
# through the synchronizer's bypass. A bound of one core_clk period keeps every
# such path timed; a hold check against an asynchronous edge means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossing registers by leaf pin. An empty list would widen an exception to
# every path, so a pattern that matches nothing stops the session.
proc crossing_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} {
            error "ksw_top SDC: no pin matches $pattern"
        }
        lappend pins {*}$found
    }
    return $pins
}

# APB to core crossing
# req crosses through the core's two-flop synchronizer. The held address, data,
# direction and strobes are set an apb_clk cycle before req rises, stay stable
# while it is high, and are captured only after the synchronizer has passed
# req. One core_clk period bounds their skew against req well inside that
# margin; a hold check between asynchronous clocks means nothing.
set apb_launch [crossing_pins {u_apb.req*/CLK u_apb.held_*/CLK}]
set core_capture [crossing_pins {u_regs.u_req_sync.meta*/D u_regs.access_*/D}]
set_max_delay 1000 -ignore_clock_latency -from $apb_launch -to $core_capture
set_false_path -hold -from $apb_launch -to $core_capture

# Core to APB crossing
# ack and core_up (the core domain's out-of-reset flag) cross through two-flop
# synchronizers. The read data and error flag are written on the edge that
# raises ack and then hold, through a core reset too, until the next access.
# They are taken into PRDATA and PSLVERR only after the synchronized ack has
# risen, two apb_clk edges later. The same one-period bound, and no hold check.
set core_launch [crossing_pins {u_regs.ack*/CLK u_regs.core_up*/CLK}]
set apb_capture [crossing_pins {u_apb.u_ack_sync.meta*/D u_apb.u_core_up_sync.meta*/D u_apb.apb_prdata*/D u_apb.apb_pslverr*/D}]
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to $apb_capture
set_false_path -hold -from $core_launch -to $apb_capture
