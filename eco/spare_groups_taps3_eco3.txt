# Spare groups of release 3.1, written by eco/spare_plan.py from the routed release 3.1 DEF
# group  x_um  y_um  clock  serves
g01    64.2    47.9  hclk     u_loop.u_jitter_table.u_sram
g02    96.1    85.8  qclk     u_records.u_delay.u_bank_0.u_sram
g03    99.4    85.6  qclk     u_records.u_delay.u_bank_1.u_sram
g04   109.0    84.1  qclk     u_records.u_delay.u_bank_2.u_sram
g05   112.2    84.0  qclk     u_records.u_delay.u_bank_3.u_sram
g06    97.1     8.5  qclk     u_records.u_delay.u_bank_4.u_sram
g07   103.9    15.1  qclk     u_records.u_delay.u_bank_5.u_sram
g08   108.2     9.1  qclk     u_records.u_delay.u_bank_6.u_sram
g09   129.6    52.5  qclk     u_records.u_delay.u_bank_7.u_sram
g10    17.2    85.7  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    27.5    86.2  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    46.2    86.9  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    46.7    86.5  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    16.2    12.1  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    23.2    18.8  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    43.7    18.2  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    50.4    16.9  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    74.0    68.0  sclk     control
g19    79.0    43.0  qclk     control
g20   129.0    22.0  qclk     control
g21    73.0    28.0  sclk     control
g22    74.0    58.0  sclk     control
g23   104.0    81.0  sclk     control
g24   113.0    81.0  qclk     control
g25   129.0    52.0  qclk     control
g26   116.0    11.0  qclk     control
g27    79.0    45.0  qclk     control
g28    35.0    61.0  sclk     control
g29    79.0    46.0  qclk     control
g30   117.0    11.0  qclk     control
g31     0.0    52.0  sclk     control
g32   103.0    16.0  qclk     control
g33   103.0    37.0  qclk     control
