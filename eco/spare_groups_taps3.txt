# Spare groups of release 3.0, written by eco/spare_plan.py from the routed release 3.0 DEF
# group  x_um  y_um  clock  serves
g01    63.9    48.3  hclk     u_loop.u_jitter_table.u_sram
g02    92.0    83.8  qclk     u_records.u_delay.u_bank_0.u_sram
g03    96.2    84.7  qclk     u_records.u_delay.u_bank_1.u_sram
g04   105.9    83.6  qclk     u_records.u_delay.u_bank_2.u_sram
g05   110.9    84.3  qclk     u_records.u_delay.u_bank_3.u_sram
g06   104.0    37.0  qclk     u_records.u_delay.u_bank_4.u_sram
g07   103.8    15.1  qclk     u_records.u_delay.u_bank_5.u_sram
g08   105.5    11.6  qclk     u_records.u_delay.u_bank_6.u_sram
g09   111.0     8.6  qclk     u_records.u_delay.u_bank_7.u_sram
g10    16.6    84.1  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    17.8    86.8  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    46.3    86.4  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    46.7    86.4  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    17.9    12.1  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    20.6    16.6  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    45.7    13.7  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    48.9    14.6  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    72.0    66.0  sclk     control
g19    80.0    43.0  qclk     control
g20   129.0    56.0  qclk     control
g21    73.0    58.0  sclk     control
g22   126.0    13.0  qclk     control
g23    70.0    25.0  sclk     control
g24   104.0    81.0  sclk     control
g25    29.0    56.0  sclk     control
g26   108.0    81.0  sclk     control
g27     0.0    52.0  sclk     control
g28    63.0     2.0  sclk     control
