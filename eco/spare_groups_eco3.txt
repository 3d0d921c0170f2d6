# Spare groups of release 1.4, written by eco/spare_plan.py from the routed release 1.4 DEF
# group  x_um  y_um  clock  serves
g01    74.4    53.0  hclk     u_loop.u_jitter_table.u_sram
g02   102.7    87.1  qclk     u_records.u_delay.u_bank_0.u_sram
g03   105.0    88.3  qclk     u_records.u_delay.u_bank_1.u_sram
g04   114.9    85.9  qclk     u_records.u_delay.u_bank_2.u_sram
g05   118.2    85.9  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.7    10.0  qclk     u_records.u_delay.u_bank_4.u_sram
g07   105.2    10.7  qclk     u_records.u_delay.u_bank_5.u_sram
g08   114.3    10.0  qclk     u_records.u_delay.u_bank_6.u_sram
g09   136.0    31.6  qclk     u_records.u_delay.u_bank_7.u_sram
g10    18.9    88.4  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    21.1    87.3  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.5    89.9  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    55.7    89.6  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.1     7.4  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    24.1     9.8  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.7     9.1  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    57.8     9.0  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    80.0    72.0  sclk     control
g19    84.0    47.0  qclk     control
g20   135.0    56.0  qclk     control
g21    85.0    23.0  sclk     control
g22    84.0    62.0  sclk     control
g23    72.0    90.0  sclk     control
g24   111.0    15.0  sclk     control
g25   135.0    40.0  qclk     control
g26   120.0    82.0  qclk     control
g27   110.0    83.0  sclk     control
g28    45.0    65.0  sclk     control
g29    96.0    13.0  qclk     control
g30    53.0    33.0  sclk     control
g31    79.0    54.0  sclk     control
g32   110.0    15.0  sclk     control
g33   135.0    55.0  qclk     control
g34    98.0    12.0  qclk     control
g35   111.0    83.0  sclk     control
g36     0.0    61.0  sclk     control
g37   110.0    41.0  qclk     control
g38   109.0    54.0  qclk     control
