// ----------------------------------------------------------------------------
// broken_chain.v  Two-flop scan chains, chain 9 skipping a flop
// ----------------------------------------------------------------------------

module parakou_jc (clk,
    csum_in_commit,
    csum_in_valid,
    err_in_valid,
    psum_out_valid,
    ring_capture,
    ring_clk,
    ring_in,
    ring_out,
    ring_rst_n,
    ring_shift,
    ring_update,
    rst_n,
    scan_en,
    smp_in_valid,
    smp_out_valid,
    csum_in_data,
    east_in_data,
    east_out_data,
    err_in_data,
    psum_out_data,
    scan_in,
    scan_out,
    smp_in_data,
    smp_out_data,
    west_in_data,
    west_out_data);
 input clk;
 input csum_in_commit;
 input csum_in_valid;
 input err_in_valid;
 input ring_capture;
 input ring_clk;
 input ring_in;
 input ring_rst_n;
 input ring_shift;
 input ring_update;
 input rst_n;
 input scan_en;
 input smp_in_valid;
 output psum_out_valid;
 output ring_out;
 output smp_out_valid;
 input [31:0] csum_in_data;
 input [95:0] east_in_data;
 input [79:0] err_in_data;
 input [15:0] scan_in;
 input [127:0] smp_in_data;
 input [95:0] west_in_data;
 output [95:0] east_out_data;
 output [23:0] psum_out_data;
 output [15:0] scan_out;
 output [127:0] smp_out_data;
 output [95:0] west_out_data;

 wire gclk;
 wire \chain0_q[0] ;
 wire \chain0_q[1] ;
 wire \chain1_q[0] ;
 wire \chain1_q[1] ;
 wire \chain2_q[0] ;
 wire \chain2_q[1] ;
 wire \chain3_q[0] ;
 wire \chain3_q[1] ;
 wire \chain4_q[0] ;
 wire \chain4_q[1] ;
 wire \chain5_q[0] ;
 wire \chain5_q[1] ;
 wire \chain6_q[0] ;
 wire \chain6_q[1] ;
 wire \chain7_q[0] ;
 wire \chain7_q[1] ;
 wire \chain8_q[0] ;
 wire \chain8_q[1] ;
 wire \chain9_q[0] ;
 wire \chain9_q[1] ;
 wire \chain10_q[0] ;
 wire \chain10_q[1] ;
 wire \chain11_q[0] ;
 wire \chain11_q[1] ;
 wire \chain12_q[0] ;
 wire \chain12_q[1] ;
 wire \chain13_q[0] ;
 wire \chain13_q[1] ;
 wire \chain14_q[0] ;
 wire \chain14_q[1] ;
 wire \chain15_q[0] ;
 wire \chain15_q[1] ;
 wire ring_q;

 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gclk));
 TAPCELL_ASAP7_75t_L tap ();
 SDFHx1_ASAP7_75t_L \chain0_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain0_q[0] ), .SE(scan_en), .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_L \chain0_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain0_q[1] ), .SE(scan_en), .SI(\chain0_q[0] ));
 BUFx2_ASAP7_75t_SL \chain0_out (.A(\chain0_q[1] ), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain1_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain1_q[0] ), .SE(scan_en), .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_L \chain1_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain1_q[1] ), .SE(scan_en), .SI(\chain1_q[0] ));
 BUFx2_ASAP7_75t_SL \chain1_out (.A(\chain1_q[1] ), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \chain2_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain2_q[0] ), .SE(scan_en), .SI(scan_in[2]));
 SDFHx2_ASAP7_75t_L \chain2_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain2_q[1] ), .SE(scan_en), .SI(\chain2_q[0] ));
 BUFx2_ASAP7_75t_SL \chain2_out (.A(\chain2_q[1] ), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \chain3_flop[0] (.CLK(ring_clk), .D(1'b0), .QN(\chain3_q[0] ), .SE(scan_en), .SI(scan_in[3]));
 DLLx1_ASAP7_75t_L lockup (.CLK(ring_clk), .D(\chain3_q[0] ), .Q(ring_q));
 SDFHx2_ASAP7_75t_L \chain3_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain3_q[1] ), .SE(scan_en), .SI(ring_q));
 BUFx2_ASAP7_75t_SL \chain3_out (.A(\chain3_q[1] ), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L \chain4_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain4_q[0] ), .SE(scan_en), .SI(scan_in[4]));
 SDFHx2_ASAP7_75t_L \chain4_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain4_q[1] ), .SE(scan_en), .SI(\chain4_q[0] ));
 BUFx2_ASAP7_75t_SL \chain4_out (.A(\chain4_q[1] ), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L \chain5_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain5_q[0] ), .SE(scan_en), .SI(scan_in[5]));
 SDFHx2_ASAP7_75t_L \chain5_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain5_q[1] ), .SE(scan_en), .SI(\chain5_q[0] ));
 BUFx2_ASAP7_75t_SL \chain5_out (.A(\chain5_q[1] ), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L \chain6_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain6_q[0] ), .SE(scan_en), .SI(scan_in[6]));
 SDFHx2_ASAP7_75t_L \chain6_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain6_q[1] ), .SE(scan_en), .SI(\chain6_q[0] ));
 BUFx2_ASAP7_75t_SL \chain6_out (.A(\chain6_q[1] ), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L \chain7_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain7_q[0] ), .SE(scan_en), .SI(scan_in[7]));
 SDFHx2_ASAP7_75t_L \chain7_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain7_q[1] ), .SE(scan_en), .SI(\chain7_q[0] ));
 BUFx2_ASAP7_75t_SL \chain7_out (.A(\chain7_q[1] ), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L \chain8_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain8_q[0] ), .SE(scan_en), .SI(scan_in[8]));
 SDFHx2_ASAP7_75t_L \chain8_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain8_q[1] ), .SE(scan_en), .SI(\chain8_q[0] ));
 BUFx2_ASAP7_75t_SL \chain8_out (.A(\chain8_q[1] ), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L \chain9_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain9_q[0] ), .SE(scan_en), .SI(scan_in[9]));
 SDFHx2_ASAP7_75t_L \chain9_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain9_q[1] ), .SE(scan_en), .SI(scan_in[9]));
 BUFx2_ASAP7_75t_SL \chain9_out (.A(\chain9_q[1] ), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L \chain10_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain10_q[0] ), .SE(scan_en), .SI(scan_in[10]));
 SDFHx2_ASAP7_75t_L \chain10_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain10_q[1] ), .SE(scan_en), .SI(\chain10_q[0] ));
 BUFx2_ASAP7_75t_SL \chain10_out (.A(\chain10_q[1] ), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L \chain11_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain11_q[0] ), .SE(scan_en), .SI(scan_in[11]));
 SDFHx2_ASAP7_75t_L \chain11_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain11_q[1] ), .SE(scan_en), .SI(\chain11_q[0] ));
 BUFx2_ASAP7_75t_SL \chain11_out (.A(\chain11_q[1] ), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L \chain12_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain12_q[0] ), .SE(scan_en), .SI(scan_in[12]));
 SDFHx2_ASAP7_75t_L \chain12_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain12_q[1] ), .SE(scan_en), .SI(\chain12_q[0] ));
 BUFx2_ASAP7_75t_SL \chain12_out (.A(\chain12_q[1] ), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L \chain13_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain13_q[0] ), .SE(scan_en), .SI(scan_in[13]));
 SDFHx2_ASAP7_75t_L \chain13_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain13_q[1] ), .SE(scan_en), .SI(\chain13_q[0] ));
 BUFx2_ASAP7_75t_SL \chain13_out (.A(\chain13_q[1] ), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L \chain14_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain14_q[0] ), .SE(scan_en), .SI(scan_in[14]));
 SDFHx2_ASAP7_75t_L \chain14_flop[1] (.CLK(clk), .D(1'b1), .QN(\chain14_q[1] ), .SE(scan_en), .SI(\chain14_q[0] ));
 BUFx2_ASAP7_75t_SL \chain14_out (.A(\chain14_q[1] ), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L \chain15_flop[0] (.CLK(clk), .D(1'b0), .QN(\chain15_q[0] ), .SE(scan_en), .SI(scan_in[15]));
 SDFHx2_ASAP7_75t_L \chain15_flop[1] (.CLK(gclk), .D(1'b1), .QN(\chain15_q[1] ), .SE(scan_en), .SI(\chain15_q[0] ));
 BUFx2_ASAP7_75t_SL \chain15_out (.A(\chain15_q[1] ), .Y(scan_out[15]));

 assign psum_out_valid = 1'b0;
 assign ring_out = 1'b0;
 assign smp_out_valid = 1'b0;
 assign east_out_data = 96'd0;
 assign psum_out_data = 24'd0;
 assign smp_out_data = 128'd0;
 assign west_out_data = 96'd0;
endmodule
