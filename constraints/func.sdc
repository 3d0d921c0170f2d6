# CLOCKS
source [file join [file dirname [info script]] grades.tcl]
create_clock -name sclk -period $sclk_period [get_ports sclk]

# The hclk and qclk root gates pass every 2nd and 4th sclk pulse, so both
# clocks are high for half an sclk period and rise on sclk edges.
create_generated_clock -name hclk -source [get_ports sclk] -edges {1 2 5} \
    [get_pins u_clock.u_gate_hclk.u_icg/GCLK]
# Same gate structure as hclk, one pulse in four.
create_generated_clock -name qclk -source [get_ports sclk] -edges {1 2 9} \
    [get_pins u_clock.u_gate_qclk.u_icg/GCLK]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup [expr {$sclk_period * 3 / 100.0}] [get_clocks sclk]
set_clock_uncertainty -setup [expr {$sclk_period * 6 / 100.0}] [get_clocks hclk]
set_clock_uncertainty -setup [expr {$sclk_period * 12 / 100.0}] [get_clocks qclk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Test mode is off in function, which closes the scan bypasses of the root
# gates and selects cfg_clk at the register clock mux.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]
# The register clock mux is an AO22 whose sclk leg is closed by scan_mode = 0,
# but the timer passes sclk through it anyway, so that arc is cut here.
set_disable_timing -from B1 -to Y [get_cells u_clock.u_cfg_mux.u_cell]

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

# SAMPLE INTERFACE (sclk)
source /opt/signoff/sdc.tcl

set sample_inputs [get_ports {smp_valid smp_data* div_sync scan_in*}]
set sclk_arrival [at_mean_arrival sclk]
set_input_delay {*}$sclk_arrival -max 400 $sample_inputs
set_input_delay {*}$sclk_arrival -min 0 $sample_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$sclk_arrival -max 400 $scan_outputs
set_output_delay {*}$sclk_arrival -min 0 $scan_outputs

# RECORD INTERFACE (qclk)
set record_outputs [get_ports {rec_valid rec_data* rec_phase}]
set qclk_arrival [at_mean_arrival qclk]
set_output_delay {*}$qclk_arrival -max 1800 $record_outputs
set_output_delay {*}$qclk_arrival -min 0 $record_outputs

# REGISTER INTERFACE (cfg_clk)
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set cfg_arrival [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_arrival -max 5000 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 5000 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# ASYNCHRONOUS RESETS
# One sclk period covers the longest crossing of the block. Every path it
# bounds ends in a two-stage synchronizer, or carries data that one holds,
# so it only has to settle well inside the synchronizer's two cycles.
set crossing_bound $sclk_period
set resets [get_ports {rst_n cfg_rst_n}]

# Both resets assert without a clock and release through synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# No hold relation exists for an asynchronous assertion.
set_false_path -hold -from $resets

# REGISTER DOMAIN CROSSINGS
set data_clocks [get_clocks {sclk hclk qclk}]

# cfg_clk is asynchronous to the data clocks. Its crossings pass synchronizers
# or are qualified by them, so only their settling time is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $data_clocks
# Status and acknowledge toggles back to cfg_clk, bounded for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from $data_clocks -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to $data_clocks
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $data_clocks -to [get_clocks cfg_clk]
