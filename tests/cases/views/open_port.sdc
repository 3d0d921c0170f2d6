# CLOCKS
create_clock -name sclk -period 1000 [get_ports sclk]
create_generated_clock -name hclk -source [get_ports sclk] -edges {1 2 5} \
    [get_pins u_clock.u_gate_hclk.u_icg/GCLK]
create_generated_clock -name qclk -source [get_ports sclk] -edges {1 2 9} \
    [get_pins u_clock.u_gate_qclk.u_icg/GCLK]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
# Uncertainty, derates, driving cells and loads are left out.

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_disable_timing -from B1 -to Y [get_cells u_clock.u_cfg_mux.u_cell]

# PORTS
# rec_valid is left out of the record outputs, and rec_ready is no port of the block.
set_input_delay 400 -clock sclk [get_ports {smp_valid smp_data* div_sync scan_in*}]
set_output_delay 400 -clock sclk [get_ports scan_out*]
set_output_delay 1800 -clock qclk [get_ports {rec_data* rec_phase}]
set_input_delay 5000 -clock cfg_clk [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay 5000 -clock cfg_clk [get_ports {cfg_ack cfg_rdata*}]
set_false_path -to [get_ports rec_ready]

# RESETS AND CROSSINGS
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks {sclk hclk qclk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {sclk hclk qclk}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {sclk hclk qclk}]
set_false_path -hold -from [get_clocks {sclk hclk qclk}] -to [get_clocks cfg_clk]
