# Spare groups of release 3.1, written by eco/spare_plan.py from the routed release 3.1 DEF
# group  x_um  y_um  clock  serves
g01    64.0    48.0  hclk     u_loop.u_jitter_table.u_sram
g02    96.0    85.7  qclk     u_records.u_delay.u_bank_0.u_sram
g03    98.6    84.9  qclk     u_records.u_delay.u_bank_1.u_sram
g04   107.0    83.8  qclk     u_records.u_delay.u_bank_2.u_sram
g05   111.0    85.0  qclk     u_records.u_delay.u_bank_3.u_sram
g06   104.1    36.2  qclk     u_records.u_delay.u_bank_4.u_sram
g07    99.6     9.0  qclk     u_records.u_delay.u_bank_5.u_sram
g08   108.4     9.1  qclk     u_records.u_delay.u_bank_6.u_sram
g09   111.0     8.6  qclk     u_records.u_delay.u_bank_7.u_sram
g10    16.7    85.0  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    17.1    86.1  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    46.3    86.9  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    46.7    86.4  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.9    15.4  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    21.6    16.7  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    45.8    12.5  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    49.9    14.7  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    72.0    66.0  sclk     control
g19    78.0    44.0  qclk     control
g20   129.0    57.0  qclk     control
g21   104.0    51.0  qclk     control
g22   126.0    15.0  qclk     control
g23    70.0    25.0  sclk     control
g24    74.0    67.0  sclk     control
g25     7.0    64.0  sclk     control
g26    31.0    53.0  sclk     control
