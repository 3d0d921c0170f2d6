VERSION 5.8 ;
DESIGN bobwhite_cdr ;
COMPONENTS 4 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_b NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_c INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_d TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
