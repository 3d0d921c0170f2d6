# Spare groups of release 2.5, written by eco/spare_plan.py from the routed release 2.5 DEF
# group  x_um  y_um  clock  serves
g01    72.0    43.3  hclk     u_loop.u_jitter_table.u_sram
g02    99.9    86.6  qclk     u_records.u_delay.u_bank_0.u_sram
g03   101.9    87.4  qclk     u_records.u_delay.u_bank_1.u_sram
g04   111.7    83.5  qclk     u_records.u_delay.u_bank_2.u_sram
g05   114.8    84.2  qclk     u_records.u_delay.u_bank_3.u_sram
g06   104.4     9.6  qclk     u_records.u_delay.u_bank_4.u_sram
g07   105.4     9.4  qclk     u_records.u_delay.u_bank_5.u_sram
g08   115.4     8.8  qclk     u_records.u_delay.u_bank_6.u_sram
g09   135.9    29.1  qclk     u_records.u_delay.u_bank_7.u_sram
g10    19.4    90.6  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    20.7    88.4  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.9    90.9  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    56.1    88.2  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    18.7     8.3  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    24.7     9.9  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    53.5    10.1  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    57.6     9.8  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    77.0    64.0  hclk     control
g19    84.0    52.0  qclk     control
g20    85.0    27.0  qclk     control
g21   135.0    71.0  qclk     control
g22    65.0    88.0  sclk     control
g23   110.0    15.0  qclk     control
g24    81.0    47.0  qclk     control
g25   111.0    81.0  sclk     control
g26   123.0    81.0  qclk     control
g27   135.0    29.0  qclk     control
g28    38.0    55.0  sclk     control
g29    77.0    61.0  sclk     control
g30    82.0    49.0  qclk     control
g31   122.0    81.0  qclk     control
g32   124.0    81.0  qclk     control
g33     0.0    53.0  sclk     control
g34   111.0    42.0  qclk     control
g35   123.0    40.0  qclk     control
