# Spare groups of release 1.5, written by eco/spare_plan.py from the routed release 1.5 DEF
# group  x_um  y_um  clock  serves
g01    74.3    52.6  hclk     u_loop.u_jitter_table.u_sram
g02   100.0    88.6  qclk     u_records.u_delay.u_bank_0.u_sram
g03   103.2    87.7  qclk     u_records.u_delay.u_bank_1.u_sram
g04   111.5    83.4  qclk     u_records.u_delay.u_bank_2.u_sram
g05   117.1    86.0  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.5     9.9  qclk     u_records.u_delay.u_bank_4.u_sram
g07   106.4    10.9  qclk     u_records.u_delay.u_bank_5.u_sram
g08   114.0    10.1  qclk     u_records.u_delay.u_bank_6.u_sram
g09   136.0    31.5  qclk     u_records.u_delay.u_bank_7.u_sram
g10    19.3    88.5  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    21.3    88.2  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.7    89.5  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    55.3    89.6  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    20.8     7.9  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    21.6     8.3  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.6     9.7  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    58.0    12.2  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    80.0    73.0  sclk     control
g19    84.0    47.0  qclk     control
g20   135.0    57.0  qclk     control
g21    85.0    61.0  sclk     control
g22    86.0    27.0  qclk     control
g23   135.0    41.0  qclk     control
g24   119.0    83.0  qclk     control
g25   110.0    16.0  qclk     control
g26    51.0    60.0  sclk     control
g27   110.0    82.0  sclk     control
g28    73.0    90.0  cfg_clk  control
g29    84.0    46.0  qclk     control
g30   111.0    82.0  sclk     control
g31    84.0    48.0  qclk     control
g32     3.0    64.0  sclk     control
g33    78.0    69.0  sclk     control
g34    52.0    19.0  sclk     control
g35   135.0    55.0  qclk     control
g36   109.0    42.0  qclk     control
