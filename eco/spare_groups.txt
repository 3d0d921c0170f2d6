# Spare groups of release 1.2, written by eco/spare_plan.py from the release 1.1 DEF
# group  x_um  y_um  clock  serves
g01    74.0    55.0  hclk     u_loop.u_jitter_table.u_sram
g02   106.0    85.0  qclk     u_records.u_delay.u_bank_0.u_sram
g03   108.0    84.0  qclk     u_records.u_delay.u_bank_1.u_sram
g04   119.0    83.0  qclk     u_records.u_delay.u_bank_2.u_sram
g05   121.0    83.0  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.0    13.0  qclk     u_records.u_delay.u_bank_4.u_sram
g07   106.0    14.0  qclk     u_records.u_delay.u_bank_5.u_sram
g08   116.0    13.0  qclk     u_records.u_delay.u_bank_6.u_sram
g09   117.0    13.0  qclk     u_records.u_delay.u_bank_7.u_sram
g10    18.0    89.0  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    26.0    88.0  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    53.0    91.0  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    57.0    91.0  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.0     9.0  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    24.0     9.0  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.0    19.0  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    58.0    12.0  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    85.0    72.0  sclk     control
g19   111.0    40.0  qclk     control
g20   136.0    51.0  qclk     control
g21    83.0    46.0  qclk     control
g22    77.0    58.0  sclk     control
g23    64.0    22.0  sclk     control
g24    62.0    88.0  sclk     control
g25   125.0    13.0  qclk     control
g26    34.0    56.0  sclk     control
g27     0.0    53.0  sclk     control
