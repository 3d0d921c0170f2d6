s/^\(    - u_records\.u_delay\.u_bank_1\.u_sram fakeregfile_128x64 + FIXED ( \)99960 /\199906 /
/^    - rst_n + NET /,/PLACED/s/PLACED ( 42 62604 )/PLACED ( 42 62874 )/
