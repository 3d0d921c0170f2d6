# Spare groups of release 2.4, written by eco/spare_plan.py from the routed release 2.4 DEF
# group  x_um  y_um  clock  serves
g01    71.6    42.7  hclk     u_loop.u_jitter_table.u_sram
g02    99.8    87.3  qclk     u_records.u_delay.u_bank_0.u_sram
g03   102.1    88.3  qclk     u_records.u_delay.u_bank_1.u_sram
g04   111.7    85.3  qclk     u_records.u_delay.u_bank_2.u_sram
g05   115.8    86.4  qclk     u_records.u_delay.u_bank_3.u_sram
g06   103.2    10.1  qclk     u_records.u_delay.u_bank_4.u_sram
g07   105.1    10.5  qclk     u_records.u_delay.u_bank_5.u_sram
g08   114.1    11.1  qclk     u_records.u_delay.u_bank_6.u_sram
g09   135.9    32.1  qclk     u_records.u_delay.u_bank_7.u_sram
g10    19.4    90.4  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    21.1    88.5  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.5    88.6  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    55.4    90.5  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.1     6.9  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    24.6    10.3  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.9     9.4  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    57.9    10.7  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    81.0    70.0  sclk     control
g19    85.0    38.0  qclk     control
g20   135.0    56.0  qclk     control
g21    85.0    54.0  qclk     control
g22   116.0    83.0  sclk     control
g23    66.0    84.0  cfg_clk  control
g24   110.0    83.0  sclk     control
g25   136.0    40.0  qclk     control
g26   110.0    15.0  qclk     control
g27    82.0    49.0  qclk     control
g28    44.0    60.0  sclk     control
g29   111.0    83.0  sclk     control
g30    64.0    88.0  cfg_clk  control
g31     0.0    60.0  sclk     control
g32    50.0    20.0  sclk     control
g33    76.0    64.0  sclk     control
g34    81.0    47.0  sclk     control
g35   109.0    40.0  qclk     control
