# Spare groups of release 2.3, written by eco/spare_plan.py from the routed release 2.3 DEF
# group  x_um  y_um  clock  serves
g01    71.3    42.7  hclk     u_loop.u_jitter_table.u_sram
g02    99.8    87.4  qclk     u_records.u_delay.u_bank_0.u_sram
g03   102.1    88.2  qclk     u_records.u_delay.u_bank_1.u_sram
g04   111.8    83.7  qclk     u_records.u_delay.u_bank_2.u_sram
g05   117.6    86.0  qclk     u_records.u_delay.u_bank_3.u_sram
g06   104.3     9.7  qclk     u_records.u_delay.u_bank_4.u_sram
g07   106.5    10.2  qclk     u_records.u_delay.u_bank_5.u_sram
g08   114.1     9.9  qclk     u_records.u_delay.u_bank_6.u_sram
g09   136.0    29.8  qclk     u_records.u_delay.u_bank_7.u_sram
g10    19.5    89.5  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    20.4    89.1  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    54.9    90.8  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    55.2    90.4  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    21.0     9.0  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    29.9    10.0  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    52.6     9.9  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    57.9    10.3  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    77.0    66.0  sclk     control
g19   111.0    54.0  qclk     control
g20    85.0    38.0  qclk     control
g21   136.0    58.0  qclk     control
g22    64.0    88.0  cfg_clk  control
g23   106.0    13.0  qclk     control
g24   135.0    31.0  qclk     control
g25    33.0    62.0  sclk     control
g26    51.0    20.0  sclk     control
g27   114.0    82.0  sclk     control
g28     0.0    56.0  sclk     control
g29    37.0    56.0  sclk     control
g30   107.0    13.0  sclk     control
g31   109.0    40.0  qclk     control
