# CLOCKS
source [file join [file dirname [info script]] grades.tcl]
create_clock -name sclk -period 10000 [get_ports sclk]

# scan_mode holds the hclk and qclk root gates open, so both pass every
# sclk pulse while the chains shift.
create_generated_clock -name hclk -source [get_ports sclk] -divide_by 1 \
    [get_pins u_clock.u_gate_hclk.u_icg/GCLK]
# Held open by scan_mode, as hclk.
create_generated_clock -name qclk -source [get_ports sclk] -divide_by 1 \
    [get_pins u_clock.u_gate_qclk.u_icg/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Test mode opens the divider gates and switches the register domain from
# cfg_clk to sclk at the clock mux, so cfg_clk drives nothing in shift.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Four taps read 64x28 coefficient tables, three taps 64x21 ones.
set coefficient_table fakeram7_64x28
if {[info exists ::env(TAPS)] && $::env(TAPS) == 3} {
    set coefficient_table fakeram7_64x21
}
set sram_cells [get_lib_cells [list */$coefficient_table */fakeregfile_128x64 */fakeram7_256x32]]
# The SRAMs have typical views only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay $sram_cells
# Typical views only, as above.
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS (sclk)
source /opt/signoff/sdc.tcl

set shift_inputs [get_ports {smp_valid smp_data* div_sync cfg_req cfg_we cfg_addr* cfg_wdata* scan_en scan_in*}]
set sclk_arrival [at_mean_arrival sclk]
set_input_delay {*}$sclk_arrival -max 4000 $shift_inputs
set_input_delay {*}$sclk_arrival -min 0 $shift_inputs
set_output_delay {*}$sclk_arrival -max 4000 [all_outputs]
set_output_delay {*}$sclk_arrival -min 0 [all_outputs]

# ASYNCHRONOUS RESETS
set crossing_bound $sclk_period
set resets [get_ports {rst_n cfg_rst_n}]

# Both resets stay asynchronous in test mode and reach only the synchronizers,
# whose outputs scan_mode holds inactive.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# No hold relation exists for an asynchronous assertion.
set_false_path -hold -from $resets
