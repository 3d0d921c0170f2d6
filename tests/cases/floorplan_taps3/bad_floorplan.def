# expect: macros tables 2 and 3 face
# expect: outline utilization
# expect: macros u_interp_2.u_table.u_sram orientation N, expected FN
# expect: pins rec_valid (north)
# expect: scan the chain mixes domains
# expect: macros u_delay.u_bank_0.u_sram pins on M4 tracks: 0 of 210
# expect: macros u_jitter_table.u_sram orientation E is legal
# expect: outline die (0.000 0.000 174.420 116.640) is the fixed DIE_AREA
# expect: roots 2 of 3 root gates placed
# expect: roots u_clock.u_gate_sclk.u_icg is PLACED, expected FIXED
# expect: roots root gates in several rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bobwhite_cdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 174420 116640 ) ;
TRACKS Y 12 DO 2430 STEP 48 LAYER M4 ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3150 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 2160 114210 N DO 3150 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_interp_0.u_table.u_sram fakeram7_64x21 + FIXED ( 2160 108480 ) FN ;
    - u_interp_1.u_table.u_sram fakeram7_64x21 + FIXED ( 22790 108480 ) N ;
    - u_interp_2.u_table.u_sram fakeram7_64x21 + FIXED ( 37420 108480 ) N ;
    - u_interp_3.u_table.u_sram fakeram7_64x21 + FIXED ( 58050 108480 ) N ;
    - u_interp_4.u_table.u_sram fakeram7_64x21 + FIXED ( 2160 2160 ) FN ;
    - u_interp_5.u_table.u_sram fakeram7_64x21 + FIXED ( 22790 2160 ) N ;
    - u_interp_6.u_table.u_sram fakeram7_64x21 + FIXED ( 37420 2160 ) FN ;
    - u_interp_7.u_table.u_sram fakeram7_64x21 + FIXED ( 58050 2160 ) N ;
    - u_delay.u_bank_0.u_sram fakeregfile_128x64 + FIXED ( 104820 64320 ) S ;
    - u_delay.u_bank_1.u_sram fakeregfile_128x64 + FIXED ( 125180 64320 ) FS ;
    - u_delay.u_bank_2.u_sram fakeregfile_128x64 + FIXED ( 133540 64320 ) S ;
    - u_delay.u_bank_3.u_sram fakeregfile_128x64 + FIXED ( 153900 64320 ) FS ;
    - u_delay.u_bank_4.u_sram fakeregfile_128x64 + FIXED ( 104820 18720 ) FN ;
    - u_delay.u_bank_5.u_sram fakeregfile_128x64 + FIXED ( 125180 18720 ) N ;
    - u_delay.u_bank_6.u_sram fakeregfile_128x64 + FIXED ( 133540 18720 ) FN ;
    - u_delay.u_bank_7.u_sram fakeregfile_128x64 + FIXED ( 153900 18720 ) N ;
    - u_loop.u_jitter_table.u_sram fakeram7_256x32 + FIXED ( 83030 2160 ) E ;
    - u_clock.u_gate_sclk.u_icg ICGx2_ASAP7_75t_R + PLACED ( 86400 58320 ) N ;
    - u_clock.u_gate_hclk.u_icg ICGx2_ASAP7_75t_R + PLACED ( 86400 58590 ) FS ;
    - u_interp_0.sample_reg SDFHx1_ASAP7_75t_R + PLACED ( 30240 40500 ) N ;
    - u_loop.phase_reg SDFHx1_ASAP7_75t_R + PLACED ( 75600 40500 ) N ;
END COMPONENTS
PINS 4 ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 58332 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 150012 116628 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 90012 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 90108 12 ) N ;
END PINS
NETS 6 ;
    - sclk ( PIN sclk ) ( u_clock.u_gate_sclk.u_icg CLK ) ( u_clock.u_gate_hclk.u_icg CLK ) + USE SIGNAL ;
    - clk_sclk ( u_clock.u_gate_sclk.u_icg GCLK ) ( u_interp_0.sample_reg CLK ) + USE SIGNAL ;
    - clk_hclk ( u_clock.u_gate_hclk.u_icg GCLK ) ( u_loop.phase_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_interp_0.sample_reg SI ) + USE SIGNAL ;
    - sample ( u_interp_0.sample_reg QN ) ( u_loop.phase_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_loop.phase_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
