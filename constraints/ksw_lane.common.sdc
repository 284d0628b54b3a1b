# ksw_lane constraints shared by both modes; the mode files set core_period

set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical timing view, so their delays get 10%
# each way in place of 5%. An empty list would derate the whole design.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells] < 2} {
    error "ksw_lane SDC: the SRAM macros' Liberty is not loaded"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drivers and loads
# A mid-size kit buffer drives every input, core_clk included. 10 fF stands
# for about 50 um of top-level wire to the top's register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Each crossing between the top and a lane is split 60% on the top's side and
# 40% in the lane. The top's registers are balanced to the lanes' mean register
# arrival (about 330 ps to the lane's clock pin and 200 ps inside it), so they
# launch and capture with ours, and at_mean_arrival counts each budget from
# that mean arrival (from the ideal clock edge before the tree).
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set top_share [expr {0.6 * $core_period}]

# scan_en and test_mode are held by case analysis in each mode. core_rst_n
# comes from the top's registered reset tree and lead_lane is a strap, so both
# take the data inputs' budget: a false path on the strap would leave it
# untimed in every mode, and the budget costs nothing.
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk scan_en test_mode}} {
        lappend timed_inputs $port
    }
}
set_input_delay -max $top_share {*}$core_edge $timed_inputs
set_input_delay -min 0 {*}$core_edge $timed_inputs
set_output_delay -max $top_share {*}$core_edge [all_outputs]
set_output_delay -min 0 {*}$core_edge [all_outputs]
