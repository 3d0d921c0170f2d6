module bobwhite_cdr (cfg_ack,
    cfg_clk,
    cfg_req,
    cfg_rst_n,
    cfg_we,
    div_sync,
    rec_phase,
    rec_valid,
    rst_n,
    scan_en,
    scan_mode,
    sclk,
    smp_valid,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    rec_data,
    scan_in,
    scan_out,
    smp_data);
 output cfg_ack;
 input cfg_clk;
 input cfg_req;
 input cfg_rst_n;
 input cfg_we;
 input div_sync;
 output rec_phase;
 output rec_valid;
 input rst_n;
 input scan_en;
 input scan_mode;
 input sclk;
 input smp_valid;
 input [15:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 output [255:0] rec_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [127:0] smp_data;

 wire tie_low;
 wire chain0_stage0;
 wire chain0_stage1;
 wire chain0_stage2;
 wire chain1_stage0;
 wire chain1_stage1;
 wire chain1_stage2;
 wire chain2_stage0;
 wire chain2_stage1;
 wire chain2_stage2;
 wire chain3_stage0;
 wire chain3_stage1;
 wire chain3_stage2;
 wire chain4_stage0;
 wire chain4_stage1;
 wire chain4_stage2;
 wire chain5_stage0;
 wire chain5_stage1;
 wire chain5_stage2;
 wire chain6_stage0;
 wire chain6_stage1;
 wire chain6_stage2;
 wire chain7_stage0;
 wire chain7_stage1;
 wire chain7_stage2;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain0_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain0_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_stage0));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain0_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_stage1));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain1_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain1_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_stage0));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain1_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_stage1));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain2_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain2_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_stage0));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain2_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_stage1));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain3_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain3_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_stage0));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain3_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_stage1));
 SDFHx1_ASAP7_75t_R \u_chain4.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain4_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_chain4.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain4_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_stage0));
 SDFHx1_ASAP7_75t_R \u_chain4.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain4_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_stage1));
 SDFHx1_ASAP7_75t_R \u_chain5.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain5_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[5]));
 // Scan enable tied low, so this flop takes D while the chain shifts
 SDFHx1_ASAP7_75t_R \u_chain5.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain5_stage1),
    .D(tie_low),
    .SE(tie_low),
    .SI(chain5_stage0));
 SDFHx1_ASAP7_75t_R \u_chain5.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain5_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_stage1));
 SDFHx1_ASAP7_75t_R \u_chain6.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain6_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_chain6.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain6_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_stage0));
 SDFHx1_ASAP7_75t_R \u_chain6.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain6_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_stage1));
 SDFHx1_ASAP7_75t_R \u_chain7.stage[0]$_DFF_P_  (.CLK(sclk),
    .QN(chain7_stage0),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_chain7.stage[1]$_DFF_P_  (.CLK(sclk),
    .QN(chain7_stage1),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_stage0));
 SDFHx1_ASAP7_75t_R \u_chain7.stage[2]$_DFF_P_  (.CLK(sclk),
    .QN(chain7_stage2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_stage1));

 assign cfg_ack = tie_low;
 assign rec_phase = tie_low;
 assign rec_valid = tie_low;
 assign cfg_rdata = {32{tie_low}};
 assign rec_data = {256{tie_low}};
 assign scan_out[0] = chain0_stage2;
 assign scan_out[1] = chain1_stage2;
 assign scan_out[2] = chain2_stage2;
 assign scan_out[3] = chain3_stage2;
 assign scan_out[4] = chain4_stage2;
 assign scan_out[5] = chain5_stage2;
 assign scan_out[6] = chain6_stage2;
 assign scan_out[7] = chain7_stage2;
endmodule
