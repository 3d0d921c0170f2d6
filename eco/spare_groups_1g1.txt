# Spare groups of release 2.0, written by eco/spare_plan.py from the routed release 2.0 DEF
# group  x_um  y_um  clock  serves
g01    73.3    52.4  hclk     u_loop.u_jitter_table.u_sram
g02   100.0    87.4  qclk     u_records.u_delay.u_bank_0.u_sram
g03   102.1    88.4  qclk     u_records.u_delay.u_bank_1.u_sram
g04   111.5    84.0  qclk     u_records.u_delay.u_bank_2.u_sram
g05   118.1    85.4  qclk     u_records.u_delay.u_bank_3.u_sram
g06   104.1    10.6  qclk     u_records.u_delay.u_bank_4.u_sram
g07   106.5    11.1  qclk     u_records.u_delay.u_bank_5.u_sram
g08   113.3    10.6  qclk     u_records.u_delay.u_bank_6.u_sram
g09   135.7    31.0  qclk     u_records.u_delay.u_bank_7.u_sram
g10    20.3    88.6  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    20.8    89.9  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.8    90.8  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    56.5    87.0  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    21.7    10.2  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    25.0    10.5  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.5    14.2  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    58.8    15.5  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    81.0    71.0  sclk     control
g19    85.0    41.0  qclk     control
g20   135.0    55.0  qclk     control
g21    83.0    58.0  sclk     control
g22    85.0    22.0  sclk     control
g23   135.0    41.0  qclk     control
g24   110.0    15.0  qclk     control
g25   111.0    82.0  sclk     control
g26   116.0    82.0  qclk     control
g27    58.0    92.0  sclk     control
g28    80.0    47.0  qclk     control
g29    38.0    65.0  sclk     control
g30     0.0    53.0  sclk     control
g31    80.0    48.0  qclk     control
g32   110.0    82.0  sclk     control
g33   109.0    38.0  qclk     control
