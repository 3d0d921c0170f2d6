s/^\(    - net3079 ( hold3135 Y )\) ( u_records\.u_delay\.u_bank_3\.u_sram wen_in )/\1/
s/^    - _06220_ ( _23439_ Y )/& ( u_records.u_delay.u_bank_3.u_sram wen_in )/
