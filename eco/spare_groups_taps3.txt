# Spare groups of release 3.0, written by eco/spare_plan.py from the routed release 3.0 DEF
# group  x_um  y_um  clock  serves
g01    60.4    42.8  hclk     u_loop.u_jitter_table.u_sram
g02    96.3    84.1  qclk     u_records.u_delay.u_bank_0.u_sram
g03    99.5    83.8  qclk     u_records.u_delay.u_bank_1.u_sram
g04   107.5    84.1  qclk     u_records.u_delay.u_bank_2.u_sram
g05   111.3    84.4  qclk     u_records.u_delay.u_bank_3.u_sram
g06    97.0     8.5  qclk     u_records.u_delay.u_bank_4.u_sram
g07   103.8    16.6  qclk     u_records.u_delay.u_bank_5.u_sram
g08   104.2    13.7  qclk     u_records.u_delay.u_bank_6.u_sram
g09   111.0     8.6  qclk     u_records.u_delay.u_bank_7.u_sram
g10    16.7    85.0  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    17.8    86.0  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    46.2    86.3  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    46.7    86.3  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    17.3    11.2  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    21.5    16.8  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    45.6    13.3  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    48.3    14.1  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    74.0    68.0  sclk     control
g19    80.0    39.0  qclk     control
g20   130.0    55.0  qclk     control
g21   129.0    26.0  qclk     control
g22    76.0    56.0  sclk     control
g23   103.0    80.0  sclk     control
g24   130.0    52.0  qclk     control
g25    78.0    45.0  qclk     control
g26   111.0    81.0  qclk     control
g27    50.0    85.0  hclk     control
g28    78.0    46.0  qclk     control
g29    27.0    55.0  sclk     control
g30    55.0    88.0  hclk     control
g31   103.0    18.0  qclk     control
g32     0.0    53.0  sclk     control
g33   105.0    81.0  sclk     control
g34   102.0    39.0  qclk     control
