# Spare groups of release 1.2, written by eco/spare_plan.py from the release 1.1 DEF
# group  x_um  y_um  clock  serves
g01    74.0    55.0  hclk     u_loop.u_jitter_table.u_sram
g02   106.0    85.0  qclk     u_records.u_delay.u_bank_0.u_sram
g03   108.0    85.0  qclk     u_records.u_delay.u_bank_1.u_sram
g04   119.0    84.0  qclk     u_records.u_delay.u_bank_2.u_sram
g05   121.0    84.0  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.0    11.0  qclk     u_records.u_delay.u_bank_4.u_sram
g07   106.0    12.0  qclk     u_records.u_delay.u_bank_5.u_sram
g08   115.0    12.0  qclk     u_records.u_delay.u_bank_6.u_sram
g09   118.0    11.0  qclk     u_records.u_delay.u_bank_7.u_sram
g10    18.0    89.0  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    28.0    86.0  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    53.0    91.0  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    57.0    91.0  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.0     9.0  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    24.0     9.0  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.0    19.0  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    58.0    12.0  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    84.0    71.0  sclk     control
g19   110.0    48.0  qclk     control
g20    85.0    22.0  qclk     control
g21   136.0    41.0  qclk     control
g22   136.0    52.0  qclk     control
g23    64.0    86.0  cfg_clk  control
g24    85.0    46.0  qclk     control
g25    98.0    11.0  qclk     control
g26    33.0    54.0  sclk     control
g27     2.0    53.0  sclk     control
g28    71.0    85.0  sclk     control
