# Spare groups of release 1.4, written by eco/spare_plan.py from the routed release 1.4 DEF
# group  x_um  y_um  clock  serves
g01    74.9    51.8  hclk     u_loop.u_jitter_table.u_sram
g02    98.4    86.6  qclk     u_records.u_delay.u_bank_0.u_sram
g03   103.7    87.1  qclk     u_records.u_delay.u_bank_1.u_sram
g04   112.5    83.6  qclk     u_records.u_delay.u_bank_2.u_sram
g05   118.0    84.7  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.1     9.9  qclk     u_records.u_delay.u_bank_4.u_sram
g07   110.5    40.5  qclk     u_records.u_delay.u_bank_5.u_sram
g08   115.1     9.0  qclk     u_records.u_delay.u_bank_6.u_sram
g09   116.2     8.3  qclk     u_records.u_delay.u_bank_7.u_sram
g10    18.8    88.3  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    20.7    88.5  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.9    90.4  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    55.5    88.9  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.9     8.2  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    26.8    10.2  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.7     9.5  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    58.0    12.2  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    79.0    75.0  sclk     control
g19   135.0    58.0  qclk     control
g20    85.0    24.0  sclk     control
g21    85.0    57.0  qclk     control
g22   135.0    23.0  qclk     control
g23    79.0    65.0  sclk     control
g24   112.0    81.0  sclk     control
g25   117.0    82.0  qclk     control
g26    68.0    87.0  cfg_clk  control
g27   110.0    42.0  qclk     control
g28    37.0    61.0  sclk     control
g29     0.0    65.0  sclk     control
g30    52.0    33.0  sclk     control
