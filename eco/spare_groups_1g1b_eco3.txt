# Spare groups of release 2.4, written by eco/spare_plan.py from the routed release 2.4 DEF
# group  x_um  y_um  clock  serves
g01    72.9    52.9  hclk     u_loop.u_jitter_table.u_sram
g02    99.9    87.2  qclk     u_records.u_delay.u_bank_0.u_sram
g03   102.7    87.6  qclk     u_records.u_delay.u_bank_1.u_sram
g04   112.7    85.8  qclk     u_records.u_delay.u_bank_2.u_sram
g05   118.1    86.2  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.6     9.9  qclk     u_records.u_delay.u_bank_4.u_sram
g07   105.3     9.6  qclk     u_records.u_delay.u_bank_5.u_sram
g08   113.9    10.3  qclk     u_records.u_delay.u_bank_6.u_sram
g09   110.8    13.5  qclk     u_records.u_delay.u_bank_7.u_sram
g10    19.8    88.9  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    20.8    90.1  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.1    88.6  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    55.2    88.9  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    18.4     9.6  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    26.4     9.9  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    54.5     8.9  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    57.6     9.9  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    81.0    71.0  sclk     control
g19    84.0    48.0  qclk     control
g20   136.0    31.0  qclk     control
g21   135.0    69.0  qclk     control
g22    86.0    23.0  sclk     control
g23    80.0    61.0  sclk     control
g24   110.0    83.0  sclk     control
g25    62.0    88.0  sclk     control
g26    75.0    37.0  sclk     control
g27   110.0    16.0  sclk     control
g28     7.0    68.0  sclk     control
g29    98.0    12.0  qclk     control
g30   111.0    83.0  sclk     control
g31    27.0    51.0  sclk     control
g32    75.0    38.0  sclk     control
g33   123.0    48.0  qclk     control
g34   110.0    39.0  qclk     control
