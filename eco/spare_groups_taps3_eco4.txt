# Spare groups of release 3.2, written by eco/spare_plan.py from the routed release 3.2 DEF
# group  x_um  y_um  clock  serves
g01    61.2    47.0  hclk     u_loop.u_jitter_table.u_sram
g02    94.0    84.5  qclk     u_records.u_delay.u_bank_0.u_sram
g03    96.1    85.4  qclk     u_records.u_delay.u_bank_1.u_sram
g04   105.6    81.9  qclk     u_records.u_delay.u_bank_2.u_sram
g05   106.8    83.5  qclk     u_records.u_delay.u_bank_3.u_sram
g06    97.5     7.7  qclk     u_records.u_delay.u_bank_4.u_sram
g07   102.0    10.3  qclk     u_records.u_delay.u_bank_5.u_sram
g08   104.0    13.9  qclk     u_records.u_delay.u_bank_6.u_sram
g09   111.9     7.8  qclk     u_records.u_delay.u_bank_7.u_sram
g10    17.4    86.9  sclk     u_samples.u_interp_0.u_table.gen_macro.u_sram
g11    17.4    85.8  sclk     u_samples.u_interp_1.u_table.gen_macro.u_sram
g12    46.2    86.8  sclk     u_samples.u_interp_2.u_table.gen_macro.u_sram
g13    46.8    86.4  sclk     u_samples.u_interp_3.u_table.gen_macro.u_sram
g14    19.7    15.6  sclk     u_samples.u_interp_4.u_table.gen_macro.u_sram
g15    25.8    14.8  sclk     u_samples.u_interp_5.u_table.gen_macro.u_sram
g16    44.0    22.1  sclk     u_samples.u_interp_6.u_table.gen_macro.u_sram
g17    49.8    20.6  sclk     u_samples.u_interp_7.u_table.gen_macro.u_sram
g18    73.0    71.0  sclk     control
g19    79.0    43.0  qclk     control
g20   129.0    54.0  qclk     control
g21   129.0    35.0  qclk     control
g22    79.0    58.0  sclk     control
g23    75.0    27.0  sclk     control
g24   114.0    81.0  qclk     control
g25   104.0    80.0  sclk     control
g26   111.0    11.0  qclk     control
g27    73.0    32.0  sclk     control
g28   128.0    38.0  qclk     control
g29    79.0    45.0  qclk     control
g30    38.0    64.0  sclk     control
g31   104.0    16.0  qclk     control
g32   105.0    80.0  sclk     control
g33     0.0    52.0  sclk     control
g34    56.0     3.0  sclk     control
g35    57.0    88.0  sclk     control
g36    79.0    46.0  qclk     control
g37   129.0    53.0  qclk     control
g38   102.0    50.0  qclk     control
