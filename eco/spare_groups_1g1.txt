# Spare groups of release 2.0, written by eco/spare_plan.py from the routed release 2.0 DEF
# group  x_um  y_um  clock  serves
g01    72.1    52.2  hclk     u_loop.u_jitter_table.u_sram
g02   100.5    87.1  qclk     u_records.u_delay.u_bank_0.u_sram
g03   102.2    88.3  qclk     u_records.u_delay.u_bank_1.u_sram
g04   112.4    85.4  qclk     u_records.u_delay.u_bank_2.u_sram
g05   118.3    86.1  qclk     u_records.u_delay.u_bank_3.u_sram
g06   110.3    36.4  qclk     u_records.u_delay.u_bank_4.u_sram
g07   106.4    10.8  qclk     u_records.u_delay.u_bank_5.u_sram
g08   135.8    31.0  qclk     u_records.u_delay.u_bank_6.u_sram
g09   135.9    35.2  qclk     u_records.u_delay.u_bank_7.u_sram
g10    20.6    88.6  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    25.9    84.5  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.6    90.5  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    56.5    87.0  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    21.8    10.9  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    25.0    11.2  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    51.7    16.2  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    58.7    14.9  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    79.0    61.0  sclk     control
g19    80.0    46.0  qclk     control
g20   135.0    66.0  qclk     control
g21    67.0    22.0  sclk     control
g22    58.0    92.0  sclk     control
g23   110.0    47.0  qclk     control
g24   108.0    10.0  sclk     control
g25    26.0    41.0  sclk     control
g26     0.0    62.0  sclk     control
